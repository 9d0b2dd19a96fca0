IHP trial placement
===================

The trial ran the repository's flow for ``landfall_ihp`` from synthesis
through detailed placement, with the scripts of this commit and 4 threads in
a scratch folder. It decided the outline that the first pass keeps: 58%
utilization of the synthesized cells, counted as scan flops, at an aspect of
1.6 with the long side south.

Outline
-------

The outline script counts the synthesized cells as they will be placed, with
every plain flop as its scan twin, and adds the buffers and ties that
Liberty's fanout limit of 8 brings.

.. code-block:: text

   Outline: 5835 buffers and 1236 more ties for the fanout limit of 8
   Outline: 47499 logic cells (9883 flops), 50893 buffers, 1238 ties
   Outline: 1035357 um2 of cells with scan flops, core 1686.72 x 1058.40 um (1785224 um2), 280 rows
   Scan: 9883 flops replaced by scan flops
   Ties: 9883 flops share their ties, 8647 ties removed
   Pins: 123 on the south edge, on Metal4

==============================  ==========================
Figure                          Trial
==============================  ==========================
die                             1702.08 x 1073.52 um
core                            1686.72 x 1058.40 um
rows                            280
cells placed                    54496
cell area after placement       1036278 um2 (58%)
global placement overflow       0.193 at the last iteration
legalization, average / worst   3.2 um / 22.8 um
scan chains                     8, of 1235 or 1236 flops
==============================  ==========================

The estimate held: the cell area after placement repair was within 0.1% of
the outline's figure, so the fanout buffers and shared ties were counted
right. The units landed in the bands of the floorplan, with the reset
synchronizers and the 20 clock entry cells at the south centre beside
``clk``.

Timing after placement
----------------------

Timing was read at the slow corner with placement parasitics and ideal
clocks, before the clock tree and any repair of timing.

.. code-block:: text

   == flow constraints: WNS -0.6448, TNS -1.539, 7 failing endpoints (slow)
      clock_entry            2 endpoints, worst  -0.6448  u_reset_sync_core.stage[1]$_DFF_PN1_/Q -> clock_entry[7].unit_enable$_DFF_P_/D
      u_history1             5 endpoints, worst  -0.1342  u_history1.read_slot[0]$_DFF_P_/Q -> u_history1.rd_data[3]$_SDFF_PN0_/D

The worst path ends at a unit's gate enable register. The enable cone is
built next to the unit's own logic, and the clock entry sits at the south
centre, so the last gate of the cone, an ``sg13g2_nand4_1``, drives the
whole way:

.. code-block:: text

     1    0.124    2.220    1.832    5.181 v _169038_/Y (sg13g2_nand4_1)
                   2.225    0.097    5.278 v clock_entry[7].unit_enable$_DFF_P_/D (sg13g2_sdfrbpq_1)

That is a wire for the repair after the clock tree to buffer and the NAND4
to be sized up, not a reason to move the outline. The history read
multiplexer misses by 0.13 ns with unit-size cells, which repair also covers.
Hold was met before repair (70 ps).

Decision
--------

The outline stays at 58% and 1.6:1. Congestion was not judged in the trial,
since it stopped before global routing; the first pass judges it there.
