IHP final RTL
=============

These runs took ``landfall_ihp`` from the frozen RTL (commit ``d602010``)
to GDS in ``build/ihp`` on 7 threads, with the flow of
:doc:`ihp_second_pass` and what each run below added. Setup is at the slow
corner and hold at both, from the flow's own reports unless a line says
sign-off.

Run 3: margins and the first port-skew hook
-------------------------------------------

The frozen RTL adds about 34 flops to the arbiter and output stream. The
outline came out at 1,812 x 1,145 um of die, and the tree, the ``cfg_clk``
balance and the fanout split behaved as on the second pass:

.. code-block:: text

   Balance: clk 3.075, cfg_clk 1.081, gap 1.994
   Balance: 20 buffers, gap 0.019
   Port skew: clk, 96 registers, latest 3.373, 51 early
   Port skew: clk, 96 registers, latest 3.373, 0 early
   [INFO RSZ-0036] Found 2 capacitance violations.
   worst slack max 0.12
   worst slack min 0.08

A first run without the margins (commit ``d602010``'s flow) had failed
sign-off's capacitance limit on two correlator flops (359.6 fF against
300 fF) and setup by 0.157 ns on their paths. With 20% slew and capacitance
margin and 0.1 ns of setup margin after the tree, the router needed 7
passes and one antenna round (14,792 markers after the first, 34 minutes).
The flow's final report had +0.25 ns of setup and 58.6% utilization.

Sign-off (``signoff run signoff/landfall_ihp.toml``) passed electrical,
grid, IR drop, LVS, routing, antennas, power, equivalence and crossings,
and failed two items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.03265 ns (at least 0), u_cfg_port.acc_addr[2]$_DFF_P_/Q to clock_entry[8].unit_enable$_DFF_P_/D; 1 of 20226 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.42583 ns (at most 0.3), u_adc_input.smp_q[5]$_DFF_P_/CLK at 3.257, mean 2.832; 58 of 71 port registers over

Sign-off measures port registers against the mean arrival of all 9,881
``clk`` registers (2.832 ns), and the hook had pulled them towards the
latest port register (3.373 ns), so the skew grew from 0.326 ns to
0.426 ns. The setup miss is the register port's crossing into the clock
entry that wakes the register file, timed by its one-period
``set_max_delay``, and was 33 ps short of the 0.1 ns margin.

The hook now works against the mean of all registers. A late register's
clock pin moves up the tree one buffer at a time while that buffer stays
within the fanout limit of 8, and an early one gets ``sg13g2_buf_2`` at its
clock pin, until each is within 0.15 ns of the mean. On the second pass's
database that took 38 moves and 13 buffers and left the port registers
between 2.726 and 3.060 ns about a mean of 2.875 ns. The IHP setup margin
went to 0.2 ns.

Run 4: port registers at the mean
---------------------------------

Run 4 restarted at the tree with the new hook and the 0.2 ns margin:

.. code-block:: text

   Balance: 20 buffers, gap 0.019
   Port skew: clk, 96 registers, mean 3.075, 43 moves up, 13 early, 8 late
   Port skew: clk, 96 registers, mean 3.075, 43 moves up, 0 early, 8 late
   worst slack max 0.20
   worst slack min 0.08

Eight registers stayed more than 0.15 ns late, where the buffer above them
had no room under the fanout limit. Detailed routing took 47 minutes, with
two antenna rounds (14,575 markers after the first pass, 0 after the
sixth). The flow's final report had +0.15 ns of setup.

Sign-off of run 4 (``signoff run signoff/landfall_ihp.toml -j 8 --record``)
passed grid, routing, antennas, equivalence, crossings, power and the bench
on the netlist, and failed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ble.discriminator.cross_carry_reg[19]$_DFF_P_/Q 300.4 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.13905 ns (at least 0), u_arbiter.evt_commit[1]$_SDFF_PP0_/Q to u_output_stream.current_position_gate.gate_cell/GATE; 2 of 20226 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.007764 ns (at least 0), scan_in[4] to u_ble.discriminator.direct_carry_reg[8]$_DFF_P_/SCD; 1 of 20206 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.4265 ns (at most 0.3), u_adc_input.smp_q[5]$_DFF_P_/CLK at 3.287, mean 2.86

Run 4 came out worse than run 3. The ADC input registers are among the 8
that could not move up, because the buffers above them already drive the 8
loads that Liberty allows, so port skew did not improve (0.427 ns). Moving
43 other registers up the tree changed the paths through them: the output
stream's gate enable lost 0.14 ns at sign-off, and one scan input 8 ps of
hold. The setup margin of 0.2 ns did not cover a path that the flow read
with +0.20 ns.

What the two runs show is that the port registers of a gated unit cannot be
pulled to the mean of all registers by small moves after the tree. The ADC
input registers need a branch of their own near the root, or the tree
balanced to a lower latency; neither was tried in this session.

=========================  ============  ============
Sign-off figure            Run 3         Run 4
=========================  ============  ============
Setup, slow                -0.033 ns     -0.139 ns
Hold, fast                 met           -7.8 ps
Port skew                  0.426 ns      0.427 ns
Capacitance                met           300.4 fF
Utilization                58.6%         58.5%
Idle / one listener        18.7%, 58.4%  18.8%, 58.6%
=========================  ============  ============

