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
   * - IHP second pass, clock tree (``ihp_second_pass``)
     - +0.015 ns
     - 0
     - +0.080 ns
     - .
     - .
     - 1,167,599 um2, 58%
   * - IHP second pass, global route
     - +0.009 ns
     - 0
     - +0.080 ns
     - 0
     - .
     - 58%
   * - IHP second pass, detailed route
     - +0.17 ns (final report)
     - 0
     - .
     - .
     - 0 (from 14,684, 5 passes)
     - 1,174,441 um2, 58%
   * - IHP second pass, sign-off
     - -0.184 ns
     - -0.184 ns
     - met in both modes
     - .
     - .
     - 58%
   * - IHP final RTL run 3, clock tree (``ihp_final``)
     - +0.12 ns
     - 0
     - +0.08 ns
     - .
     - .
     - .
   * - IHP final RTL run 3, detailed route
     - +0.25 ns (final report)
     - 0
     - .
     - .
     - 0 (from 14,792, 7 passes)
     - 1,189,914 um2, 58.6%
   * - IHP final RTL run 3, sign-off
     - -0.033 ns
     - -0.033 ns
     - met in both modes
     - .
     - .
     - 58.6%
   * - IHP final RTL run 4, clock tree
     - +0.20 ns
     - 0
     - +0.08 ns
     - .
     - .
     - .
   * - IHP final RTL run 4, detailed route
     - +0.15 ns (final report)
     - 0
     - .
     - .
     - 0 (from 14,575, 6 passes)
     - 58.5%
   * - IHP final RTL run 4, sign-off
     - -0.139 ns
     - -0.154 ns
     - -7.8 ps (fast)
     - .
     - .
     - 58.5%
   * - ASAP7 final RTL, clock tree (``asap7_final``)
     - +44.3 ps
     - 0
     - +6.0 ps
     - .
     - .
     - 8,208 um2, 56%
   * - ASAP7 final RTL, global route
     - +5.6 ps
     - 0
     - +6.0 ps
     - 0
     - .
     - 8,639 um2, 59%
   * - ASAP7 final RTL, detailed route
     - +42.3 ps (final report)
     - 0
     - .
     - .
     - 0 (from 11,655, 7 passes)
     - 8,639 um2, 58.9%
   * - ASAP7 final RTL, sign-off
     - met
     - 0
     - -5.9 ps (SS), -3.1 ps (FF)
     - .
     - .
     - 58.9%
   * - IHP run 5, clock tree (``final_clock``)
     - +0.23 ns
     - 0
     - +0.07 ns
     - .
     - .
     - .
   * - IHP run 5, global route
     - +0.001 ns
     - 0
     - +0.081 ns
     - 0
     - .
     - 57.7%
   * - IHP run 5, detailed route
     - +0.39 ns (final report)
     - 0
     - .
     - .
     - 0 (from 14,451, 6 passes)
     - 57.7%
   * - IHP run 5, sign-off
     - +0.138 ns
     - 0
     - +0.016 ns
     - .
     - 0 (KLayout deck)
     - 57.7%
   * - IHP run 6, clock tree
     - +0.11 ns
     - 0
     - +0.07 ns
     - .
     - .
     - .
   * - IHP run 6, global route
     - -0.0004 ns
     - -0.0004 ns
     - +0.071 ns
     - 0
     - .
     - 57.7%
   * - IHP run 6, detailed route
     - +0.32 ns (final report)
     - 0
     - .
     - .
     - 0 (from 14,110, 7 passes)
     - 57.7%
   * - IHP run 6, sign-off
     - +0.064 ns
     - 0
     - +0.032 ns
     - .
     - 0 (KLayout deck), SIGNOFF PASS
     - 57.7%
   * - ASAP7 run 2, clock tree (``final_clock``)
     - +20.5 ps
     - 0
     - +10.4 ps
     - .
     - .
     - .
   * - ASAP7 run 2, global route
     - +14.8 ps
     - 0
     - +12.0 ps
     - 0
     - .
     - 8,402 um2, 57.3%
   * - ASAP7 run 2, detailed route
     - +59.8 ps (final report)
     - 0
     - .
     - .
     - 0 (from 10,813, 7 passes)
     - 57.3%
   * - ASAP7 run 2, sign-off
     - +59.8 ps
     - 0
     - -6.3 ps (SS), -5.6 ps (FF)
     - .
     - 0 judged (17,380 stock markers)
     - 8,350 um2, 57.3%
   * - ASAP7 run 2, closure on the routed database, stopped
     - +48.9 ps (estimate)
     - 0
     - +12.0 ps
     - .
     - 2,196 at 60% of pass 1
     - .
   * - ASAP7 run 3, clock tree (``final_clock``)
     - +22.2 ps
     - 0
     - +11.4 ps
     - .
     - .
     - .
   * - ASAP7 run 3, global route (M2 usage 56.4%)
     - +1.6 ps
     - 0
     - +12.0 ps
     - 0
     - .
     - .
   * - ASAP7 run 3, detailed route
     - +45.7 ps (final report)
     - 0
     - .
     - .
     - 0 (from 10,931, 7 passes)
     - 8,395 um2, 57%
   * - ASAP7 run 3, sign-off
     - +45.7 ps
     - 0
     - +4.1 ps (FF), +12.2 ps (SS)
     - .
     - 0 judged (17,454 stock markers)
     - 8,343 um2, 57.2%
   * - IHP run 6, release 1.0 sign-off (``release_1_0``)
     - +0.064 ns
     - 0
     - +0.032 ns
     - .
     - 0 (main rules), SIGNOFF PASS
     - 57.7%
   * - ASAP7 run 3, release 1.0 sign-off
     - +45.7 ps
     - 0
     - +4.1 ps (FF), +12.2 ps (SS)
     - .
     - 0 judged, SIGNOFF PASS
     - 8,343 um2, 57.2%
   * - ASAP7 first ECO of release 1.1, sign-off (``eco_1_1``)
     - +45.3 ps
     - 0
     - +4.4 ps (FF)
     - .
     - 49 router-rule and 12 deck markers beside rerouted wires, SIGNOFF FAIL
     - 8,345 um2, 63 cells added
   * - ASAP7 ECO of release 1.1, seventh attempt, sign-off
     - +45.4 ps
     - 0
     - +4.3 ps (FF)
     - .
     - 0 judged, SIGNOFF PASS
     - 8,345 um2, 63 cells added
   * - IHP first ECO of release 1.1, eighth attempt, sign-off
     - -1.107 ns
     - -8.681 ns
     - met
     - .
     - routing check passes; SIGNOFF FAIL on setup
     - 91 cells added
   * - IHP second ECO of release 1.1, ninth attempt, sign-off
     - +0.064 ns
     - 0
     - +0.030 ns
     - .
     - 0 markers, SIGNOFF PASS
     - 113 cells added
   * - IHP run 7, release 1.2 RTL, sign-off slack (``release_1_2``)
     - +0.0068 ns
     - 0
     - +0.035 ns
     - 0
     - 0 (router)
     - 1,998,155 um2 die, over the limit
   * - ASAP7 run 4, release 1.2 RTL, global route
     - +17.3 ps
     - 0
     - +12.0 ps
     - 0
     - stopped in detailed route
     - 15,284 um2 die, over the limit
   * - IHP run 8, sign-off slack
     - +0.031 ns
     - 0
     - -0.041 ns
     - 0
     - 0 (router)
     - 58%
   * - IHP run 9, global route
     - 0.00 ns
     - 0
     - +0.15 ns
     - 0
     - .
     - 1,141,310 um2, 59%
   * - IHP run 9, sign-off
     - +0.040 ns
     - 0
     - +0.086 ns
     - .
     - 0 markers, SIGNOFF PASS
     - 1,141,321 um2, 59%
   * - ASAP7 run 5, global route
     - +26.2 ps
     - 0
     - +12.0 ps
     - 0
     - .
     - 8,430 um2, 57%
   * - ASAP7 run 5, sign-off after the slew step
     - +79.6 ps
     - 0
     - +5.1 ps (FF)
     - .
     - 0 judged, SIGNOFF PASS
     - 8,384 um2, 57.7%
   * - IHP run 9 rebuilt on a new machine, release run
     - +0.040 ns
     - 0
     - +0.086 ns
     - .
     - 0 markers (main rules), SIGNOFF PASS
     - identical layout, 58.9%
   * - ASAP7 run 5 rebuilt on a new machine, release run
     - +79.6 ps
     - 0
     - +5.1 ps (FF)
     - .
     - 0 judged, SIGNOFF PASS
     - identical layout, 57.7%
   * - IHP run 9 rebuilt at ``12463ea``, release run with the case
       ``replay_relock``
     - +0.040 ns
     - 0
     - +0.086 ns
     - .
     - 0 markers (main rules), SIGNOFF PASS
     - identical layout, 58.9%
   * - ASAP7 run 5 rebuilt at ``12463ea``, release run with the case
       ``replay_relock``
     - +79.6 ps
     - 0
     - +5.1 ps (FF)
     - .
     - 0 judged, SIGNOFF PASS
     - identical layout, 57.7%

The history depth was set by a trial synthesis at three depths
(``history_depth``). The records say what each run changed and why.

Pictures, from ``runs/pictures.py``: ``ihp/layout.png`` and
``asap7/layout.png`` are the routed layouts of IHP run 9 and ASAP7 run 5
(release 1.2)
(KLayout from the GDS; on ASAP7 the cells' threshold-voltage layers cover
most of the core), and ``ihp/congestion.png`` and ``asap7/congestion.png``
the share of routing tracks that global route used in each tile of the same
runs. ``ihp/setup_worst.txt``, ``ihp/hold_worst.txt`` and the ASAP7 pair
are the worst paths of the release 1.2 release runs of IHP run 9 and ASAP7
run 5, and ``*/release_1_2.txt`` their check lines, taken from sign-off's
``report.json``. ``*/release_relock.txt`` are the check lines of the
release runs of the same layouts rebuilt at ``12463ea``, with the bench
case ``replay_relock``. ``*/signoff_1_2.txt`` are the check lines of the whole
release 1.2 sign-off runs with ``--record``. ``*/signoff_summary.txt`` are
the check lines of the sign-off runs of IHP run 6 and ASAP7 run 3, and
``*/release_summary.txt`` those of the release 1.0 runs.

``ihp/units.png`` and ``asap7/units.png`` show the placed cells of IHP run 9
and ASAP7 run 5 coloured by unit, against the floorplan's bands. ``runs/units.py``
makes them from each kit's final database:

.. code-block:: text

   python3 runs/units.py ihp build/ihp/results/ihp-sg13g2/landfall_ihp/base/6_final.odb runs/ihp/units.png
   python3 runs/units.py asap7 build/asap7/results/asap7/landfall_asap7/base/6_final.odb runs/asap7/units.png

``ihp/eco1.png`` and ``asap7/eco1.png`` show the ECO layouts of release
1.1 (IHP's second), their new cells and rerouted nets over the base's cells
(``runs/eco_picture.py``, ``eco_1_1``).

``signoff.csv`` holds the main figures of the last recorded sign-off run of
each level, written by ``signoff run ... --record``: IHP run 9 and ASAP7
run 5 (``release_1_2``), and both ECO levels of release 1.1
(``eco_1_1``). The release runs of releases 1.0 and 1.2 were compared with
it and not recorded.
