ASAP7 final RTL
===============

This run took ``landfall_asap7`` from the frozen RTL (commit ``d602010``)
to GDS in ``build/asap7`` on 7 threads, with the flow of commit ``b05b10c``:
the core sized for 58% at the end, the ``cfg_clk`` balance and the hold
checks between the clocks. The port-skew hook and the sign-off margins
came later, and this layout does not have them. Setup is at SS and hold at
FF, from the flow's own reports unless a line says sign-off.

Floorplan to global route
-------------------------

.. code-block:: text

   Outline: 7270 um2 of cells with scan flops, core 153.04 x 95.85 um (14669 um2), 355 rows
   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
   Balance: clk 507.150, cfg_clk 208.900, gap 298.250
   Balance: 11 buffers, gap -3.317
   [INFO RSZ-0046] Found 4471 endpoints with hold violations.
   SLVT: 7486 of 55428 cells (13.5%), 0 moved to LVT

The core filled 51% after placement, 56% after the tree and 59% after hold
repair, which took 5,473 buffers, most of them on scan hops. Global route
had no overflow, used 56.3% of M2 and 43.5% of M3, and left +5.56 ps of
setup and +6.0 ps of hold, the margin asked for. The clock insertion of
507 ps is larger than the tree needs, and it costs hold buffers; it was not
worked on.

Detailed route
--------------

======  ==========
Pass    Markers
======  ==========
0       11,655
1       1,009
2       548
3       7
4 to 6  2, 2, 0
======  ==========

The router took 2 h 4 min, with the machine shared by the IHP runs. The
lower utilization did not lower the markers of the first pass (11,755 at
69% in run 2), but the router converged where it had not before. The
flow's final report stopped on the power grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance hold6746/VDD at location (33.939um, 96.930um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The M9 straps ended at the core's edge, so the top row's VDD rail and the
bottom row's VSS rail got no via stack. The final stage was run again with
the drop analysis left out (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES``
empty), so that the GDS and the sign-off run exist. ``pdn_asap7.tcl`` now
extends the M9 straps to the die edge. On a floorplan of the same outline
that removed the 31 dropped via stacks (PDN-0195) and ``check_power_grid``
found every shape of VDD and VSS connected. The layout here was not rebuilt
with it.

The flow's final report gave +42.3 ps of setup, and the final layout fills
58.9% of its core (``checks/floorplan.py --final``), on a 1.583:1 die.

Sign-off
--------

``signoff run signoff/landfall_asap7.toml`` passed setup at SS in both
modes, slew, capacitance, equivalence, crossings and the bench on the
netlist. Its misses:

.. code-block:: text

   fail connected/VSS: 403 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_355/VSS, FILLER_0_2/VSS ...
   fail connected/VDD: 163 pins and shapes are cut off: PHY_EDGE_ROW_354_Left_709/VDD ...
   fail hold/func/SS: -0.005898 ns (at least 0), scan_in[0] to u_cfg_port.acc_addr[0]$_DFF_P_/SI
   fail hold/func/FF: -0.003133 ns (at least 0), u_regfile.chain_enable[1]$_SDFF_PP1_/QN to u_adc_input.smp_valid[1]$_DFF_P_/D
   fail port_skew/func/SS/clk: 0.049456 ns (at most 0.044445), u_adc_input.valid_port$_DFF_P_/CLK at 0.4905, mean 0.4411

The hold misses are 3 to 6 ps on four endpoints, inside the 6 ps margin the
flow repaired to with its own estimate. The port skew is 49 ps against
44 ps, on a layout built before the port-skew hook.
