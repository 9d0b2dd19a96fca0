Trial synthesis and the history depth
=====================================

The first synthesis of the full RTL set ``HISTORY_DEPTH``. Each depth was
synthesized with the flow's own settings (``make`` stages ``do-yosys`` of
``flow/ihp/config.mk`` and ``flow/asap7/config.mk``: ABC's area script,
``-noabc`` coarse mapping, slow corner; ASAP7 with LVT, RVT and SLVT) from
the RTL of commit "Cases that catch mutants" with only the parameter's
default changed. Logic cells are every cell of ``1_2_yosys.v`` less buffers
and ties, since the flow removes ABC's buffers at the floorplan.

=====  ===========  ======  ==============  ===========  ======  ==============
Depth  IHP logic    Flops   IHP area (um2)  ASAP7 logic  Flops   ASAP7 area
                                            cells                (um2)
=====  ===========  ======  ==============  ===========  ======  ==============
48     45,453       9,115   1,341,818       43,312       9,115   6,266
64     47,501       9,887   1,383,625       46,213       9,887   6,691
80     50,031       10,667  1,440,642       47,762       10,667  7,036
=====  ===========  ======  ==============  ===========  ======  ==============

The areas include ABC's buffers (48,833 to 53,505 on IHP, 2,137 to 2,492 on
ASAP7). Each step of 16 entries moves the count by about 2,300 cells on IHP
and 1,500 on ASAP7, mostly the 768 flops of the two histories and their read
multiplexers.

Decision
--------

We keep the planned depth of 64. On ASAP7 it gives 46,213 logic cells,
0.5% from the estimate of 46,000, where 48 and 80 miss by 5.8% and 3.8%. On
IHP no depth comes near the estimate of 29,000: the gap of about 18,500
cells is eight times what the whole range of depths moves. It comes from
the kit's cell set, which has no full adder, and from mapping for speed, and
is not a matter of storage. A depth of 48 would save 2,048 IHP cells (4%)
and cost the replay its margin: a held hit must be at most
``HISTORY_DEPTH - 2`` samples old, so the deeper history recovers more
frames. Both counts stay well inside the sign-off size bound (1.5 times the
locked plan's 58,000 and 92,000 cells).

The outline follows from the measured area. With every flop counted as its
scan twin, the IHP ties shared up to the fanout limit of 8 and the buffers
that limit forces, the trial placement of both kits (in a work folder, at
the target clock) sized:

=====  ==================  =========================  ====================
Kit    Cell area (um2)     Core at 58%, 1.6:1 (um)    Utilization placed
=====  ==================  =========================  ====================
IHP    1,035,357           1686.72 x 1058.40          58.0%
ASAP7  7,230               141.21 x 88.29             59.1%
=====  ==================  =========================  ====================

At that placement IHP had a worst slack of -0.645 ns at the slow corner, on
the clock-entry enable register of one unit gate (a NAND4 driving 0.124 pF
from the units to the south centre), and -0.134 ns in one history's read
multiplexer, before the clock tree and repair. ASAP7 had no failing
endpoint (worst +142.7 ps, also a clock-entry enable). Both are within the
5% of the period that the trial asked for on ASAP7, and IHP is 0.37 ns
beyond it on one path that buffering after the tree is expected to fix; the
routed runs are recorded separately.
