Landfall-MPL implementation
===========================

The block is one flat, logic-only macro, hardened from one RTL on IHP SG13G2
at 180 MHz and on ASAP7 at 1.125 GHz with OpenROAD-flow-scripts and the
project's own hooks. This document derives the main sizes and margins and
describes the clocking, floorplan, power grid and scan structure.

Block structure
---------------

================================  =====================================================
Instance                          Unit
================================  =====================================================
``u_adc_input``                   ADC port registers and the valid for each chain
``u_downconverter0``, ``1``       24-bit phase accumulator, rotation table, complex multiplier
``u_filter0``, ``1``              32-tap channel filter, decimation by 4
``u_history0``, ``1``             ``HISTORY_DEPTH`` x 24-bit circular buffer with two readers
``u_ble``                         BLE discriminator, sync correlator, preamble detector, header check
``u_zigbee``                      802.15.4 quantizer, delay line, correlator, accumulators, despreader
``u_arbiter``                     commit, check outcome, loser stop, held hit, replay
``u_output_stream``               output words, ``out_*`` and ``agc_ctrl`` port registers
``u_regfile``, ``u_cfg_port``     register file and the ``cfg_clk`` port with its crossing
``clock_entry[k].u_gate``         unit clock gates and their enable registers
================================  =====================================================

Clocks and resets
-----------------

``clk`` clocks every unit through one unit gate at the clock entry. The gate
enable is a register at the clock entry that samples the unit's own
``busy_next``, the next state of its producer's output valid, and the local
reset. Each unit's clock therefore runs only in the cycles in which one of
its valids or its state machine needs an edge. Below the unit gate, each
register group has its own gate, and storage written one entry at a time
(filter buffer entries, history slots, 802.15.4 accumulators) has one gate
per entry. The register file is woken by a register access, and both
downconverters too, because an ``NCOc_HI`` write reaches them a cycle
later.

``cfg_clk`` clocks the front half of the register port only. A request
crosses to the core as a level through a two-flop synchronizer, and the
acknowledge returns the same way. The address, write data and read data are
held words that the far side samples only after the level has crossed.

Each domain has a reset synchronizer with asynchronous assertion and release
after two edges, bypassed in test mode. Every other flop has a synchronous
reset or none, because ASAP7's scan flops have no asynchronous reset. The
synchronous reset needs clock edges, so each unit ORs its registered local
reset into every gate enable. Two edges release the synchronizer, one
registers the reset at the clock entry, one opens the unit gate, and one
more applies the unit's local copy below its group gates. A reset of 8
cycles of each clock is therefore enough, with 3 cycles to spare.

Timing budget
-------------

================================  ============  ============
Item (ns)                         IHP slow      ASAP7 SS
================================  ============  ============
period                            5.556         0.8889
setup uncertainty (3%)            0.167         0.027
late derate (5% of the path)      0.22          0.032
scan multiplexer                  0.18          0.018
flop clock to Q and setup         0.70          0.10
skew allowance                    0.30          0.050
left for logic                    about 4.0     about 0.66
================================  ============  ============

An XOR2 costs 0.34 ns on IHP and 61 ps on ASAP7 RVT, so a stage holds about
10 XOR-class levels, or 5 adder levels on IHP, which has no full-adder cell.
The deep paths are registered in the RTL: the rotation table output ahead of
the partial products, the multipliers as partial products and then the final
add, the correlator and popcount trees in three stages (the 802.15.4 tree in
six), the filter's tap multiplexer and coefficient ahead of its multiplier,
and the history's read multiplexer.

Port budgets count from the mean clock arrival at the registers. The
``agc_ctrl`` lines keep 45% of the period inside the block after their 55%
output delay (2.5 ns on IHP, 400 ps on ASAP7), so their port registers sit
in the south band next to their pins. The hit flop, the arbiter state flop
and the port register give 2 cycles from hit to pin, inside the bound of 4.

Floorplan
---------

Both outlines are 1.6:1 with the long side south and are sized by the flow
from the synthesized cell area, counted with every flop as its scan twin.
The 58% target holds for the final layout, so the outline also counts the
area that the clock tree, hold buffers and repair add after placement: 7%
on IHP and 16% on ASAP7. The runs measured 7.5% and 15% with each kit's
tree, and one point less keeps each die under the specification's limit on
its area. The placed design then fills about 54% (IHP) or 51% (ASAP7) and
the routed one about 58%. The derived outline for each kit and the
utilization at each stage are in ``runs/``.

=====================  ==================  ===========================  ==================
Band                   West                Centre                       East
=====================  ==================  ===========================  ==================
north (30%)            history, chain 0                                 history, chain 1
middle                 chain 0 filter,     802.15.4 correlator and
                       BLE branch          accumulators                 chain 1 filter
south (pins)           register port and   ADC registers, both          arbiter, output
                       register file       downconverters, clock entry  stream, test pins
=====================  ==================  ===========================  ==================

Samples enter at the west centre, go north through the filters into the
histories and come back south through the branches to the arbiter and the
output registers. Every pin is on the south edge, on a vertical layer, in the
order of :doc:`interface`, placed by a script that reads that order from the
port table. A partial placement blockage one pin-access depth deep runs
along the south edge, so the multipliers and output registers do not crowd
the pins. The flow places the units by connectivity, and
``runs/units.py`` shows where each unit landed against its band (see Unit
placement below).

Unit placement
--------------

The pictures show the final layouts of IHP run 9 (top) and ASAP7 run 5,
with the cells of each unit in its own colour. The clock tree and the
buffers that the flow added (repair, hold, port and scan buffers) are grey,
and fill, tap and antenna cells are left out. Each band of the table
above is dashed in the colours of the units planned for it. The table does not size the south band or the
columns, so the south band is taken as deep as the north one (30% of the
height) and the columns as thirds of the width. Synthesis leaves most gates
without a name, so a gate counts with the unit of the nearest named
registers that it feeds.

.. image:: ../runs/ihp/units.png

.. image:: ../runs/asap7/units.png

``runs/units.py`` draws each picture from the kit's ``6_final.odb`` and
prints the figures below: the share of the unit's cell area that lies in
its band, and the unit's centre as fractions of the core (x from the west
edge, y from the south edge).

==========================  =============  ==========  ===========  ==========  ===========
Unit                        Band           IHP, in     IHP centre   ASAP7, in   ASAP7
                                           band                     band        centre
==========================  =============  ==========  ===========  ==========  ===========
history 0                   north west     0%          0.78, 0.51   0%          0.77, 0.45
history 1                   north east     0%          0.82, 0.20   0%          0.83, 0.20
filter 0                    middle west    25%         0.19, 0.73   0%          0.67, 0.64
BLE branch                  middle west    0%          0.36, 0.07   11%         0.32, 0.17
802.15.4 branch             middle centre  8%          0.43, 0.72   9%          0.23, 0.67
filter 1                    middle east    6%          0.50, 0.47   0%          0.69, 0.80
register port and file      south west     85%         0.27, 0.12   100%        0.23, 0.21
ADC input and clock entry   south centre   78%         0.42, 0.14   77%         0.46, 0.16
downconverter 0             south centre   0%          0.11, 0.30   56%         0.35, 0.11
downconverter 1             south centre   10%         0.28, 0.29   0%          0.45, 0.42
arbiter                     south east     0%          0.45, 0.22   0%          0.45, 0.28
output stream               south east     5%          0.58, 0.16   10%         0.53, 0.20
==========================  =============  ==========  ===========  ==========  ===========

The units that serve the pins stay by them. The register port and file
fills most of its band on both kits, next to the ``cfg_*`` pins. The ADC
input registers and the clock entry sit by the ``adc_*`` pins and ``clk``
(78% and 77% in band), and the output stream sits at the south edge by the
west end of the ``out_*`` pins, west of its band. The nine unit gates of
the clock entry end spread over the core (on IHP the gate of
``clock_entry[2]`` at x 0.26, y 0.71 of the die), which the group's share
counts.

The other units lie mostly outside their bands on both kits, downconverter
0 on ASAP7 (56%) aside, because the placer arranges the units by their
nets. On both kits the 802.15.4 branch takes the middle west and part of
the north band, history 0 the middle east, and history 1 the south east.
The BLE branch, the downconverters, the arbiter and the output stream share
the south band's west and centre. Filter 0 lies in the north west on IHP
and across the middle band's north on ASAP7, filter 1 in the middle centre
on IHP and in the north east on ASAP7. The placer packs cells to its target
density, so the free area gathers along the north edge, most of it in the
north-east corner. No region guides were added, because both layouts sign
off as they are. What the arrangement costs, as far as the runs show it:

- Timing. Setup is met with +0.040 ns (IHP) and +79.6 ps (ASAP7) at
  sign-off, and this includes the gating checks on the unit gates' enables.
  The worst IHP path stays inside the 802.15.4 branch (``read_phase[0]``
  through six fanout buffers to ``accumulator.stored[6]``), so it does not
  depend on where the unit lies. The worst ASAP7 path stays inside one unit
  as well, the output stream, from ``standing_waiting`` to the enable of its
  ``current_position_gate``, a clock-gating check.
- Congestion. Global route has no overflow, with Metal2 at 54.0% and
  Metal3 at 54.3% on IHP and M2 at 57.1% on ASAP7. In the congestion
  pictures 33 of 37,884 tiles are over 90% on IHP and 208 of 46,341 on
  ASAP7.
- Wire length. Global route lays 3.82 m of wire on IHP and 0.298 m on
  ASAP7. No layout with region guides was built, so what the bands would
  have saved or cost in wire is not known.

The band table therefore describes the plan, not the layouts.

Power grid and layers
---------------------

=====  =================  ============================================  ============
Kit    Signal layers      Grid                                          Supply pins
=====  =================  ============================================  ============
IHP    Metal1 to Metal5   Metal1 followpins, Metal5 horizontal and      TopMetal1
                          TopMetal1 vertical straps
ASAP7  M1 to M7           M1 and M2 followpins, M8 horizontal and M9    M9
                          vertical straps, via stacks with cut pitches
                          that the deck accepts
=====  =================  ============================================  ============

TopMetal2 on IHP is left to the chip. The static IR-drop limit of 2% of each
rail applies to this block alone. At chip level the block's share must be
taken out of the chip's own budget, since the drops of the levels add.

Scan
----

Full scan with 8 chains balanced to within one flop. Every plain flop is
swapped for its scan twin in the floorplan hook (on IHP before the power
grid), and the chains are stitched by location after global placement. The
``cfg_clk`` flops form one segment at the head of chain 0, right after its
``scan_in``, followed by a lockup latch that ``cfg_clk`` opens while low,
into the ``clk`` flops. The reset synchronizers' flops are left out,
no chain ends on a synchronizer's first stage, and every chain ends on a
``clk`` flop. ``scan_en`` drives every scan enable and every clock gate's
test enable. ASAP7's scan flop has only QN, so its chains invert.

Flat timing across a hierarchy does not apply, because the block is one flat
level.

Clock tree and closure
----------------------

Both trees are built by the flow's tree builder, on IHP of ``sg13g2_buf_8``
with leaf clusters of 8 and trunk buffers every 100 um, because Liberty's
fanout limit of 8 binds clock pins too, and on ASAP7 of ``BUFx12`` with
clock wires estimated on M5. The few H-tree roots that still drive 16 gates
are split by a twin buffer before repair.

The tree builder balances every gated branch against the free one with
chains of its clock buffer, and these chains run whatever the gates do: on
the first IHP layouts of the final RTL, 318 ``sg13g2_buf_16`` in them drew
3.69 of the 6.22 mW of idle power. Each chain of two or more is rebuilt of
``sg13g2_buf_2`` (ASAP7: ``BUFx2``) but its last buffer, and is shortened
or lengthened until its own delay is within half a small buffer of the
builder's.

In shift mode the tester drives ``clk`` and ``cfg_clk`` from one source,
and the small ``cfg_clk`` tree would clock its registers about 2 ns (IHP)
or 300 ps (ASAP7) ahead of the core's. A chain of buffers at the
``cfg_clk`` root therefore brings its mean arrival to within half a buffer
of ``clk``'s, and the flow keeps the hold checks between the two clocks,
which only the functional mode waives.

Port registers are held to within half of sign-off's port skew limit of the
mean clock arrival of all registers of their clock. They are the registers
that a port reaches through at most 4 cells, the test ports and resets left
out. A group of late port registers right behind a clock gate (the ADC
input registers behind the sample gate, the output registers behind the
output gate, both about 0.45 ns late on IHP) moves as a whole: the gate's
clock pin moves to the net above it, through buffers only and within the
fanout limit, whose arrival best takes out the group's lateness. Where port
registers sit late below a delay chain, buffers come out of the chain's
start until their spread is centred on the mean. Each register still late
then moves once to the buffer-driven net above it whose arrival lies
nearest the mean, and early ones get a buffer at their clock pin.

The constraints are then read again, so that the port budgets count from
the mean clock arrival on the built tree, and setup and hold are repaired at
the slow and fast corners with a hold margin (IHP 0.08 ns, ASAP7 12 ps).
Slew and capacitance are repaired with a 20% margin after the tree and after
global route, and setup with a margin after the tree (IHP 0.2 ns, ASAP7
10 ps), because sign-off reads the slow corner with about 12% more wire
capacitance than the flow's estimate. There is no repair on the routed
database: a second router session refused the port nets' diagonal pin
access (``runs/ihp_second_pass.rst``).
