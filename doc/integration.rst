Landfall-MPL integration notes
==============================

Landfall-MPL listens for BLE 1M and IEEE 802.15.4 frames at the same time,
on one 10-bit I/Q ADC stream at 16 MS/s. Two independently tuned chains
downconvert and filter the stream to 4 MS/s. Chain 0 feeds the BLE detector
and chain 1 the 802.15.4 detector. The first detector that finds a frame
commits the front end, the committed chain's samples leave on the output
stream, and the commit and hold lines tell the AGC what the detectors are
doing. A controller configures the block through a four-phase register port
on its own clock.

Each release delivers the block as one flat, logic-only hard macro on each
kit, hardened from the same RTL. It holds no SRAM, has no analog or inout
signal pin, and has one supply pair. Every signal pin is on the south edge, so
that the converter interface and the link-layer controller can abut it
there. What the ports and registers do is specified in :doc:`interface` and
:doc:`spec`, and the floorplan, clocking and budgets are derived in
:doc:`implementation`.

Release 1.2
-----------

Release 1.2 is a new layout of each kit from the release 1.2 RTL, which
holds the DR-16 fix of release 1.1 and mends DR-17 to DR-19
(:doc:`design_review`). Its port behaviour differs from release 1.1's in
three places, all given in :doc:`interface`: the last word of a passed
frame leaves 10 cycles after the commit falls without waiting for a
successor, a held hit's skip counts the loser's samples up to the winner's
check sample only, and the register port takes a request one ``cfg_clk``
edge later after a reset and clears ``cfg_ack`` at the second edge of a
reset. The outline of each kit is a little smaller than release 1.0's and
the pins keep their order, but their positions move, so the tables below
are those of the release 1.2 views.

=============================  ==========================  ==========================
Item                           IHP SG13G2                  ASAP7
=============================  ==========================  ==========================
Layout                         IHP run 9                   ASAP7 run 5
RTL                            commit 75da7eb              commit 75da7eb
Sign-off                       SIGNOFF PASS                SIGNOFF PASS
Core clock ``clk``             180 MHz (5.5556 ns)         1.125 GHz (888.9 ps)
Register port clock            50 MHz                      50 MHz
Scan shift clock               25 MHz                      100 MHz
Setup, worst corner            +0.040 ns (slow)            +79.6 ps (SS)
Hold, worst corner             +0.086 ns (fast)            +5.1 ps (FF)
Logic cells                    47,923                      46,646
Utilization                    58.9%                       57.7%
Die area                       1,979,882 um2               15,153 um2
=============================  ==========================  ==========================

The runs are recorded in ``runs/release_1_2.rst``. Both levels end in
SIGNOFF PASS in a whole sign-off run with ``--record`` and again in a
release run (``signoff run --release``, which allows nothing open), and
``runs/signoff.csv`` holds their figures. The cell counts are sign-off's,
without buffers and ties, and the utilization is from ``checks/floorplan.py
--final``. The figures in the rest of these notes are from the release runs
of both layouts unless a row names another run.

Release 1.0
-----------

=============================  ==========================  ==========================
Item                           IHP SG13G2                  ASAP7
=============================  ==========================  ==========================
Layout                         IHP run 6                   ASAP7 run 3
RTL                            frozen at commit d602010    frozen at commit d602010
Sign-off                       SIGNOFF PASS                SIGNOFF PASS
Core clock ``clk``             180 MHz (5.5556 ns)         1.125 GHz (888.9 ps)
Register port clock            50 MHz                      50 MHz
Scan shift clock               25 MHz                      100 MHz
Setup, worst corner            +0.064 ns (slow)            +45.7 ps (SS)
Hold, worst corner             +0.032 ns (fast)            +4.1 ps (FF)
Logic cells                    47,847                      46,382
Utilization                    57.7%                       57.2%
=============================  ==========================  ==========================

The runs are recorded in ``runs/final_clock.rst``, and ``runs/signoff.csv``
holds the figures of both sign-off runs. The cell counts come from synthesis
of the frozen RTL, and the utilization from ``checks/floorplan.py --final``
on both layouts.

Release 1.1
-----------

Release 1.1 drops a listener's hold line when the listener is disabled in
``CTRL`` (DR-16, and the ``CTRL`` rows of :doc:`interface`). It is a
functional ECO on the release 1.0 layouts, so the outline, the pins, their
order and the clock tree are unchanged, and each kit's LEF equals release
1.0's but for its first line. The views of release 1.1 are in
``views/ihp-eco1`` and ``views/asap7-eco1``, written by ``make
views-KIT-eco1`` at commit ``c5fcec3``, where the ECO stage still runs.

Both ECO levels end in SIGNOFF PASS (``runs/eco_1_1.rst``). On ASAP7 setup
is +45.4 ps at SS and hold +4.3 ps at FF, with 63 cells added and 439 nets
rerouted. On IHP setup is +0.064 ns at the slow corner and hold +0.030 ns
at the fast one, with 113 cells added and 569 nets rerouted. The chip's
workaround for ``hold_ble`` below is needed with the views of release 1.0
only.

Views
-----

``make views-ihp`` and ``make views-asap7`` write the views of each kit to
``build/views/KIT`` from the final database of IHP run 9 and ASAP7 run 5,
and check them against that database (``checks/views.py``). The abstract,
the timing models and the hand-off SDC are committed under ``views/KIT``.
The layout, the netlists and the parasitics are build outputs only.

=============================  ===================  ==================================================
File                           Where                Contents
=============================  ===================  ==================================================
``landfall_mpl.lef``           ``views/KIT``        abstract with pins, supply straps and obstructions
``landfall_mpl_CORNER.lib``    ``views/KIT``        timing model of one corner, supplies as pg_pins
``landfall_mpl_func.sdc``      ``views/KIT``        hand-off constraints of the functional mode
``landfall_mpl_shift.sdc``     ``views/KIT``        hand-off constraints of scan shift
``landfall_mpl.gds``           ``build/views/KIT``  layout
``landfall_mpl.v``             ``build/views/KIT``  final netlist for simulation and timing, without
                                                    physical cells
``landfall_mpl_lvs.v``         ``build/views/KIT``  netlist with supply pins and the physical cells
                                                    (fill, taps, antenna diodes), for the chip's LVS
``landfall_mpl_CORNER.spef``   ``build/views/KIT``  parasitics of one corner
=============================  ===================  ==================================================

=====  ===================  ===================  ===============================================
Kit    Corner               Supply, temperature  Parasitics
=====  ===================  ===================  ===============================================
IHP    ``slow_1p08V_125C``  1.08 V, 125 C        nominal extraction rules, capacitance x 1.12
IHP    ``typ_1p20V_25C``    1.20 V, 25 C         nominal extraction rules
IHP    ``fast_1p32V_m40C``  1.32 V, -40 C        nominal extraction rules, capacitance x 0.88
ASAP7  ``SS``               0.63 V, 100 C        the kit's one set of rules
ASAP7  ``TT``               0.70 V, 25 C         the kit's one set of rules
ASAP7  ``FF``               0.77 V, 0 C          the kit's one set of rules
=====  ===================  ===================  ===============================================

IHP's reference extraction rules are nominal. The factors 1.12 and 0.88 are
the spread of the kit's minimum and maximum rule sets about them, and sign-off
used the same factors.

Each Liberty file was written in an OpenROAD session of its own corner, with
that corner's extracted parasitics and the functional SDC (``scan_en`` and
``test_mode`` at 0). The ports' driving cells were left out, so that the
clock port's driver is not counted into every arc. The model carries no
derate and no clock uncertainty, and the chip applies its own. The
hand-off SDC of each mode is the block's own SDC with every value resolved
on the final layout. It is meant for the netlist with its SPEF, as described
under Port budgets.

Outline and pins
----------------

Coordinates are in um from the macro's south-west corner. The x of a pin is
the centre of its shape, and every bus has bit 0 at its west end. The tables
below come from the abstracts of IHP run 9 and ASAP7 run 5.

IHP SG13G2:

.. Generated by python3 doc/pin_tables.py ihp outline pins. Edit the views, not these tables.

=================  ==============================================================
Item               Value
=================  ==============================================================
Macro              ``landfall_mpl``, class BLOCK, origin at the south-west corner
Size               1775.52 x 1115.1 um (1.592:1)
Area               1,979,882.4 um2
Signal pins        123 on the south edge, Metal4, 0.2 um wide and 0.96 um deep
Supply pins        VDD, VSS on TopMetal1
Obstructed layers  Metal1 to Metal5, TopMetal1
Obstruction        x 7.68 to 1767.84 um, y 0 to 1115.1 um
=================  ==============================================================

===================  ===  ======  =====  ========  ==========  ==============
Pin                  Dir  Layer   Width  x, bit 0  x, top bit  Pitch
===================  ===  ======  =====  ========  ==========  ==============
``cfg_clk``          in   Metal4  0.2    53.28
``cfg_rst_n``        in   Metal4  0.2    64.32
``cfg_req``          in   Metal4  0.2    74.88
``cfg_ack``          out  Metal4  0.2    85.92
``cfg_we``           in   Metal4  0.2    96.96
``cfg_addr[7:0]``    in   Metal4  0.2    107.52    183.84      10.56 to 11.04
``cfg_wdata[15:0]``  in   Metal4  0.2    194.88    358.56      10.56 to 11.04
``cfg_rdata[15:0]``  out  Metal4  0.2    369.12    532.8       10.56 to 11.04
``adc_i[9:0]``       in   Metal4  0.2    639.36    734.88      10.56 to 11.04
``adc_q[9:0]``       in   Metal4  0.2    745.92    841.44      10.56 to 11.04
``adc_valid``        in   Metal4  0.2    852.48
``clk``              in   Metal4  0.2    888
``rst_n``            in   Metal4  0.2    905.28
``out_data[31:0]``   out  Metal4  0.2    976.32    1389.12     12.96 to 13.44
``out_valid``        out  Metal4  0.2    1402.56
``agc_ctrl[3:0]``    out  Metal4  0.2    1438.08   1491.36     17.76
``test_mode``        in   Metal4  0.2    1544.64
``scan_en``          in   Metal4  0.2    1556.16
``scan_in[7:0]``     in   Metal4  0.2    1567.68   1648.32     11.52
``scan_out[7:0]``    out  Metal4  0.2    1659.36   1740        11.52
===================  ===  ======  =====  ========  ==========  ==============

.. End of generated table

ASAP7:

.. Generated by python3 doc/pin_tables.py asap7 outline pins. Edit the views, not these tables.

=================  ==============================================================
Item               Value
=================  ==============================================================
Macro              ``landfall_mpl``, class BLOCK, origin at the south-west corner
Size               155.034 x 97.74 um (1.586:1)
Area               15,153.0 um2
Signal pins        123 on the south edge, M5, 0.024 um wide and 0.096 um deep
Supply pins        VDD, VSS on M9
Obstructed layers  LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M9
Obstruction        x 1.08 to 154.38 um, y 0 to 97.74 um
=================  ==============================================================

===================  ===  =====  =====  ========  ==========  ==============
Pin                  Dir  Layer  Width  x, bit 0  x, top bit  Pitch
===================  ===  =====  =====  ========  ==========  ==============
``cfg_clk``          in   M5     0.024  4.668
``cfg_rst_n``        in   M5     0.024  5.58
``cfg_req``          in   M5     0.024  6.54
``cfg_ack``          out  M5     0.024  7.5
``cfg_we``           in   M5     0.024  8.46
``cfg_addr[7:0]``    in   M5     0.024  9.42      16.044      0.912 to 0.96
``cfg_wdata[15:0]``  in   M5     0.024  17.004    31.308      0.912 to 0.96
``cfg_rdata[15:0]``  out  M5     0.024  32.22     46.524      0.912 to 0.96
``adc_i[9:0]``       in   M5     0.024  55.836    64.188      0.912 to 0.96
``adc_q[9:0]``       in   M5     0.024  65.1      73.5        0.912 to 0.96
``adc_valid``        in   M5     0.024  74.412
``clk``              in   M5     0.024  77.532
``rst_n``            in   M5     0.024  79.068
``out_data[31:0]``   out  M5     0.024  85.26     121.308     1.152 to 1.2
``out_valid``        out  M5     0.024  122.46
``agc_ctrl[3:0]``    out  M5     0.024  125.58    130.236     1.536 to 1.584
``test_mode``        in   M5     0.024  134.892
``scan_en``          in   M5     0.024  135.9
``scan_in[7:0]``     in   M5     0.024  136.908   143.916     0.96 to 1.008
``scan_out[7:0]``    out  M5     0.024  144.924   151.932     0.96 to 1.008
===================  ===  =====  =====  ========  ==========  ==============

.. End of generated table

The pins sit on a vertical layer at the south edge, so the chip's wires
reach them from the south. The abstract obstructs every layer that the block
uses, over the area given in the outline table.

=====  ==================================  ========================================
Kit    Layers the block uses               Chip routing over the block
=====  ==================================  ========================================
IHP    Metal1 to Metal5, TopMetal1         TopMetal2 only
ASAP7  M1 to M9                            none, M9 is the top of the routing stack
=====  ==================================  ========================================

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS, whose pins are the vertical
straps of the top layer of its grid (TopMetal1 on IHP, M9 on ASAP7). The
straps of the two nets alternate, so a VDD strap lies half a pitch from its
neighbouring VSS straps.

IHP SG13G2:

.. Generated by python3 doc/pin_tables.py ihp supplies. Edit the views, not these tables.

===  ======  =========  ======  =====  =====  ================  =================
Net  Use     Layer      Straps  Width  Pitch  Centres, x        y extent (straps)
===  ======  =========  ======  =====  =====  ================  =================
VDD  power   TopMetal1  17      2.2    100.8  83.28 to 1696.08  0 to 1115.1 (17)
VSS  ground  TopMetal1  18      2.2    100.8  32.88 to 1746.48  0 to 1115.1 (18)
===  ======  =========  ======  =====  =====  ================  =================

.. End of generated table

ASAP7:

.. Generated by python3 doc/pin_tables.py asap7 supplies. Edit the views, not these tables.

===  ======  =====  ======  =====  =====  ==============  =================
Net  Use     Layer  Straps  Width  Pitch  Centres, x      y extent (straps)
===  ======  =====  ======  =====  =====  ==============  =================
VDD  power   M9     15      1.6    10     8.58 to 148.58  0 to 97.74 (15)
VSS  ground  M9     16      1.6    10     3.58 to 153.58  0 to 97.74 (16)
===  ======  =====  ======  =====  =====  ==============  =================

.. End of generated table

On IHP, some VDD straps stop short of the north and south edges (see the y
extent), so the chip must join them from TopMetal2 above the block, not by
abutment. On ASAP7 every strap reaches both edges, and since nothing may be
routed over the block, the chip joins each strap there on M9.

Sign-off measured the static drop at the typical corner with ideal sources
at both ends of each top strap, at the north and south edges, which is the
longest path from the chip to a cell (the ``[power]`` sources of
``signoff/landfall_ihp.toml`` and ``signoff/landfall_asap7.toml``). The
limit of 2% applies from the chip's supply to the cells, so the drops of
the chip and the block add, and the chip's own drop to the block's straps
must stay within the share that the block leaves.

=====================  ====  ==========================  =====  ================
Run                    Rail  Block's drop                Limit  Left to the chip
=====================  ====  ==========================  =====  ================
IHP run 9, release     VDD   0.329% (3.95 mV of 1.20 V)  2%     1.67% (20.0 mV)
IHP run 9, release     VSS   0.325% (3.90 mV)            2%     1.68% (20.1 mV)
ASAP7 run 5, release   VDD   1.06% (7.44 mV of 0.70 V)   2%     0.94% (6.6 mV)
ASAP7 run 5, release   VSS   1.03% (7.20 mV)             2%     0.97% (6.8 mV)
=====================  ====  ==========================  =====  ================

The figures are from the release 1.2 release runs of both layouts
(``runs/release_1_2.rst``).

These drops hold when the chip feeds every strap at least at both of its
ends, as the sign-off sources do. On IHP that means chip straps on TopMetal2
that cross the block near its north and south edges, with vias onto every
TopMetal1 strap. More crossings along the straps only lower the block's
share.

Clocks and insertion delay
--------------------------

=============  ================================  ==================================
Clock          Functional mode                   Scan shift
=============  ================================  ==================================
``clk``        180 MHz (IHP), 1.125 GHz (ASAP7)  25 MHz (IHP), 100 MHz (ASAP7)
``cfg_clk``    50 MHz, asynchronous to ``clk``   same source, period and phase as
                                                 ``clk``
=============  ================================  ==================================

The block was signed off with a setup uncertainty of 3% of each clock's
period, a hold uncertainty of 50 ps (IHP) or 8 ps (ASAP7) and a derate of
5% on every cell and net. The register port crosses between the clocks
through two-flop synchronizers, so in functional mode the chip needs no
phase relation between them.

The timing models give the insertion delay from each clock pin to the
block's registers as a minimum and a maximum clock tree path, and the
difference between them is the spread of the block's own tree. The small
``cfg_clk`` tree is lengthened by a buffer chain at its root to the mean
arrival of ``clk``, because the tester drives both pins from one source in
shift mode.

IHP SG13G2:

.. Generated by python3 doc/pin_tables.py ihp insertion. Edit the views, not these tables.

===========  ===============  =============  =============  =============  =============
Clock        Corner           Min rise (ns)  Min fall (ns)  Max rise (ns)  Max fall (ns)
===========  ===============  =============  =============  =============  =============
``clk``      slow_1p08V_125C  2.424          2.434          3.370          3.401
``cfg_clk``  slow_1p08V_125C  3.242          3.303          3.362          3.450
``clk``      typ_1p20V_25C    1.521          1.543          2.093          2.142
``cfg_clk``  typ_1p20V_25C    2.011          2.081          2.081          2.171
``clk``      fast_1p32V_m40C  1.023          1.026          1.400          1.422
``cfg_clk``  fast_1p32V_m40C  1.351          1.376          1.397          1.437
===========  ===============  =============  =============  =============  =============

.. End of generated table

ASAP7:

.. Generated by python3 doc/pin_tables.py asap7 insertion. Edit the views, not these tables.

===========  ======  =============  =============  =============  =============
Clock        Corner  Min rise (ps)  Min fall (ps)  Max rise (ps)  Max fall (ps)
===========  ======  =============  =============  =============  =============
``clk``      SS      311.9          336.5          457.9          502.5
``cfg_clk``  SS      362.9          413.3          391.9          435.0
``clk``      TT      227.2          236.7          331.5          349.3
``cfg_clk``  TT      254.3          274.8          273.3          290.4
``clk``      FF      179.6          182.3          258.7          265.4
``cfg_clk``  FF      192.2          199.8          205.7          212.1
===========  ======  =============  =============  =============  =============

.. End of generated table

The port budgets below count from the mean clock arrival at the block's
registers. They give the chip its full share when the chip's own port
registers are clocked in step with the block's, which means that the chip's
tree reaches the macro's clock pins about one mean insertion delay earlier
than its own registers. The mean arrivals below are those of the release
1.0 sign-off runs, over every register of each clock. The hand-off SDC
names a register at the mean arrival in every ``-reference_pin``, and its
arrival can be reported from the netlist with the SPEF of the corner.

=====  ===========  ===========  ===========  ===========
Kit    Clock        Slow         Typical      Fast
=====  ===========  ===========  ===========  ===========
IHP    ``clk``      2.674 ns     1.663 ns     1.098 ns
IHP    ``cfg_clk``  2.733 ns     1.701 ns     1.142 ns
ASAP7  ``clk``      394.2 ps     283.8 ps     222.4 ps
ASAP7  ``cfg_clk``  397.1 ps     275.6 ps     206.4 ps
=====  ===========  ===========  ===========  ===========

Port budgets
------------

The block's budgets are in ``constraints/KIT/landfall_ports.sdc`` and
``constraints/KIT/landfall_scan.sdc``. They apply in both modes, as a share
of the port's clock period in that mode, and count from the mean clock
arrival at the block's registers of that clock. The chip's part of a path
is the input or output delay, given in parentheses for the functional mode.
Every minimum delay is 0, so the block meets hold even when the chip's path
has no delay at all.

======================================  ===========  ==========================  ===============================
Ports                                   Clock        Chip's share (max delay)    Driver or load at sign-off
======================================  ===========  ==========================  ===============================
``cfg_req``, ``cfg_we``, ``cfg_addr``,  ``cfg_clk``  input, 50% (10 ns)          ``sg13g2_buf_2``,
``cfg_wdata``                                                                    ``BUFx2_ASAP7_75t_R``
``cfg_ack``, ``cfg_rdata``              ``cfg_clk``  output, 50% (10 ns)         10 fF (IHP), 3 fF (ASAP7)
``adc_i``, ``adc_q``, ``adc_valid``     ``clk``      input, 40% (2.222 ns,       as the register port inputs
                                                     355.6 ps)
``out_data``, ``out_valid``             ``clk``      output, 40% (2.222 ns,      10 fF (IHP), 3 fF (ASAP7)
                                                     355.6 ps)
``agc_ctrl``                            ``clk``      output, 55% (3.056 ns,      30 fF (IHP), 10 fF (ASAP7)
                                                     488.9 ps)
``test_mode``, ``scan_en``,             ``clk``      input, 40%                  as the register port inputs
``scan_in[7:1]``
``scan_in[0]``                          ``cfg_clk``  input, 40%                  as the register port inputs
``scan_out``                            ``clk``      output, 40%                 10 fF (IHP), 3 fF (ASAP7)
``rst_n``, ``cfg_rst_n``                none         one core period from the    as the register port inputs
                                                     pin, no hold check
======================================  ===========  ==========================  ===============================

The AGC lines keep 45% of the period inside the block because the AGC sits
across the radio. ``adc_valid`` may rise at most once in 8 core cycles. The
head of chain 0 is a ``cfg_clk`` flop, so ``scan_in[0]`` is timed against
``cfg_clk``. In the chip's timing its own drivers and loads take the place
of these. Both ways below take the chip's loads, but only the netlist takes
the slew of its drivers (see Known limitations).

Two ways of timing the macro at the chip are supported.

**With the timing models.** The chip reads ``landfall_mpl_CORNER.lib`` for
each corner. Every clocked input has a setup and a hold arc and every output
a clock-to-output arc, all from the macro's ``clk`` or ``cfg_clk`` pin, with
the block's insertion delay in them. The chip's STA then times each port
from its own clock arrival at the macro pin and applies its own uncertainty
and derate, because the model has none. A negative setup value means that
data may arrive after the edge at the pin, and the hold value is how long
after that edge it must stay. For example, on IHP at the slow corner an ADC
bit must settle no later than 0.721 ns after the ``clk`` edge at the macro
pin that captures it and stay until 1.597 ns after that edge. A chip
register clocked by the edge at the macro pin itself would need up to
1.6 ns of added delay on every ADC bit to meet hold, while one clocked in
step with the block's registers needs none.

The figures below are the worst over each group's bits and over rise and
fall. A clock-to-output figure is the range over the group's bits and edges
at the load of the table above, for the chip's hold and setup checks.
``scan_en`` and ``test_mode`` have no arcs, because the models are written
with both at 0. The reset pins have a setup arc on the rising edge only and
no hold arc, as the block's constraints time them. The ``agc_ctrl`` figures
need a hold margin (see Known limitations).

IHP SG13G2:

.. Generated by python3 doc/pin_tables.py ihp arcs. Edit the views, not these tables.

=====================  ===========  ======================  ====================  ==================  ====================
Ports                  Clock        Figure                  slow_1p08V_125C (ns)  typ_1p20V_25C (ns)  fast_1p32V_m40C (ns)
=====================  ===========  ======================  ====================  ==================  ====================
register port inputs   ``cfg_clk``  setup                   -1.301                -0.834              -0.593
register port inputs   ``cfg_clk``  hold                    2.390                 1.487               1.000
register port outputs  ``cfg_clk``  clock to output, 10 fF  3.858 to 4.109        2.395 to 2.538      1.606 to 1.687
ADC inputs             ``clk``      setup                   -1.089                -0.705              -0.505
ADC inputs             ``clk``      hold                    1.930                 1.214               0.842
output stream          ``clk``      clock to output, 10 fF  3.408 to 3.759        2.136 to 2.332      1.448 to 1.569
AGC                    ``clk``      clock to output, 30 fF  3.601 to 3.660        2.249 to 2.289      1.533 to 1.554
``cfg_rst_n``          ``cfg_clk``  setup                   -2.680                -1.676              -1.143
``rst_n``              ``clk``      setup                   -2.548                -1.590              -1.088
``scan_in[0]``         ``cfg_clk``  setup                   -1.135                -0.754              -0.542
``scan_in[0]``         ``cfg_clk``  hold                    1.409                 0.922               0.653
``scan_in[7:1]``       ``clk``      setup                   -0.777                -0.540              -0.412
``scan_in[7:1]``       ``clk``      hold                    1.807                 1.144               0.800
``scan_out[7:0]``      ``clk``      clock to output, 10 fF  3.391 to 4.562        2.111 to 2.801      1.404 to 1.818
=====================  ===========  ======================  ====================  ==================  ====================

.. End of generated table

ASAP7:

.. Generated by python3 doc/pin_tables.py asap7 arcs. Edit the views, not these tables.

=====================  ===========  ======================  ==============  ==============  ==============
Ports                  Clock        Figure                  SS (ps)         TT (ps)         FF (ps)
=====================  ===========  ======================  ==============  ==============  ==============
register port inputs   ``cfg_clk``  setup                   -91.9           -70.1           -57.6
register port inputs   ``cfg_clk``  hold                    285.8           200.1           155.4
register port outputs  ``cfg_clk``  clock to output, 3 fF   496.5 to 507.7  345.4 to 351.3  258.1 to 262.8
ADC inputs             ``clk``      setup                   -121.2          -99.4           -86.0
ADC inputs             ``clk``      hold                    250.7           192.0           160.1
output stream          ``clk``      clock to output, 3 fF   520.7 to 556.7  371.3 to 395.0  284.5 to 303.4
AGC                    ``clk``      clock to output, 10 fF  592.0 to 613.7  422.8 to 434.9  324.0 to 330.9
``cfg_rst_n``          ``cfg_clk``  setup                   -346.7          -239.9          -180.8
``rst_n``              ``clk``      setup                   -389.5          -283.4          -224.3
``scan_in[0]``         ``cfg_clk``  setup                   -249.2          -171.4          -125.3
``scan_in[0]``         ``cfg_clk``  hold                    292.9           204.0           152.1
``scan_in[7:1]``       ``clk``      setup                   -157.9          -129.2          -109.5
``scan_in[7:1]``       ``clk``      hold                    237.6           183.2           150.1
``scan_out[7:0]``      ``clk``      clock to output, 3 fF   495.7 to 612.6  356.9 to 439.4  278.9 to 339.0
=====================  ===========  ======================  ==============  ==============  ==============

.. End of generated table

**With the netlist, the SPEF and the hand-off SDC.** The chip reads
``landfall_mpl.v`` with the SPEF of each corner and times through the
block's registers. The hand-off SDC of a mode times the block alone as
sign-off did. Its port delays are resolved to a ``-reference_pin``, the
clock pin of the register nearest the mean arrival at every corner, which
the chip finds in the netlist. It also carries the block's derate and
uncertainty, which the chip replaces with its own. When the block is timed
inside the chip's own SDC, these constraints of the hand-off SDC must be
carried over to the instance:

- ``set_max_delay`` of one core period, ignoring clock latency, between
  ``clk`` and ``cfg_clk`` in both directions, with the hold checks between
  the two clocks false (functional mode only, in shift they are one related
  pair),
- ``set_max_delay`` of one core period from ``rst_n`` and ``cfg_rst_n``,
  with no hold check,
- ``set_case_analysis`` of ``test_mode`` and ``scan_en`` (0 in functional
  mode, 1 in shift).

Scan
----

Every flop of the block is a scan flop except those of the two reset
synchronizers. They form 8 chains from ``scan_in[k]`` to ``scan_out[k]``,
stitched by location after placement. The lengths below are from
``checks/floorplan.py --final`` on IHP run 9 and ASAP7 run 5, and
``checks/scan_shift.py`` shifted a pattern through every chain of both
final netlists intact.

=============  =====  =========================  ===========================
Chains         Flops  Bit at ``scan_out``, IHP   Bit at ``scan_out``, ASAP7
=============  =====  =========================  ===========================
0 to 5         1,245  as shifted in              inverted
6 and 7        1,244  as shifted in              as shifted in
=============  =====  =========================  ===========================

ASAP7's scan flop has only an inverted output, so every flop of a chain
inverts, and a chain with an odd number of flops delivers the inverse of
what was shifted in. Pattern tools read this from the netlist. On IHP no
chain inverts.

A shift runs as follows:

- ``test_mode`` is held at 1. It bypasses both reset synchronizers, so
  ``rst_n`` and ``cfg_rst_n`` reach the logic straight from their pins and
  the tester controls them.
- ``scan_en`` at 1 shifts and holds every clock gate open. At 0, with
  ``test_mode`` still at 1, the next edge captures, and every gate follows
  its own enable again.
- ``clk`` and ``cfg_clk`` come from one tester source with the same period
  and phase, 40 ns on IHP and 10 ns on ASAP7.
- Chain 0 starts with the ``cfg_clk`` flops of the register port, followed
  by a lockup latch that ``cfg_clk`` opens while low, and then ``clk``
  flops. Every chain ends on a ``clk`` flop.
- 1,241 shift cycles load or unload every chain.

``test_mode`` and ``scan_en`` change only between shift and capture. The
block's flow bounds their paths by one shift period, and sign-off holds
them constant in each mode, so the tester must let them settle for one
shift period before the next active edge.

Reset
-----

Each clock domain has its own reset, active low: ``rst_n`` for the core and
``cfg_rst_n`` for the register port. Assertion is asynchronous, and the
register port's logic sees it at the next rising edge of its clock
(``cfg_clk`` on one side of the port, ``clk`` on the other). The release
passes a two-flop synchronizer of the domain's own clock, so the chip may
drive either reset from any clock domain.

=====  =====================================================================
Step   Action
=====  =====================================================================
1      Run ``clk`` and ``cfg_clk``, with ``test_mode`` and ``scan_en`` at 0.
2      Drive ``rst_n`` and ``cfg_rst_n`` low for at least 8 cycles of their
       own clock. Both are needed at power-up, with both clocks running,
       because the core side of the register port has no reset of its own
       and settles only once ``cfg_rst_n`` has cleared the request level at
       a ``cfg_clk`` edge. At power-up, ``rst_n`` stays low until
       ``cfg_rst_n`` has been low at two rising edges of ``cfg_clk`` and
       ``clk`` has run 4 more cycles (:doc:`spec`, section Resets). On
       ASAP7, 8 core cycles and the synchronizer's 2 edges last 8.9 ns,
       less than one ``cfg_clk`` period, so a core reset of 8 cycles that
       starts with ``cfg_rst_n`` can end too early.
3      Release both, in either order, once step 2 is met. Each synchronizer
       releases two edges of its clock after its pin rises.
4      Program the registers. The port takes a request from the second
       rising edge of ``cfg_clk`` after its synchronizer releases, which is
       the fourth after ``cfg_rst_n`` rises, and one raised earlier waits
       for that edge. A request made while the core is still in reset
       waits without ``cfg_ack`` and is performed once the core leaves
       reset.
=====  =====================================================================

The 8 cycles clear every level of clock gating with 3 cycles to spare
(:doc:`implementation`, section Clocks and resets). After a core reset
``CTRL`` is 0x0003, so both listeners are enabled with their increments at
0, and nothing is committed. An increment takes effect when the high half
(``NCO0_HI`` or ``NCO1_HI``) is written. ADC samples that arrive while the
core is in reset are dropped.

After power-up either domain can be reset alone while the other runs. What
the register port then does with an access in flight is given in
:doc:`interface`, section Register port.

Power
-----

``checks/power.py`` measured the standard-cell power of each routed layout
at the typical corner (``typ_1p20V_25C``, ``TT``), with extracted parasitics
and the activity of three bench runs on the final netlist. ``workload`` is
the sustained load, ``idle`` runs the clock with both listeners armed and
no ADC valid, and ``one_listener`` runs frames with BLE alone enabled
(``CTRL`` = 0x0001). ``checks/gating.py`` counted the flops behind clock
gates in the final netlists.

================================  ===================  ===================  ============
Figure                            IHP run 9            ASAP7 run 5          Limit
================================  ===================  ===================  ============
Full load (``workload``)          24.36 mW             6.994 mW
Idle                              2.568 mW (10.5%)     0.762 mW (10.9%)     15%
One listener                      13.44 mW (55.2%)     3.654 mW (52.2%)     60%
Flops behind clock gates          99.2%                99.2%                92%
Sign-off's power check, workload  24.24 mW             6.96 mW
================================  ===================  ===================  ============

The shares are of the full load. The activity comes from simulation
without cell delays, so glitch power is not counted. Disabling a listener
in ``CTRL`` stops its chain's clocks, which is where the one-listener
saving comes from.

Known limitations
-----------------

The items below were not checked by sign-off or by the project's scripts,
or are open in the design. Each comes with what the chip can do until it is
fixed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - What is open
     - What the chip can do
   * - ASAP7 DRC
     - The deck ran on 36 of the die's 160 windows. 17,432 markers in 15
       rules that stock blocks break too were not judged (ASAP7 run 5).
     - Run the deck on the whole chip layout, and judge the markers inside
       the block against those of the stock blocks.
   * - Density
     - IHP sign-off's DRC did not check density (note of the IHP run 9
       release run). The ASAP7 sign-off notes do not mention it.
     - Run the chip's metal fill and density checks over the block's area.
   * - ASAP7 LVS and antennas
     - The kit has no LVS deck. Sign-off traced the GDS metal and vias to
       the cells' pins and extracted no device. The kit has no antenna
       rules, so antennas were not checked.
     - Use ``landfall_mpl_lvs.v`` as the block's reference in the chip's
       own connectivity check.
   * - Port timing in the model
     - The model lumps each output net's wire into its driver's load and
       leaves out the wire's resistance. The ``agc_ctrl`` outputs have
       long nets inside the block, and their clock-to-output reads later in
       the model than in the flat timing at the slow corner, by 0.131 ns on
       IHP and 27.3 ps on ASAP7 (``checks/views.py`` on the release 1.2
       views). That is safe for setup but optimistic for hold.
       The views check accepts 5% of the core period and compares the slow
       corner only. The setup and hold values are single figures, without
       dependence on the slew at the pin.
     - Keep 3% of the core period (0.167 ns on IHP, 26.7 ps on ASAP7) of
       extra hold margin on the block's outputs, keep the input slew near
       that of the drivers above, or time the ports on the netlist with
       the SPEF.
   * - Pins under the obstruction
     - The abstract obstructs the whole outline on each layer the block
       uses, so the obstruction also covers the pin shapes on Metal4 (IHP)
       and M5 (ASAP7). No chip-level route to the pins was tried.
     - Route a trial of the chip's nets to the macro pins early. If the
       chip's router will not reach a pin inside an obstruction, the
       abstract must be written again with openings at the pins.
   * - ASAP7 shift timing
     - A clock gate held open by ``scan_en`` at 1 passes no rising edge in
       OpenSTA with the kit's stock Liberty, so the chip's own shift-mode
       STA of the netlist leaves the gated registers untimed.
     - Time shift mode at the ports with the timing models, or leave
       ``scan_en`` free in a flat STA, as the block's flow does, and check
       that no register is left unclocked.
   * - Capture
     - Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of
       its own in sign-off, which times the functional mode and shift.
     - Capture at the shift clock, or time capture on the netlist with the
       functional constraints and ``test_mode`` at 1.
   * - ``hold_ble`` while BLE is disabled (release 1.0)
     - If BLE is disabled while ``hold_ble`` is high, the RTL keeps it high
       until the BLE chain takes its first sample after being enabled
       again, where the model drops it at the disable. The AGC then stays
       held. The RTL is frozen.
     - Ignore ``agc_ctrl[2]`` while BLE is disabled, with an AND gate and a
       chip register bit that firmware writes together with
       ``CTRL.ble_en``. Without that gate, firmware reads ``STATUS`` after
       disabling BLE, and if bit 4 is set, enables BLE again with the ADC
       stream running, reads ``STATUS`` until bit 4 is 0 and disables BLE.
       The preamble detector needs 32 new samples (8 us) after the restart
       before it can raise the hold again. A core reset also clears the
       hold, but it enables BLE again.
   * - Mutant survivors
     - Two mutants survive the bench on both kits (survivors 2 and 92 of
       the release runs; the ASAP7 release run at ``12463ea`` also left
       survivor 31, bit 0 of a frame limit that is always even, undecided,
       which the release run at ``26aea3e`` had proved equivalent). Survivor 92 sets the arbiter's
       ``held_age_valid`` during reset. The held-hit flag, reset with it,
       masks it, and the first cycle after reset clears it, so it changes
       no output; this was judged by reading the RTL. Survivor 2 lets a BLE hit count in the
       sample interval after a restart sample reaches the branch; it was
       judged to change no output by reading the RTL and by a simulation
       with an added probe on release 1.0's RTL, not on release 1.2's, and
       not by a proof.
     - Nothing.
   * - ASAP7 hold margin
     - Hold is met by +5.1 ps at FF in shift and +6.8 ps in the
       functional mode (ASAP7 run 5, with 8 ps of hold uncertainty), after
       the flow inserted 7,459 hold buffers after the clock tree and 72 at
       global route, mostly on scan hops.
     - Time the block on the netlist at FF if the chip's hold uncertainty
       or derate for the block is larger than the block's own (8 ps, 5%).
   * - IHP clock tree spread
     - The tree spreads the register arrivals over 0.887 ns (IHP run 9).
       Port skew is met (0.152 ns) by moving the port registers' gates,
       not by a better balanced tree.
     - Nothing beyond the arcs of the model. Balance the chip's tree to the
       block's mean arrival, not to the minimum or maximum insertion.

The release runs of release 1.2 compared the committed views with a fresh
build of them and found them equal (``runs/release_1_2.rst``). After a
change of the views, ``make doc-tables`` shows whether the tables of these
notes still hold.
