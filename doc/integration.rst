Integration notes
=================

Landfall-MPL is delivered as one hard macro for each kit. It has no inout
pins and no analog pins, and every pin is on its south edge so that the
converter interface and the link-layer controller can abut it there.

Views
-----

``make views`` writes the hand-off views of both kits to ``build/views/KIT``
from the final database. Each Liberty file was written in an openroad
session with that corner alone, from an SDC without the ports' driving
cells, so the clock port's driver is not counted into the arcs.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``landfall_mpl.gds``       layout, streamed by the flow
``landfall_mpl.lef``       abstract with pins and obstructions on the used layers
``landfall_mpl_*.lib``     timing model at each corner (IHP ``slow_1p08V_125C``,
                           ``typ_1p20V_25C``, ``fast_1p32V_m40C``; ASAP7 ``SS``,
                           ``TT``, ``FF``)
``landfall_mpl.v``         final netlist with scan
``landfall_mpl.spef``      parasitics extracted by the flow
``landfall_*.sdc``         the block's constraints by mode, for reference
=========================  =====================================================

Supplies
--------

On IHP the supply pins are on TopMetal1, and TopMetal2 is left free for the
chip's grid. On ASAP7 they are on M9. The block's static drop is held to 2%
of each rail from its own pins. The chip's drop down to those pins comes on
top, so the chip's budget for the block's supply must leave room for the
block's share.

Clocks and resets
-----------------

``clk`` must run at 180 MHz (IHP) or 1.125 GHz (ASAP7) and ``cfg_clk`` at
50 MHz, with no phase relation in functional mode. In scan shift both clock
pins are driven from one tester source, at 25 MHz (IHP) or 100 MHz (ASAP7).
``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and must be held
for 8 cycles of their own clock. At power-up both must be applied with both
clocks running, because the core side of the register port has no reset of
its own and settles only once ``cfg_rst_n`` has cleared the request. After
that either can be reset alone, and the register port and the core recover
as :doc:`interface` describes.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers, so
the chip sees them against its own clock arrival at the macro pin plus the
block's insertion delay, which the Liberty views carry.

=====================  ================  ======================================
Ports                  Clock             Budget inside the block
=====================  ================  ======================================
``cfg_*``              ``cfg_clk``       50% of 20 ns, in and out
``adc_*``              ``clk``           60% of the period after a 40% input delay
``out_*``              ``clk``           60% of the period before a 40% output delay
``agc_ctrl``           ``clk``           45% of the period before a 55% output
                                         delay, driving 30 fF (IHP) or 10 fF (ASAP7)
``scan_*``             ``clk``           60% of the period, in and out
=====================  ================  ======================================

Inputs are specified as driven by ``sg13g2_buf_2`` or ``BUFx2_ASAP7_75t_R``
and outputs loaded with 10 fF (IHP) or 3 fF (ASAP7), except ``agc_ctrl``.
``adc_valid`` may rise at most once in 8 core cycles.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional use. For scan, set
``test_mode`` high, which bypasses both reset synchronizers, and drive
``scan_en`` high to shift. There are 8 chains from ``scan_in[k]`` to
``scan_out[k]``, balanced to within one flop. Chain 0 starts with the
``cfg_clk`` flops and a lockup latch. On ASAP7 the scan flops have only an
inverted output, so a chain inverts once for each flop, and the chain's
polarity at ``scan_out`` follows from its length. Every clock gate is held
open by ``scan_en``.

Power modes
-----------

With both listeners armed and no ``adc_valid``, only the root clock, the
unit clock gates and their enable registers, the arbiter state, the
output-stream control and the synchronizers toggle. Disabling a listener in
``CTRL`` stops its chain's clocks. The measured ratios are in the README.
