Runs
====

One row per run or stage that decided something. Setup is at the slow
corner and hold at the fast one, with the flow's own figures unless the row
says sign-off. Utilization is standard cells over the core. A dot means the
figure does not exist at that stage.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 10 12 16

   * - Run, stage (record)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, utilization
   * - IHP trial, placement (``ihp_trial``)
     - -0.645 ns
     - -1.539 ns
     - no tree
     - .
     - .
     - 58.0%
   * - ASAP7 trial, placement (``asap7_trial``)
     - +142.7 ps
     - 0
     - no tree
     - .
     - .
     - 7,363 um2, 59.1%
   * - IHP first pass, clock tree (``ihp_first_pass``)
     - -0.642 ns
     - -0.642 ns
     - +0.030 ns
     - .
     - .
     - 65%
   * - IHP first pass, global route
     - -0.408 ns
     - -0.41 ns
     - +0.032 ns
     - 0
     - .
     - 65%
   * - IHP first pass, detailed route
     - .
     - .
     - .
     - .
     - 0 (from 14,687)
     - 1,167,245 um2, 65%
   * - IHP first pass, sign-off
     - -0.349 ns
     - -0.657 ns
     - -0.036 ns (func), -1.79 ns (shift)
     - .
     - 0 (router and KLayout deck)
     - 1,167,245 um2, 65.4%
   * - ASAP7 run 1, clock tree (``asap7_first_pass``)
     - -40.6 ps
     - -40.6 ps
     - +5.9 ps
     - .
     - .
     - 8,527 um2, 68%
   * - ASAP7 run 1, global route
     - -73.6 ps
     - -73.6 ps
     - +5.8 ps
     - 0
     - .
     - 8,555 um2, 69%
   * - ASAP7 run 1, global route, scan_in[0] on cfg_clk
     - +2.8 ps
     - 0
     - +5.8 ps
     - 0
     - .
     - 8,555 um2, 69%
   * - ASAP7 run 1, detailed route, stopped
     - .
     - .
     - .
     - .
     - 15,805 after pass 1
     - .
   * - ASAP7 run 2, clock tree
     - +18.2 ps
     - 0
     - +5.2 ps
     - .
     - .
     - .
   * - ASAP7 run 2, global route (M2 usage 63.6%)
     - +8.1 ps
     - 0
     - .
     - 0
     - .
     - 8,563 um2, 69%
   * - ASAP7 run 2, detailed route, stopped by the session's end
     - .
     - .
     - .
     - .
     - 11,755 after pass 1
     - .

The history depth was set by a trial synthesis at three depths
(``history_depth``). The records say what each run changed and why.

Pictures: ``ihp/layout.png`` is the IHP first pass after detailed routing,
``asap7/placed.png`` the ASAP7 first pass after detailed placement (KLayout
from the placed DEF, with the M8 and M9 straps over the rows), and
``asap7/congestion.png`` the ASAP7 run 1 global route.
