ASAP7 first pass
================

The first pass takes the trial's placement through the clock tree and
routing in the build folder, on the pinned 7 threads. It has not reached GDS
yet. Each section below is a run or a step that decided something. Setup is
at SS and hold at FF, with the flow's constraints unless noted.

=========================  ========  ========  =========  ========  ===============  =============
Run and stage              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router DRC       Cell area
=========================  ========  ========  =========  ========  ===============  =============
1, placement               +142.7    0         no tree    .         .                7363 um2, 59%
1, clock tree              -40.6     -40.6     +5.9       .         .                8527 um2, 68%
1, global route            -73.6     -73.6     +5.8       0         .                8555 um2, 69%
1, global route, func SDC  +2.8      0         +5.8       0         .                8555 um2, 69%
1, detailed route          .         .         .          .         15,805 (pass 1)  .
2, placement               +107.3    0         no tree    .         .                7364 um2, 59%
2, clock tree              +18.2     0         +5.2       .         .                .
=========================  ========  ========  =========  ========  ===============  =============

Run 1: clock tree and global route
----------------------------------

Synthesis to detailed placement repeated the trial exactly (worst setup
+142.65 ps at SS). Two hooks were added ahead of the tree. Repair may swap
cells to SLVT, so ``vt_share_asap7.tcl`` counts the share after the repair at
the tree and after the one at global route, and moves the SLVT cells with the
most slack back to LVT if the share passes 32%. It never had to::

  SLVT: 8268 of 54544 cells (15.2%), 0 moved to LVT      (after the tree)
  SLVT: 8268 of 54927 cells (15.1%), 0 moved to LVT      (after global route)

The tree has a small subtree for each of about 370 gated clocks, so its
buffers and balancing took the cell area from 7363 to 8141 um2. Hold repair
at both corners then added 5301 buffers, most of them between neighbouring
scan flops::

  [INFO RSZ-0046] Found 4023 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5301 hold buffers.
  [WARNING RSZ-0062] Unable to repair all setup violations.
      final |  0 |  8 |  0 |  0 |  0 |  +0.0% |  -40.549 | ... | u_cfg_port.acc_addr\[2\]$_DFF_P_/SI

Global route found room everywhere. M2 is the busiest layer at 44% and M7
is not used::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              294323        128218           43.56%             0 /  0 /  0
  M3              453176        141524           31.23%             0 /  0 /  0
  M4              347198         79970           23.03%             0 /  0 /  0
  Total          1896791        362210           19.10%             0 /  0 /  0

The congestion map of this global route is ``asap7/congestion.png``. Its
hottest spot lies at about 60% of the width and 70% of the height, where the
two channel filters meet, and no spot reaches overflow.

Repair after global route mended two setup endpoints and added 383 hold
buffers. The one setup miss left had grown to 73.6 ps.

Diagnosis
~~~~~~~~~

The miss was from ``scan_in[0]`` to the first flop of chain 0. That flop,
like the rest of the head of chain 0, is clocked by ``cfg_clk``. The port
was timed to ``clk`` like the other scan inputs, so its input delay counted
from the mean arrival of the core tree (475 ps behind ``clk``, since the
tree is balanced through two levels of clock gates), while the crossing's
``set_max_delay 888.9 -ignore_clock_latency`` left the capture side at 0::

  355.6  843.2 ^ input external delay
   11.7  854.9 ^ scan_in[0] (in)
   19.9  874.8 ^ scan_in_buffer_0/Y (BUFx12f_ASAP7_75t_SL)
   51.4  926.2 ^ u_cfg_port.acc_addr[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  888.9  888.9   max_delay
                 -73.6   slack (VIOLATED)

No placement can close that, and the path stays in the functional mode too,
since holding ``scan_en`` at 0 leaves the flop's SI check in place. The port
also failed the rule that a port's registers sit within 5% of the period of
the mean arrival of its clock.

Fix
~~~

``scan_in[0]`` now has its input delay on ``cfg_clk`` (40% of that period),
the clock of every flop that it reaches. The functional constraints, read on
the global-route database, then gave:

===================================  ===============  ===============
Figure (global route, SS / FF)       Before           After
===================================  ===============  ===============
Setup, worst                         -73.6 ps         +2.8 ps
Setup, failing endpoints             1                0
Hold, worst                          +5.8 ps          +5.8 ps
===================================  ===============  ===============

The two worst setup paths now end on clock-gate enables: from the arbiter's
restart to the history's position gate (+2.8 ps) and from its commit to the
output stream's position gate (+7.0 ps). Routing went on with the placement
and repair of run 1, which the old constraint had not changed apart from
this one path.

Run 1: detailed route
---------------------

Detailed routing started on run 1's global route. Its first pass took 40
minutes on 7 threads and ended with 15,805 violations, three quarters of them
on M2 and M3, while M5 to M7 carried almost nothing::

  [INFO DRT-0199]   Number of violations = 15805.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0    698      0     84      0     69      0      3
  Metal Spacing       25    350      0    601      0    308      0     39
  Recheck             19   3468      0   2396      0    563      0     45
  Short                0   1220     49    584      5    154      8      4
  eolKeepOut           0   4161      0    332      0    339      0     15
  Total wire length on LAYER M2 = 58593 um.
  Total wire length on LAYER M3 = 87687 um.
  Total wire length on LAYER M5 = 4227 um.
  Total wire length on LAYER M7 = 4 um.

Diagnosis
~~~~~~~~~

The platform's global routing leaves a flat 25% of every layer free. With no
overflow anywhere, the router's layer assignment keeps the short nets on the
lowest layers, so M2, which also carries every pin's access, was the most
crowded layer of global route and of the first pass alike. At 40 minutes a
pass the route would not have ended within the day.

Fix
~~~

``global_route_asap7.tcl`` (before global route only, so placement is
unchanged) leaves more of M2, M3 and M4 free. Two settings were tried on run
1's global-route database before any routing:

=====================  ===========  ===========  ===========
Demand (global route)  Flat 0.25    0.65 / 0.5   0.7 / 0.6 /
                                    / 0.15       0.4 / 0.1
=====================  ===========  ===========  ===========
M2                     128,835      75,204       65,733
M3                     142,619      126,870      111,883
M4                     79,920       123,911      116,983
M5                     9,523        27,972       43,746
M6                     3,243        10,719       27,385
Overflow               0            0            0
Wire length (um)       297,203      297,512      299,702
=====================  ===========  ===========  ===========

The third column (M2 0.7, M3 0.6, M4 0.4, M5 to M7 0.1) halves the demand on
M2 for 1% more wire and went into run 2. Run 1 was stopped in its second
routing pass.

Run 2
-----

Run 2 has the constraint of ``scan_in[0]`` on ``cfg_clk`` and the new
global-route layer settings. The flow's SDC sources the scan constraints and
is an input of synthesis, so run 2 starts again from synthesis. The netlist
and outline came out as before. Placement moved a little, since the floorplan
repair and the timing-driven placer read the changed constraint, and its
worst setup path is the same clock-entry enable as in the trial, at
+107.3 ps instead of +142.7 ps.

After the tree and its repair no setup endpoint failed (worst +18.2 ps),
5326 hold buffers took hold to +5.2 ps, and SLVT stayed at 15.1%::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 5326 hold buffers.
  SLVT: 8264 of 54597 cells (15.1%), 0 moved to LVT

Global route of run 2 matched the trial on run 1's database, with no
overflow and half of run 1's demand on M2::

  M2              102998         65508           63.60%             0 /  0 /  0
  M3              221979        111855           50.39%             0 /  0 /  0
  M5              381029         43300           11.36%             0 /  0 /  0
  Total          1581746        363869           23.00%             0 /  0 /  0

Its repair and the detailed route were still running when this record was
written.

Not run yet
-----------

No ASAP7 run has reached a routed database, fill or GDS, so there is no
layout picture and the sign-off of the layout (timing with extracted
parasitics, routing, DRC, LVS, power and IR drop) has not been run. The
sign-off checks that read only the RTL and the bench passed (lock, design,
bench, coverage, mutants), and the early run on run 1's global-route
database passed lock, placement, sdc, constrained and exceptions with the
new constraint.

Run 2: detailed route
---------------------

With the new layer adjustments, global route of run 2 had no overflow, a
worst setup slack of +8.1 ps and 63.6% usage on M2, for 8,563 um2 of cells
(69%). Its detailed route ended the first pass with fewer markers than run
1, and was stopped by the end of the session in its second pass::

  [INFO DRT-0199]   Number of violations = 11755.      (run 1: 15805)

The next run starts from this global route and watches whether the second
and third passes converge before changing the adjustments again.

