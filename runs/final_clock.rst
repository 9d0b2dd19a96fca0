Clock tree power and port registers
===================================

These runs rebuilt both levels from the tree on, from the frozen RTL
(commit ``d602010``), to bring idle power under 15% of the workload and
the port registers to the mean clock arrival. Setup is at the slow corner
and hold at the fast one, from the flow's own reports unless a line says
sign-off. Each ran on 7 threads in ``build/ihp`` or ``build/asap7``.

Diagnosis
---------

On IHP run 4 (``ihp_final``), ``checks/power.py`` read idle power at 18.8%
of the workload (6.22 of 33.11 mW). Its idle run's power by instance, summed
by name:

==============================  =======  ========
Cells                           Count    Idle, mW
==============================  =======  ========
``delaybuf_*`` (tree builder)   318      3.69
``clkbuf_*`` (tree builder)     2,659    1.78
clock gates                     375      0.07
all others                      .        0.68
==============================  =======  ========

The tree builder used one buffer, the largest, for everything:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 314 delay buffers

It splits ``clk`` into the free-running registers (``clk_regs``, 72 flops
of the arbiter and the output stream) and the clock gates, and balances
each against the slowest gated branch with chains of delay buffers: 23
``sg13g2_buf_16`` in a row before ``clk_regs``, 6 to 14 after each clock
entry gate. These chains toggle every cycle whatever the gates do, and each
``sg13g2_buf_16`` burns about 11 uW of it.

Fix
---

``CTS_BUF_LIST`` now gives the tree ``sg13g2_buf_8`` (ASAP7: ``BUFx12``),
and ``flow/scripts/delay_chains.tcl`` rebuilds every delay chain of two or
more in ``sg13g2_buf_2`` (``BUFx2``) but its last buffer, then takes out or
adds buffers at the chain's start until the chain's own delay is within
half a small buffer of the builder's. Trials on run 4's placement, with
wires estimated from placement (not comparable with extracted figures):

=========================================  ==============
Trial, tree stage                          Idle/workload
=========================================  ==============
``sg13g2_buf_8`` tree                      13.2% (3.30 of 24.99 mW)
``sg13g2_buf_8`` tree and small chains     9.4% (2.21 of 23.51 mW)
=========================================  ==============

The smaller tree added 7.5% of cell area after placement where the old one
had added 13% (global route at 55.2% on the old outline), so the IHP
outline now allows for 8% growth.

IHP run 5
---------

.. code-block:: text

   Delay chains: 48 chains of 2 or more, 310 buffers in all chains before, 232 in these after, in sg13g2_buf_2 but the last; worst change in a chain's delay 0.0804 after 1 rounds
   Balance: clk 2.821, cfg_clk 0.971, gap 1.850
   Port skew: chain ending delaybuf_306_clk, 20 port registers from +0.375 to +0.404, 3 of 20 buffers out
   Port skew: clk, 79 registers, mean 2.821, 13 moved up, 11 buffers, 0 early, 2 late, worst +0.280
   worst slack max 0.23
   worst slack min 0.07

Global route had no overflow (Metal2 53.7%, Metal3 55.5%) at 57.7%
utilization. Detailed routing went from 14,451 markers to 0 in 6 passes
and one antenna round (35 minutes). The flow's final report had +0.39 ns of
setup.

Sign-off (``signoff run signoff/landfall_ihp.toml -j 7 --record``) passed
setup (worst +0.138 ns at the slow corner), hold (+0.016 ns at the fast
corner), capacitance, slew, the grid, IR drop, LVS, routing, antennas,
equivalence, gate simulation, crossings, power, coverage and mutants, and
failed port skew only:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.49849 ns (at most 0.3), u_adc_input.smp_i[0]$_DFF_P_/CLK at 3.178, mean 2.68; 52 of 71 port registers over

``checks/power.py`` on the routed layout: idle 10.6% (2.568 of 24.33 mW),
one listener 54.9% (13.37 mW).

The 52 are the 20 ADC input and 32 output registers. Arrivals by unit
against each view's mean show that the flow's estimate at the tree was not
the cause; it agreed with sign-off's extraction to 0.03 ns:

===================  ==============  ============  ==============
Unit                 Tree, estimate  Final, SPEF   Sign-off
===================  ==============  ============  ==============
``u_adc_input``      +0.439          +0.467        +0.443
``u_output_stream``  +0.365          +0.408        +0.387
``u_arbiter``        +0.321          +0.374        +0.349
``u_history0``       -0.262          -0.274        -0.264
===================  ==============  ============  ==============

The hook had never seen them: it keyed registers by the timer's names and
looked them up by the database's, which escape brackets, so only registers
without a bracket in their name were port registers to it. Both groups sit
right behind a clock gate, which no register can climb past.
``port_skew.tcl`` now matches the names, leaves out the test ports and
resets (through the scan enables they reach every flop), goes through at
most 4 cells, and moves a whole late group by moving its gate's clock pin
up the tree. A first try of this moved registers onto a gate's own output,
whose weak drive then made everything behind it later (regfile field 8 at
+0.356 ns); registers now move onto buffer outputs only.

IHP run 6
---------

.. code-block:: text

   Port skew: gate u_adc_input.sample_gate.gate_cell, 20 port registers from +0.492 to +0.494, clock pin from 2.861 to about 2.417
   Port skew: gate u_output_stream.out_gate.gate_cell, 32 port registers from +0.420 to +0.424, clock pin from 2.738 to about 2.268
   Port skew: chain ending delaybuf_306_clk, 7 port registers from +0.381 to +0.404, 3 of 20 buffers out
   Port skew: clk, 210 registers, mean 2.821, 4 moved up, 0 buffers, 0 early, 11 late, worst +0.169
   worst slack max 0.11
   worst slack min 0.07

Global route had no overflow at 57.7% and left -0.4 ps of setup on its own
estimate. Detailed routing went from 14,110 markers to 0 in 7 passes and
one antenna round (28 minutes). The flow's final report had +0.32 ns of
setup.

A sign-off run of the timing checks alone
(``signoff run ... --only slack,electrical,clocks``) read setup +0.064 ns,
hold +0.032 ns and port skew 0.143 ns, with every capacitance and slew
item met, so the IHP rows of ``signoff/pending`` came out before the whole
run. The whole sign-off run did not finish there: the machine was replaced
while the DRC deck ran, and every database went with it.

The layout was then built again from the committed files (commit
``a105cca``, whose IHP flow inputs are those of ``88c76a0``) on 7 threads.
Every figure of the flow's logs above came out the same, as did the layout
and congestion pictures, byte for byte, so it is the same layout and keeps
the name run 6. The whole sign-off run on it
(``signoff run signoff/landfall_ihp.toml -j 8 --record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 350 s
   PASS  clocks       16 of 16 items passed, 523 s
   PASS  lvs          8 of 8 items passed, 1415 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 2125 s
   PASS  drc          3 of 3 items passed, 9812 s
   SIGNOFF PASS landfall_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Its figures: setup +0.064 ns at the slow corner, hold +0.032 ns at the
fast one, port skew 0.143 ns, clock skew 1.04 ns, IR drop 0.36% (4.3 mV),
0 DRC markers, 24.19 mW, and 28 of 30 mutants caught with the bench of
commit ``a105cca``. The DRC deck took 9,812 s beside the ASAP7 router,
against 4,166 s for run 5.

``checks/power.py`` on the routed layout: idle 10.5% (2.551 of
24.3 mW), one listener 54.9% (13.34 mW).

=========================  ============  ============  ============
Sign-off figure            Run 4         Run 5         Run 6
=========================  ============  ============  ============
Setup, slow                -0.139 ns     +0.138 ns     +0.064 ns
Hold, fast                 -7.8 ps       +15.6 ps      +31.6 ps
Port skew                  0.427 ns      0.498 ns      0.143 ns
Capacitance                300.4 fF      met           met
Utilization                58.5%         57.7%         57.7%
Idle / one listener        18.8%, 58.6%  10.6%, 54.9%  10.5%, 54.9%
=========================  ============  ============  ============

The layout was built a third time, from commit ``6a544fa`` on a new
machine, again on 7 threads (``make flow-ihp-final``). The tree, route and
report lines came out as above (210 port registers, worst +0.169 ns,
14,110 markers after the first pass, 1,119,583 um2 at 58%), and both
pictures of ``runs/pictures.py`` matched the committed ones byte for byte.
The sign-off run was not repeated on it.

ASAP7 run 2
-----------

The second run of the final RTL on ASAP7 (the first is ``asap7_final``).
Built with the flow of commit ``6b2b002``: the ``BUFx12`` tree, small
delay chains, the grid's M9 straps to the die edge, the hold margin of
12 ps and the margins after global route, but the port-skew hook before
its name fix, so it moved only registers without a bracket in their name.

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx12_ASAP7_75t_L.
   Delay chains: 23 chains of 2 or more, 165 buffers in all chains before, 142 in these after, in BUFx2_ASAP7_75t_L but the last; worst change in a chain's delay -11.8775 after 1 rounds
   Balance: clk 459.382, cfg_clk 178.012, gap 281.370
   Port skew: clk, 118 registers, mean 459.382, 83 moves up, 0 early, 0 late
   [INFO RSZ-0032] Inserted 7502 hold buffers.
   worst slack max 20.53
   worst slack min 10.38

The mean clock arrival fell from 507 to 459 ps. Hold repair took 7,502
buffers at 12 ps of margin, against 5,473 at 6 ps. Global route had no
overflow at 57.3% and left +14.8 ps of setup and +12.0 ps of hold.
Detailed routing went from 10,813 markers to 0 in 7 passes (2 h 13 min on
a shared machine). The flow's final report had +59.75 ps of setup, and its
drop analysis ran (every shape of VDD and VSS connected), which the grid
fix allowed.

Sign-off (``signoff run signoff/landfall_asap7.toml -j 6 --record``)
passed setup at every corner (+59.8 ps at SS), the grid, IR drop (1.11%),
LVS, DRC (0 judged markers; 17,380 in 15 rules that stock blocks break
too, on 36 of the die's 160 windows), slew, capacitance, equivalence,
crossings, gate simulation, power, coverage and mutants, and failed:

.. code-block:: text

   fail hold/func/SS: -0.006323 ns (at least 0), scan_in[1] to u_ble.correlator.group_count[5][11]$_DFF_P_/SI; 1 of 20206 endpoints miss
   fail port_skew/func/SS/clk: 0.084546 ns (at most 0.044445), u_output_stream.agc_ctrl[3]$_SDFF_PP0_/CLK at 0.4804, mean 0.3958; 56 of 72 port registers over

The hold miss is the head of scan chain 1, far from its pin: the flow
repaired it to +12.0 ps, and the extraction reads it 18 ps worse. The port
registers were never moved, for the reason found on IHP run 5; the layout
was not rebuilt with the fixed hook. ``checks/power.py``: idle 10.8% (0.756
of 7.011 mW), one listener 52.5% (3.681 mW), against 18.7% and 57.0% on
the first run (9.13 mW workload); ``checks/slvt.py`` 13.5%.

ASAP7 run 2, closure on the routed database (stopped)
-----------------------------------------------------

``flow/scripts/eco_asap7.tcl`` (``make flow-asap7-eco``) ran the fixed
port-skew hook on a copy of run 2's routed database, put two ``BUFx2`` at
the scan input of chain 1's head flop, repaired setup and hold with the
flow's margins, placed only the new cells and destroyed the wires of the
nets whose pins had changed:

.. code-block:: text

   Port skew: gate u_output_stream.out_gate.gate_cell, 32 port registers from +57.648 to +58.224, clock pin from 425.800 to about 375.580
   Port skew: gate u_regfile.rdata_gate.gate_cell, 16 port registers from +25.589 to +26.040, clock pin from 399.576 to about 369.754
   Port skew: clk, 53 registers, mean 459.161, 36 moved up, 1 buffers, 0 early, 0 late, worst +14.409
   [INFO RSZ-0032] Inserted 126 hold buffers.
   worst slack max 48.93
   worst slack min 12.00
   ECO: 255 nets to route again
       Completing 60% with 2196 violations.

The router's first pass walks the whole die even for 255 nets, and after
17 minutes it stood at 60% with 2,196 markers, so the repair passes would
have run past the session. It was stopped; nothing of it reached the
layout that sign-off reads. The script never completed a run and was taken
out with release 1.0 (``release_1_0``).

ASAP7 run 3
-----------

Built by the flow of commit ``f479495`` on 7 threads: run 2's flow with the
fixed port-skew hook, and the scan inputs' earliest arrival 20 ps before the
budget in the flow's own SDC (``constraints/asap7/landfall_flow.sdc``), so
that hold repair leaves the 18 ps that sign-off's extraction took from the
head of chain 1 on run 2. Sign-off's modes still read the scan inputs at 0.

.. code-block:: text

   Balance: clk 459.382, cfg_clk 178.012, gap 281.370
   Port skew: gate u_adc_input.sample_gate.gate_cell, 20 port registers from +40.030 to +42.017, clock pin from 411.861 to about 361.121
   Port skew: gate u_output_stream.out_gate.gate_cell, 32 port registers from +57.247 to +57.876, clock pin from 425.672 to about 375.452
   Port skew: chain ending delaybuf_162_clk, 7 port registers from +57.884 to +65.095, 3 of 18 buffers out
   Port skew: clk, 237 registers, mean 459.382, 74 moved up, 0 buffers, 0 early, 71 late, worst +17.796
   [INFO RSZ-0032] Inserted 7422 hold buffers.
   worst slack max 22.16
   worst slack min 11.42

The hook moved 16 clock gates (the ADC input, the output stream and 14
register file groups) and left every port register within +17.8 ps of
the mean on the tree's estimate, against 44.4 ps at sign-off; run 2's
were up to 84.5 ps out. Global route had no overflow, with Metal2 at
56.4% (run 2: 63.6%), and left +1.6 ps of setup and +12.0 ps of hold on
its own estimate.

Detailed routing first ran on a machine shared with the IHP flow, its
sign-off and CI, and was stopped with its session in the seventh pass,
about 4 h 50 min in. A second try was lost with the machine. The layout was then built again from commit ``6a544fa``
on a new machine, on 7 threads, beside an IHP rebuild for its first hour.
Every line above came out the same, as did the markers of the first six
passes, and the router reached 0 in 3 h 16 min:

======  ========  ==========
Pass    Markers   Time
======  ========  ==========
0       10,931    59 min
1       1,041     75 min
2       546       36 min
3       18        16 min
4       6         41 s
5       6         21 s
6       0         9 min
======  ========  ==========

Run 2 had 10,813 after its first pass and reached 0 in 7 passes too. The
six markers of passes 4 and 5 were four end-of-line rules on one M2
wire of a register file clock net (``clknet_0_u_filter1.entry[29]``, at a
pin of ``u_filter1.entry[27].value_i[9]``) and two M3 spacings to the VSS
grid. The kit has no antenna rules, so no antenna round ran. The
flow's final report had +45.7 ps of setup at the slow corner, 8,395 um2 at
57%.

The whole sign-off run on it
(``signoff run signoff/landfall_asap7.toml -j 10 --record``), after the
two rows of run 2 came out of ``signoff/pending``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 346 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1513 s
   SIGNOFF PASS landfall_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A first sign-off run, started with the two rows still in place, failed
both of them with "nothing fails under the pending row" and was stopped.
The worst hold hop is now a functional one (``u_history1.smp_seq[5]`` to
``u_arbiter.position[1].upcoming[5]``, +4.1 ps at FF). At SS and TT the
worst is a scan input, ``scan_in[0]`` to the head of chain 0 at +12.2 ps,
so the ``scan_in[1]`` hop that missed by 6.3 ps on run 2 has at least that.

=========================  ===============  ===============
Sign-off figure            Run 2            Run 3
=========================  ===============  ===============
Setup, SS                  +59.8 ps         +45.7 ps
Hold, worst corner         -6.3 ps (SS)     +4.1 ps (FF)
Port skew, SS              84.5 ps          19.5 ps
Clock skew                 124 ps           111 ps
IR drop, VDD               1.11%            1.11% (7.8 mV)
DRC, judged markers        0                0 (17,454 stock)
Workload power, TT         6.98 mW          6.97 mW
Mutants caught             27 of 30         27 of 30
=========================  ===============  ===============

The project's own checks on the same layout (``make final-checks-asap7``
as separate commands): utilization 57.2% on 155.2 x 98.0 um (1.583:1),
8 chains of 1,240 to 1,241 flops that all shift intact, 99.2% of flops
behind a clock gate, 11 of 11 isolation checks, SLVT 13.5% (7,702 of
57,099 cells), and with ``checks/power.py`` idle 10.7% (0.749 of
6.998 mW) and one listener 52.4% (3.668 mW).
