IHP first pass
==============

The first pass took ``landfall_ihp`` from synthesis to GDS in
``build/ihp`` with the outline of the trial (:doc:`ihp_trial`), 7 threads,
and the settings of ``flow/ihp/config.mk``. Each run below decided
something. Figures are at the slow corner for setup and at both corners for
hold, from the flow's own reports unless a line says otherwise.

Placement
---------

Synthesis, floorplan and placement repeated the trial: the same global
placement (438 iterations, overflow 0.193), the same 20 clock entry cells
and the same chains of 1,235 and 1,236 flops, so the trial's worst path
into ``clock_entry[7].unit_enable`` (-0.645 ns with ideal clocks) stands.
Nothing was changed for it ahead of the tree, since the trial had shown a
long wire for repair and not a missing stage.

Clock tree
----------

The tree was built with clusters of 8 and trunk buffers every 100 um. The
tree builder took ``sg13g2_buf_16`` for every buffer, and the gated branches
were balanced with delay buffers, so the registers see the clock about
3.0 ns after ``clk``:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   Design area 1164636 um^2 65% utilization.

The 16-drive buffers took the core from 58% to 65%. Global routing showed
that this still leaves room, so the buffer list was left alone for this pass.

Before the constraints are read again, the flow's own report after the tree
gives -2.21 ns and a TNS of -44.3 ns. Most of it is port budgets that still
count from an ideal clock, 3 ns ahead of the registers. With
``::clock_tree_built`` set and the SDC read again in ``post_cts.tcl``, the
budgets count from the mean arrival, and repair at both corners left one
endpoint:

.. code-block:: text

   [INFO RSZ-0094] Found 13 endpoints with setup violations.
       final |       0 |      23 |        2 |      0 |     4 |    +0.0% |   -0.642 |       -0.6 |       -0.6 |      1 | u_cfg_port.acc_wdata\[4\]$_DFF_P_/SCD
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
       final |       0 |     106 |            0 |    +0.1% |   0.030 |   0.000 | u_filter0.out_q[7]$_DFF_P_/SCD

The clock entry path of the trial is met once the tree is in. The enable
register sits on the balanced tree (3.3 ns), like the unit registers that
feed it, so the wire to the clock entry is the only cost, and repair sized
it.

The one endpoint left is the first flop of scan chain 0, whose scan input
comes from ``scan_in[0]``. That pin is at the east end, among the test pins,
and chain 0 begins with the ``cfg_clk`` flops of the register port at the
west. The flow's SDC leaves ``scan_en`` free and bounds every path between
``clk`` and ``cfg_clk`` by one core period, and the input delay of
``scan_in`` counts from the mean ``clk`` arrival (3.06 ns) plus 40% of the
period. That leaves 0.27 ns for 1.3 mm of wire. The path exists only in the
shift mode, where both clocks have a period of 40 ns, and the sign-off modes
time it there. We left the flow SDC unchanged, since a change there restarts
the flow at synthesis.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1323236        370833           28.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3806251 um
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
       final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   -0.408 |       -0.4 |       -0.4 |      1 | u_cfg_port.acc_wdata\[4\]$_DFF_P_/SCD
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
       final |       0 |      41 |            0 |    +0.1% |   0.032 |   0.000 | u_zigbee.correlator.sum_b[11]$_DFF_P_/SCD
   [INFO GRT-0012] Found 15 antenna violations.
   [INFO GRT-0302] Inserted 5 jumpers for 5 nets.

No overflow, and the same single endpoint. The report of the electrical
limits found two clock nets over the fanout limit:

.. code-block:: text

   clkbuf_0_u_zigbee.accumulator.written_clk/X      8     16     -8 (VIOLATED)
   clkbuf_0_u_zigbee.correlator.conjugate_magnitude_clk/X      8     16     -8 (VIOLATED)
   place26227/X                              8      9        (VIOLATED)

Both clock nets have 64 gate loads each, and the tree builder's H-tree
leaves its root buffer with 16 of them (``Leaf buffers 0``), which a
cluster size does not reach. The third is a data buffer whose ninth load is
an antenna diode, which sign-off does not count. The two clock nets are for
the ECO stage (``flow/scripts/eco_ihp.tcl``), which gives each root buffer a
twin on the same input that takes the eastern half of the loads.

Detailed route
--------------

The router took 33 minutes for its first pass and converged in five
iterations. Repair of antennas then added one diode, and a second pass
routed it clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14687.
   [INFO DRT-0199]   Number of violations = 3130.
   [INFO DRT-0199]   Number of violations = 2524.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 0.
   Took 1974 seconds: detailed_route ...
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

==============================  ==========================
Figure                          Routed
==============================  ==========================
wire length                     2,663,832 um
Metal2 / 3 / 4 / 5              731,471 / 1,160,176 / 315,546 / 456,636 um
vias                            431,537
router violations               0
antenna violations              0
cell area                       1,167,245 um2 (65%)
==============================  ==========================

No signal wire is on Metal1 or above Metal5. Plain fill cells
(``sg13g2_fill_1``, ``sg13g2_fill_2``) fill the rows after routing.

Final stage
-----------

The flow's final report stopped in its power analysis:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance input9921/VSS at location (170.365um, 7.772um).
   [WARNING PSM-0039] Unconnected instance _101660_/VSS at location (374.653um, 1065.650um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Every cell of the first and the last row is off VSS. The outer rails of the
core are both VSS, and the rails grid's TopMetal1 straps end on their centre
lines (7.56 um and 1065.96 um), so pdngen found no room for the 1.26 um tall
TopVia1 there and left the two rails without via stacks. Every rail inside
has its stack:

.. code-block:: text

   S via:via5_6_2200_440_1_2_840_840 31780 14490 33980 15750
   S via:via1_2_2200_440_1_5_410_410 31915 14900 33845 15340
   S TopMetal1 31780 7560 33980 1065960

The database was written before the report stopped, and the GDS was
streamed from it by hand (``do-gds``) for a first sign-off. A first fix in
the ECO stage copied the stack of the next VSS rail inward onto each edge
rail. The fix that stands is in ``pdn_ihp.tcl`` (see the ECO stage below),
and it restarts the flow at the floorplan.

ECO stage
---------

``flow/scripts/eco_ihp.tcl`` was written to run from the final stage,
ahead of ``do-finish``. It reads the router's database (``5_3_fillcell.odb``),
splits the two clock nets, adds the edge rails' via stacks (first version),
removes fill,
places the two new buffers with every other cell locked, routes the changed
nets again, repairs antennas, fills, and writes ``5_route.odb`` (and a copy
as ``5_4_eco.odb``). It was tried in a scratch copy of the results:

.. code-block:: text

   ECO: clknet_0_u_zigbee.correlator.conjugate_magnitude_clk with 16 loads, 8 moved to clkbuf_0_u_zigbee.correlator.conjugate_magnitude_clk_split
   ECO: clknet_0_u_zigbee.accumulator.written_clk with 16 loads, 8 moved to clkbuf_0_u_zigbee.accumulator.written_clk_split
   ECO: VSS rail at y 7.56 um, 85 vias added
   ECO: VSS rail at y 1065.96 um, 85 vias added
   [INFO DRT-0199]   Number of violations = 1433.
   [INFO DRT-0199]   Number of violations = 1429.
   [INFO DRT-0199]   Number of violations = 1421.

The router did not converge, so the run was stopped after its third
iteration. The markers were not read before it stopped. The likely cause is
the copied stacks themselves: their Metal2 to Metal5 pads sit in the first
and last rows, where signal wires and, at the south edge, the pins' Metal4
wires were routed before them, and a supply shape is fixed for the router.
The split clock buffers alone are two cells and cannot account for 1,400
markers.

The stacks were therefore taken out of the ECO and put where they belong,
in the grid: the rails grid's TopMetal1 straps now run to the die edge
(``-extend_to_boundary``), and pdngen then builds the edge stacks itself. A
floorplan in a scratch folder gave them, identical to the ECO's copies:

.. code-block:: text

   VDD via1_2 stacks 2240, on edge rails 0
   VSS via1_2 stacks 2397, on edge rails 34

Running both grids' straps to the edge was tried first and lost every stack
of the rails grid (``PDN-0110 No via inserted between Metal1 and
TopMetal1``), so only the rails grid's straps are extended. The ECO now
holds the fanout split alone, and does nothing when no net is over the
limit. Neither change is in the signed-off layout.

The split alone was then tried the same way, and the router again reported
1,425 markers after its first iteration, so the stacks were not the cause.
Two moved buffers cannot make that many either. What differs from the flow's
own routing is the session: the ECO routes a database read back from disk,
with guides only for the changed nets. That is the next thing to look at,
with the router's marker report. The run was stopped, and the ECO was taken
out of the final stage again, so that the flow ends as before; the script
stays for that work.

Sign-off
--------

The whole sign-off ran on the first layout (``6_final.odb`` and the GDS
streamed by hand), before the ECO and with the edge rails still open. The
RTL checks passed in an earlier run of ``--only lock,design,bench,coverage,
mutants`` on the same sources. Results as far as the run had come when this
record was written:

==============  =======  ============================================================
Check           Verdict  Figure or first failing item
==============  =======  ============================================================
lock, design    pass
bench           pass     16 of 16
coverage        pass     3 of 3 (RTL-only run)
mutants         pass     (RTL-only run)
size            pass
structure       pass     one listed latch (the lockup latch)
crossings       pass     6 of 6, no unlisted crossing
equiv           pass     5 of 5, with scan_en and test_mode at 0
placement       pass
antenna         pass
routing         pass     no router marker, opens or shorts
lvs             pass     8 of 8
parasitics      pass
corners         pass
grid            fail     VSS: 1544 pins cut off in the first and last rows
electrical      fail     fanout 16 on two clock root buffers, in every mode and corner
slack           fail     setup -0.349 ns (func, slow), hold -0.036 ns (func, fast),
                         hold -1.79 ns (shift, slow)
==============  =======  ============================================================

``drc``, ``power``, ``ir`` and the checks after them had not finished; see
``runs/ihp/signoff_summary.txt`` for the run's own lines.

Timing at sign-off differs from the flow's in three places:

* The history read multiplexers miss by 0.117 ns (``u_history0``) and
  0.080 ns (``u_history1``) with extracted parasitics, where the flow's
  estimate after global routing showed them met. The launch and capture
  registers sit under different group gates of the same unit, and the
  capture branch is the earlier one.
* The scan hop from ``scan_in[0]`` into the register port fails in
  functional mode too (-0.349 ns), since the SCD check stands with
  ``scan_en`` at 0.
* In shift mode both clocks come from one tester source, so the crossings
  between ``cfg_clk`` and ``clk`` get hold checks that the flow never saw.
  The ``cfg_clk`` tree arrives about 2 ns ahead of the ``clk`` tree, and
  216 endpoints miss by up to 1.79 ns. Either the shift SDC must drop hold
  on the functional inputs of these registers, with a proof that shift mode
  never captures them, or the flow must time the shift mode too, so that
  repair sees these paths.

Figures before and after
------------------------

===============================  ==============  ==============  ==============
Figure                           Placement       Global route    Sign-off
===============================  ==============  ==============  ==============
setup WNS, slow (ns)             -0.645 (ideal)  -0.408          -0.349
setup TNS, slow (ns)             -1.539          -0.41           -0.657
hold WNS (ns)                    0.070           0.032 (flow)    -0.036 (func)
utilization                      58%             65%             65%
global route overflow                            0
router violations                                                0
===============================  ==============  ==============  ==============

What was not checked
--------------------

The ECO stage was not carried to a signed-off layout, and the fix of the
edge rails in ``pdn_ihp.tcl`` was run only through the floorplan, where it
gives the 34 missing stacks (17 straps at both edges). Power, IR drop and
DRC were still running at the time of writing.
