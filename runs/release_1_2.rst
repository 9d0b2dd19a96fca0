Release 1.2
===========

Release 1.2 mends three faults of release 1.1 (DR-17 to DR-19 in
``doc/design_review.rst``) and lays both kits out again from the mended RTL.
The release 1.1 patch of DR-16 is now part of ``rtl`` and ``tb``, so the
RTL of both layouts is the committed one and no level needs a patch or an
ECO stage.

Faults and mends
----------------

DR-17, last word of a passed frame. The committed stream runs one sample
behind the writer, and ``lf_output_stream`` waived that lag only once the
context had ended, which a ``RELEASE``, a failed check or a disable marks.
A frame that passed ends by its count, so its last sample waited for the
chain's next sample. With the converter stopped after a frame, the last
word stayed in the history, and it left as a stray word once the converter
ran again. The lag is now also waived for the last sample of a context whose
check has passed (``current_last``), which covers a context promoted from
the waiting slot too.

DR-18, held hit's W. The arbiter took a held hit's age and its oldest
sample from the loser's writer in every cycle up to the winner's verdict,
which comes 20 to 30 cycles after the winner's check sample is written.
With the chains 1 to 3 ADC samples apart on the decimation grid, a loser
sample written in those cycles was counted, so the skip was one too large,
the stream started a sample late, and a hit whose skip was exactly 64 was
dropped. The arbiter now freezes the loser's write count in the cycle in
which the winner's branch takes its check sample (``check_take``,
``loser_written``), and the skip, the drop test and the stream's first
sample all come from that count. The loser's stop and restart points read
the chains' positions as before: only their documents changed.

DR-19, register port reset. ``lf_cfg_port`` formed its request start from
the cfg reset synchronizer's output, which asserts asynchronously, and fed
it to the hold gate's enable and to ``req_level`` at the same edge. A
``cfg_rst_n`` fall inside the setup window could close the gate and still
set the request level, so the core performed the previous held word again.
Each side of the port now reads its reset through a flop of its own clock
(``cfg_rst_local``, ``rst_local``). The port then takes a request one
``cfg_clk`` edge later after a reset and clears ``cfg_ack`` at the second
edge of a reset, which the interface now gives, and the bench's reset
monitor allows the one edge more.

Tests
-----

Each bench case was first run on the release 1.1 sources (the release 1.0
RTL with ``eco/release_1_1.patch``) with the new bench, then on the mended
RTL, at both kits' clocks (``signoff run ... --only lock,design,bench``):

==================  ===========================================================  ============
Case                Release 1.1                                                  Mended RTL
==================  ===========================================================  ============
``frame_ends``      ``last word 223 of commit 0 (a passed frame) not out 17      passes, IHP
                    cycles after the commit fell``, IHP and ASAP7                 and ASAP7
``replay_offset``   ``frame word f911af1d at phase 62 of protocol 1 follows      passes, IHP
                    phase 63 of protocol 2`` (skip 62 for 61), IHP and ASAP7;     and ASAP7
                    its second scene run alone: ``128 of 416 output words
                    seen``, the skip-64 hit never commits
==================  ===========================================================  ============

``checks/reset_race.py`` synthesizes the register port with both reset
synchronizers and the kit's clock gate, writes its SDF with OpenSTA at the
slow corner (IHP) or SS (ASAP7) with a fixed wire load and ideal clocks,
and simulates it in Icarus with the kit's cell models, the timing checks
turned into windows that a monitor judges. ``cfg_rst_n`` falls from 1,200
ps before to 200 ps after the request edge in 2 ps steps on IHP, and from
300 ps before to 100 ps after in 1 ps steps on ASAP7:

=================  ==============================================  ==============================
Port               IHP                                             ASAP7
=================  ==============================================  ==============================
release 1.1        previous word held or ``req_level`` in its      the previous RELEASE performed
                   window for falls 838 to 712 ps before the       again at 132 ps before the
                   edge: FAIL                                      edge, ``req_level`` in its
                                                                   window to 114 ps: FAIL
mended             the requested read once, or no access: PASS     as IHP: PASS
=================  ==============================================  ==============================

The check runs on a netlist of the port alone, not on the routed netlist,
and evaluates no pulse-width check. On ASAP7 the two windows only touch,
so its self-test uses IHP. The bench's reset monitor now allows
``cfg_ack`` until the second ``cfg_clk`` edge of a reset, since the port
reads the reset through a flop.

The IHP bench with mutants and coverage on the mended RTL
(``signoff run signoff/landfall_ihp.toml --only
lock,design,bench,mutants,coverage -j 1``) passed: mutant survivors 2 and
92, as on release 1.1. The 12 bench runs took 41 s on a loaded machine
against the command's 40 s guide.

Layouts
-------

The mended RTL synthesizes to 47,923 logic cells on IHP and 46,648 on
ASAP7 (the outline's count, without buffers). Both kits were laid out again
with the committed flow. The outline is sized from the cell area, and the
first run of each kit (IHP run 7, ASAP7 run 4) came out over the
specification's die-area limit: 1,998,155 um2 against 1,990,000 on IHP and
15,284 against 15,250 on ASAP7, since the mended RTL has about 0.5% more
cell area. IHP run 7 was routed clean (setup +0.0068 ns and hold +0.035 ns
at sign-off's slack check) and ASAP7 run 4 was stopped during detailed
routing. The outline's growth allowance went from 8% to 7% (IHP) and
from 17% to 16% (ASAP7), which the runs' own growth (7.5% and 15%) still
covers.

==========================  ==================  ==================  ==================
Run                         IHP run 8           IHP run 9           ASAP7 run 5
==========================  ==================  ==================  ==================
Core                        1760.16 x 1099.98   1760.16 x 1099.98   152.87 x 95.58
Die area                    1,979,882 um2       1,979,882 um2       15,153 um2
Hold margin of the flow     0.08 ns             0.15 ns             12 ps
Hold buffers (tree, GR)     .                   1,258 and 149       about 7,500 and 72
Global route, setup (flow)  -0.01 ns            0.00 ns             +26.2 ps
Global route, overflow      0                   0                   0
Router markers, pass 0      .                   14,405              11,875
Router markers, end         0                   0                   0
Sign-off setup (slow, SS)   +0.031 ns           +0.040 ns           +79.6 ps
Sign-off hold (fast, FF)    -0.041 ns           +0.086 ns           +5.1 ps
==========================  ==================  ==================  ==================

Setup and hold in the last two rows are from ``signoff run ... --only
slack,clocks``, which passed the clock checks on all three runs. Cores are
in um. IHP run 9's router reached 0 after two antenna rounds (14,405,
3,231, 2,551, 34, 3, 0, then 29, 1, 0). A dot marks a figure that was not
read.

IHP run 8 missed hold at the fast corner on two scan hops into the clock
entry's enable registers, which sit behind the root's long delay chain:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.04093 ns (at least 0), scan_in[4] to clock_entry[3].unit_enable$_DFF_P_/SCD; 2 of 20275 endpoints miss, by 0.06099 ns in all

The second is ``u_regfile.acc_rdata[9]`` to ``u_cfg_port.acc_valid`` (-0.020
ns). Global route's repair had left every hop at its 0.08 ns margin on its
own estimate. The flow's extraction of the routed layout, both corners
loaded, read the two hops at -0.0165 and -0.0023 ns, so detailed routing
took over 0.1 ns from them, and sign-off's fast corner (capacitance x 0.88)
another 25 ps. A hold repair on the routed database was tried: with the
flow's extraction and a 0.06 ns margin it added 9 buffers and 2 delay cells
(worst hold +0.061 ns on that extraction), but the router's second session
first stopped on a non-orthogonal pin-access wire of ``out_data[20]``
(DRT-1010), and with the port nets routed again it met 409,331 markers after
its first pass. The repair was stopped and left out of the flow. Both
router faults most likely came from the session's own extraction, which
reorders the database's wires: the ASAP7 slew step below broke thousands of
shapes in the same way when it first wrote back an extracted database. That
was not checked on IHP. IHP run 9 raises the flow's hold margin to 0.15 ns,
which the flow reads from the floorplan on, so the run was placed again.

ASAP7 run 5 passed every check of its first sign-off run but one:

.. code-block:: text

   fail slew/func/FF: 2 pins over; worst _74553_/A1 0.3201 ns (at most 0.32), _75313_/A1 0.3201 ns (at most 0.32)

Both pins hang on ``net1689``, 124 loads driven by one ``BUFx10`` in LVT.
The final stage now runs ``flow/scripts/slew_eco.tcl`` before the final
report: with the routed layout extracted, a driver of a load within 2 ps of
the 320 ps limit takes the next faster threshold of the same cell, which
keeps its footprint and pins, so no wire moves. Its first version wrote the
swap back into the extracted database, and the next sign-off run found
13,874 via enclosure markers, 14,739 M2 area markers and 10 shapes missing
from the GDS. The step now applies the swaps to a copy of the database read
anew. On ASAP7 run 5 it swapped one driver, ``place1690``, to
``BUFx10_ASAP7_75t_SL``. IHP sets no such step.

Sign-off
--------

Whole sign-off runs, each with ``--record`` (``signoff run
signoff/landfall_KIT.toml -j N --record``), on IHP run 9 (-j 8) and on
ASAP7 run 5 after its slew step (-j 6):

.. code-block:: text

   ASAP7 run 5:

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  corners      11 of 11 items passed, 211 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  equiv        5 of 5 items passed, 311 s
   PASS  constrained  19 of 19 items passed, 351 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  clocks       16 of 16 items passed, 351 s
   PASS  sdc          23 of 23 items passed, 351 s
   PASS  crossings    6 of 6 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 477 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  routing      6 of 6 items passed, 706 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  bench        16 of 16 items passed, 808 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  rtl          5 of 5 items passed, 1161 s
   PASS  gatesim      24 of 24 items passed, 1242 s
   PASS  mutants      2 of 2 items passed, 1523 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS landfall_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

   IHP run 9:

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 32 s
   N/A   macros       the layout holds no macro
   PASS  crossings    6 of 6 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  equiv        5 of 5 items passed, 137 s
   PASS  placement    3 of 3 items passed, 143 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  corners      12 of 12 items passed, 234 s
   PASS  exceptions   3 of 3 items passed, 319 s
   PASS  constrained  19 of 19 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 319 s
   PASS  sdc          23 of 23 items passed, 320 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  lvs          8 of 8 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  rtl          5 of 5 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 3959 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS landfall_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record

``make final-checks-KIT`` on the same layouts:

=================================  ==========================  ==========================
Check                              IHP run 9                   ASAP7 run 5
=================================  ==========================  ==========================
Utilization (band 55 to 61%)       58.9%                       57.7%
Outline                            1775.52 x 1115.10 um,       155.03 x 97.74 um,
                                   1.592:1, long side south    1.586:1, long side south
Scan chains                        8, 1,244 to 1,245 flops,    8, 1,244 to 1,245 flops,
                                   all shift intact            all shift intact
Flops behind clock gates           99.2%                       99.2%
Idle, of full load                 10.5% (2.568 of 24.36 mW)   10.9% (0.762 of 6.994 mW)
One listener, of full load         55.2% (13.44 mW)            52.2% (3.654 mW)
SLVT share (at most 32%)           .                           12.9% before the slew step
=================================  ==========================  ==========================

The ASAP7 power and SLVT figures are of run 5 before its slew step, which
changed one buffer's threshold.

Rebuild and release runs
------------------------

The machine was replaced after the runs above, and both layouts were built
again from commit ``26aea3e`` (``make flow-ihp-final`` on 8 threads and
``make flow-asap7-final`` on 9, side by side). Hold repair inserted the
same buffers at every stage (IHP 1,258 after the tree and 149 at global
route, ASAP7 7,459 and 72), the slew step swapped one driver again, and
``runs/pictures.py`` and ``runs/units.py`` drew layout, congestion and unit
pictures equal byte for byte to the committed ones. IHP took 55 minutes
from synthesis to GDS and ASAP7 105.

``make release-ihp`` and ``make release-asap7`` then wrote and checked the
views and ran ``signoff run signoff/landfall_KIT.toml --release -j 6``
and the project's checks on the final layouts, the two side by side:

=============================  ==========================  ==========================
Figure                         IHP run 9                   ASAP7 run 5
=============================  ==========================  ==========================
Verdict                        SIGNOFF PASS, 30 passed     SIGNOFF PASS, 29 passed
Record (within 2%)             19 of 19 figures            19 of 19 figures
Rebuilt views                  6 of 6 equal                6 of 6 equal
Setup, worst corner            +0.040 ns (slow)            +79.6 ps (SS)
Hold, worst corner             +0.086 ns (fast)            +5.1 ps (FF, shift)
Port skew                      0.152 ns (slow)             32.8 ps (SS)
Register arrival spread        0.887 ns                    127.6 ps
IR drop, VDD and VSS           0.329%, 0.325%              1.06%, 1.03%
Sign-off power, workload       24.24 mW                    6.96 mW
Logic cells                    47,923                      46,646
Coverage, lines and branches   99.6%, 98.0%                99.6%, 98.0%
Mutants caught                 29 of 30, 19 of 20          29 of 30, 19 of 20
DRC                            0 markers, 590 main rules   17,432 markers in 15
                                                           stock rules, 36 windows
Model against flat timing      +0.131 ns (``agc_ctrl``)    +27.3 ps (``agc_ctrl``)
Run time of sign-off           1,040 s                     1,345 s
=============================  ==========================  ==========================

The mutant survivors are 2 and 92 on both kits. The ASAP7 release run
proved the ``--record`` run's survivor 31 equivalent, and set aside mutant
13 (a clock gate's test enable) by rule. The release runs leave out IHP's
extra DRC rules, as sign-off does for a release of over 10,000 cells. The
project's checks in the same runs passed: utilization 58.9% and 57.7%, 8
chains of 1,244 to 1,245 flops that shift intact, 99.2% of flops gated,
11 isolation checks, idle 10.5% and 10.9%, one listener 55.2% and 52.2%,
SLVT 12.9% on ASAP7 after the slew step. The check lines are in
``runs/ihp/release_1_2.txt`` and ``runs/asap7/release_1_2.txt``, and the
worst paths of these runs in ``runs/KIT/setup_worst.txt`` and
``hold_worst.txt``.

CI
--

The first CI run of the release 1.2 commits failed in the project's
self-test: the bad input of the integration notes' table check changed a
Size row that the release 1.2 outline no longer has, so the check was given
the unchanged notes and passed them. The self-test now raises the height of
the first Size row by 1 um, whatever it reads, and fails if it finds no row.
``.ci/run`` then passed on a clean clone of ``26aea3e`` with an empty
``HOME`` in 35 minutes, beside both layout runs, and on a clean clone of
``9a440b2``, after the documents above, in 31 minutes with the machine to
itself. The commit that adds this sentence changes only this record.

Bench case ``replay_relock``
----------------------------

Commit ``70f5ef3`` adds the bench case ``replay_relock`` to the second
``replay`` run of both levels and changes no RTL, constraint or flow file.
``signoff run --only design,bench`` on a copy with ``SETTLE`` set to 3 in
``rtl/lf_zigbee_branch.sv`` failed that run on both kits (``case
replay_relock: output word 64: expected 02200fee, seen 02156e9f``), and
passed every other run. ``make bench-ihp`` and ``make bench-asap7`` of the
same commit passed, with coverage at 99.6% of lines and 98.0% of branches
as before.

Both layouts were built again from commit ``12463ea`` (``make
flow-ihp-final`` on 8 threads and ``make flow-asap7-final`` on 9, side by
side, beside a CI run) and came out identical to IHP run 9 and ASAP7 run
5: the same hold buffers at every stage (1,258 and 149; 7,459 and 72) and
layout and congestion pictures equal byte for byte to the committed ones.
``make release-ihp`` and ``make release-asap7`` then ended in SIGNOFF PASS,
one after the other: ``landfall_ihp`` with 30 checks passed and
``landfall_asap7`` with 29, each with the record check (19 of 19 figures)
and the rebuilt check (6 of 6 views). Setup, hold, port skew, register
arrival spread, IR drop, power, cells, coverage and DRC are as in the table
above, and gatesim ran the new case on the synthesized and final netlists.
The project's checks in the same runs passed with the same figures. What
differs:

- The bench runs took 50 s (IHP) and 54 s (ASAP7) in all, against the
  command's guide of 40 s.
- ASAP7's mutants: 28 of 30 caught and 19 of 20 in control logic, with
  survivors 2, 31 and 92. The release run at ``26aea3e`` proved survivor
  31 equivalent; this one left it undecided. IHP's are as before: 29 of 30
  and 19 of 20, survivors 2 and 92.

The check lines are in ``runs/ihp/release_relock.txt`` and
``runs/asap7/release_relock.txt``. ``.ci/run`` passed on a clean clone of
``12463ea`` with an empty ``HOME`` in 68 minutes, at nice 19 beside both
layout runs; its bench runs took 45 s (IHP) and 42 s (ASAP7). It passed
again on a clean clone of ``b6aca3a``, after the documents above, in 48
minutes with the machine to itself; its bench runs took 70 s on both
levels. The commit that adds these sentences changes only them and the
README's figure.

Not checked
-----------

- IHP run 8's hold miss was mended by a wider margin in the flow, not by
  an ECO: the hold repair on the routed database was left out after its
  router faults, whose cause was not checked on IHP.
- ``checks/reset_race.py`` runs on a synthesized netlist of the register
  port alone, with ideal clocks and a fixed wire load, not on the routed
  netlists, and checks no pulse width. On ASAP7 the two timing windows of
  release 1.1's race only touch.
- The bench's runs took 41 to 53 s on a machine shared with layout runs,
  against the command's guide of 40 s (41 s in the IHP release run, 43 s
  and 47 s in CI).
- Survivor 2 was not judged again on the release 1.2 RTL. Survivor 92 was
  judged equivalent by reading the RTL, not by a proof.
- The ECO stage of release 1.1 did not run on the release 1.2 RTL, and no
  ECO level of release 1.2 exists.
