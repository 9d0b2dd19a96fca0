IHP second pass
===============

The second pass took ``landfall_ihp`` from synthesis to GDS again, on the
RTL of the first pass, to try the changes that the first sign-off run called
for (:doc:`ihp_first_pass`). It ran in a build folder of its own, with 7
threads. Its RTL is not the final one, so its figures decided the flow and
not the hand-off.

Changes
-------

The first pass filled 58% of the core at placement and 65.4% after routing.
The requirements' 58% is the final layout's, so the outline now counts the
area that the tree, hold buffers and repair add after placement (13% on the
first pass, ``LANDFALL_GROWTH``). The core grew from 1,702 x 1,074 um to
1,791 x 1,126 um of die.

The first sign-off run failed hold in shift mode by up to 1.79 ns between
``cfg_clk`` and ``clk`` registers. In shift mode the tester drives both
clocks from one source, but the ``cfg_clk`` tree is small, so its registers
were clocked about 2 ns ahead of the core's. ``post_cts.tcl`` now puts a
chain of ``sg13g2_buf_2`` at the ``cfg_clk`` root until its mean arrival is
within half a buffer of ``clk``'s, and the flow SDC keeps the hold checks
between the two clocks, which only the functional mode waives:

.. code-block:: text

   Balance: clk 2.875, cfg_clk 1.093, gap 1.781
   Balance: 18 buffers, gap 0.003

The H-tree roots with 16 loads are now split before repair, in the same
hook, by a twin buffer that takes the eastern half of the loads (four nets
on this pass). The grid's TopMetal1 straps now run to the die edge, so the
outer rails get their via stacks.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First pass
     - Second pass
   * - Utilization, placed and final
     - 58.0%, 65.4%
     - 51%, 58%
   * - Setup after global route (flow)
     - -0.408 ns
     - +0.009 ns
   * - Router markers after pass 0, passes to 0
     - 14,687, more than 10
     - 14,684, 5
   * - Detailed route time
     - 44 min
     - 21 min
   * - Sign-off shift hold
     - -1.79 ns
     - met
   * - Sign-off VSS connection
     - 1,544 pins cut off
     - connected
   * - Sign-off fanout
     - 2 clock roots with 16
     - met
   * - Sign-off setup, slow
     - -0.349 ns
     - -0.184 ns
   * - Sign-off port skew
     - 0.334 ns
     - 0.326 ns

Three sign-off checks still failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst clock_entry[7].unit_enable$_DFF_P_/D 2.567 ns (at most 2.507)
   fail setup/func/slow_1p08V_125C: -0.18352 ns (at least 0), u_history1.smp_valid$_DFF_P_/Q to clock_entry[7].unit_enable$_DFF_P_/D
   fail port_skew/func/slow_1p08V_125C/clk: 0.32613 ns (at most 0.3), u_adc_input.smp_i[3]$_DFF_P_/CLK at 2.991, mean 2.665

The slew and the setup miss are one net. A ``sg13g2_nand4_1`` drives 144 fF
of wire to the enable register of a clock entry, with a slew of 2.57 ns and
a delay of 2.08 ns. The flow's own report after routing had +0.17 ns, since
it reads the extracted capacitance as it is, where sign-off adds 12% at the
slow corner. Port skew comes from the tree: the ADC input registers sit on
a branch 0.33 ns later than the mean of the 72 port registers.

Closure stage on the routed database
------------------------------------

We first tried to fix both on the routed database of this pass, in a stage
of its own: extract parasitics, buffer the clock pins of the early port
registers, repair slew with a 20% margin and setup with 0.15 ns, repair
hold, place the new and resized cells only, and route the changed nets
again. The repairs did what was asked (6 buffers for slew, 3 cells up-sized
on the setup path, 93 hold buffers, 91 port registers within 0.15 ns of the
latest), but the incremental detailed route never ran through:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(442.08, 0.84) end=(442.56, 1.26), layer Metal4 on net cfg_rdata[6]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1463.04, 0.84) end=(1462.56, 1.26), layer Metal5 on net agc_ctrl[0]

The router of the main run had written the access to four south-edge pins
as diagonal wires, which a second router session refuses to read. Keeping
the port nets out of the repairs did not help, since the router reads every
existing wire. Routing the port nets again from scratch in that session made
the first pass explode (209,009 markers at 60% of the pass, against 14,684
for the whole design in the main run), and we stopped it.

So the two fixes moved ahead of routing, into ``post_cts.tcl``. After the
``cfg_clk`` balance, early port registers get buffers at their clock pins
until each is within half of sign-off's limit of the latest one (0.15 ns on
IHP, 15 ps on ASAP7), and before the timing repair a ``repair_design`` with
20% slew and capacitance margin and a setup margin (0.1 ns, 10 ps) leave
room for sign-off's extraction. A stage on the routed database remains the
right place for the last violations, once the pin access problem has a
cure.
