Landfall-MPL interface
======================

Every pin of the macro is on the south edge. The groups below are listed
from west to east, and each bus has bit 0 at its west end.

Ports
-----

=====================  =====  ==========  =====================================================
Port                   Dir    Clock       Function
=====================  =====  ==========  =====================================================
``cfg_clk``            in                 register port clock, 50 MHz, may stop while
                                          ``cfg_req`` and ``cfg_ack`` are both low
``cfg_rst_n``          in                 register port reset, active low, asynchronous assertion
``cfg_req``            in     cfg_clk     request level (four-phase)
``cfg_ack``            out    cfg_clk     acknowledge level
``cfg_we``             in     cfg_clk     1 for a write, 0 for a read
``cfg_addr[7:0]``      in     cfg_clk     register address
``cfg_wdata[15:0]``    in     cfg_clk     write data
``cfg_rdata[15:0]``    out    cfg_clk     read data, valid while ``cfg_ack`` is high
``adc_i[9:0]``         in     clk         ADC in-phase sample
``adc_q[9:0]``         in     clk         ADC quadrature sample
``adc_valid``          in     clk         sample strobe, at most one in 8 cycles
``clk``                in                 core clock, 180 MHz (IHP) or 1.125 GHz (ASAP7)
``rst_n``              in                 core reset, active low, asynchronous assertion
``out_data[31:0]``     out    clk         ``{phase[5:0], protocol[1:0], q[11:0], i[11:0]}``
``out_valid``          out    clk         one cycle per output sample
``agc_ctrl[3:0]``      out    clk         ``{hold_zigbee, hold_ble, commit_zigbee, commit_ble}``
``test_mode``          in     clk         0 in functional mode, 1 in test
``scan_en``            in     clk         scan shift enable
``scan_in[7:0]``       in     clk         scan chain inputs
``scan_out[7:0]``      out    clk         scan chain outputs
=====================  =====  ==========  =====================================================

Every output leaves a flip-flop. ``hold_ble`` is high while the BLE
preamble detector holds (see :doc:`spec`), and ``hold_zigbee`` while the
802.15.4 branch is locked on a preamble and has not yet found its SFD.
Both are low while their chain is disabled in ``CTRL``.
``commit_ble`` and ``commit_zigbee`` are high while that chain is committed.

Latencies
---------

The table counts rising edges of ``clk`` after the edge that takes the last
``adc_valid`` of the sample named, for a branch that is not catching up.
The samples ``s0``, ``s_lock`` and ``s_hit`` and the frame length ``N``
are those of the specification. A branch that is catching up on its history
reads on its own grid of one sample every 8 cycles, so its events come
later.

.. list-table::
   :header-rows: 1
   :widths: 45 45 10

   * - Event at the port
     - Sample
     - Edges
   * - ``hold_ble`` rises
     - ``s0``, whose preamble score meets the threshold
     - 51
   * - ``hold_ble`` falls at the time-out
     - ``s0 + 128``
     - 51
   * - ``hold_ble`` falls at a hit
     - ``s_hit``
     - 51
   * - ``commit_ble`` rises at a hit
     - ``s_hit``
     - 52
   * - ``commit_ble`` falls at a failed check
     - the check sample, ``s_hit + 63``
     - 52
   * - ``hold_zigbee`` rises at a lock
     - ``s_lock``
     - 54
   * - ``hold_zigbee`` falls at an SFD or a dropped lock
     - the boundary sample that decides it
     - 62
   * - ``commit_zigbee`` rises at an SFD
     - ``s_hit``
     - 63
   * - ``commit_zigbee`` falls at a failed check
     - the check sample, ``s_hit + 128``
     - 63
   * - ``commit_ble`` or ``commit_zigbee`` falls at a frame's end
     - the frame's last sample, ``s_hit + N - 1``
     - 46
   * - ``commit_zigbee`` falls at the end of a frame of length 0
     - the check sample, ``s_hit + 128``
     - 65
   * - ``out_valid`` of a frame word
     - the word's successor
     - 48
   * - ``out_valid`` of the last word of a frame that passed its check,
       other than an 802.15.4 frame of length 0
     - the word's own sample, ``s_hit + N - 1``
     - 56

The last word of a frame that passed its check leaves without waiting for a
successor, 8 cycles after the word before it and 10 after the commit's
fall.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The controller drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, and
holds them all until ``cfg_ack`` rises. The block performs the access in the
core domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while
``cfg_ack`` is high. The controller then drops ``cfg_req``, and the block
drops ``cfg_ack``. A new request may be raised once ``cfg_ack`` is low. An
access takes about 4 ``cfg_clk`` cycles and 4 core cycles each way.

The port takes a request at the first rising edge of ``cfg_clk`` at which
``cfg_req`` is high and the previous access's acknowledge has cleared. The
core performs the access at the fourth rising edge of ``clk`` after that
edge: a written register holds its new value from that ``clk`` edge, and a
read returns the value from just before it. A ``clk`` edge that comes
within a flip-flop's setup or hold window of the ``cfg_clk`` edge may or
may not count, so on silicon the access can come one ``clk`` edge later.

Either domain can be reset while the other runs. Each side of the port
reads its reset through a flop of its own clock, so the assertion, which is
asynchronous at the pin, reaches the port's logic at the next rising edge
of that side's clock. The core side starts no access after the first
rising edge of ``clk`` after ``rst_n`` falls, the edge at which the register
file also enters reset. An access that the core has started completes with
its original result whatever reset follows. An access is therefore
performed at most once, and a read returns a value that the register held.
For example, a read of ``BLE_AA_LO`` holding 0x1234 that meets a core reset
returns 0x1234 or the reset value 0xBED6, and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - Request while the core is in reset
     - No ``cfg_ack``. The access is performed once the core leaves reset,
       so a read returns the reset value.
   * - Core reset after the core has performed the access
     - ``cfg_ack`` rises once, possibly while the core is still in reset,
       and a read returns the value that the register held when it was
       read. The reset then restores the register, so such a write is
       lost. The access is not performed again.
   * - ``cfg_rst_n`` low
     - From the second rising edge of ``cfg_clk`` after ``cfg_rst_n``
       falls, the port ignores ``cfg_req`` and holds ``cfg_ack`` low. At
       the first edge the port still runs, so it can take a request there,
       which is then performed once or not at all. A fall close to an edge
       may count from that edge or from the next.
   * - ``cfg_rst_n`` falls during an access
     - The access is performed once or not at all, and its acknowledge is
       discarded, except one that arrives at the first rising edge of
       ``cfg_clk`` after the fall, which raises ``cfg_ack`` for that one
       cycle. A read after the release shows whether a write took effect.
   * - ``cfg_req`` high when the port leaves reset
     - A new access starts at the second rising edge of ``cfg_clk`` after
       the port's reset synchronizer releases, which is the fourth after
       ``cfg_rst_n`` rises. The synchronizer releases at the second edge
       and the port's registered reset clears at the third.

Registers
---------

Registers are 16 bits wide. Bits that the table does not name read 0 and
ignore writes, as do unused addresses.

=======  ================  ====  ======  =============================================
Address  Name              Type  Reset   Fields
=======  ================  ====  ======  =============================================
0x00     ``ID``            RO    0x4C46  block identifier
0x01     ``CTRL``          RW    0x0003  [0] ``ble_en``, [1] ``zb_en``, [2] ``stream_en``,
                                         [3] ``stream_sel``, [4] ``tie_zb``
0x02     ``STATUS``        RO    0x0000  [0] committed, [1] committed chain (1 for
                                         802.15.4), [2] check passed, [3] held hit,
                                         [4] ``hold_ble``, [5] ``hold_zigbee``. Bits 1
                                         and 2 are 0 while nothing is committed. Bit 3
                                         stays set after a pass until the commit ends.
0x03     ``RELEASE``       WO    0x0000  a write with [0] set ends the commit; reads 0
0x04     ``NCO0_LO``       RW    0x0000  chain 0 increment [15:0]
0x05     ``NCO0_HI``       RW    0x0000  [7:0] chain 0 increment [23:16]; a write
                                         takes the whole increment into use
0x06     ``NCO1_LO``       RW    0x0000  chain 1 increment [15:0]
0x07     ``NCO1_HI``       RW    0x0000  [7:0] chain 1 increment [23:16], as above
0x08     ``BLE_AA_LO``     RW    0xBED6  access address [15:0]
0x09     ``BLE_AA_HI``     RW    0x8E89  access address [31:16]
0x0A     ``BLE_THRESH``    RW    0x1C88  [7:0] sync threshold (of 160),
                                         [15:8] preamble threshold (of 32)
0x0B     ``BLE_CHAN``      RW    0x0025  [5:0] channel index for de-whitening
0x0C     ``BLE_MAXLEN``    RW    0x0025  [7:0] largest accepted PDU length
0x0D     ``BLE_TYPEMASK``  RW    0x007F  [15:0] accepted PDU types, one bit each
0x0E     ``ZB_LOCK``       RW    0x03E8  [13:0] preamble lock threshold
0x0F     ``ZB_LEN``        RW    0x7F05  [6:0] least and [14:8] largest PHR length
0x10     ``COMMITS``       RO    0x0000  [7:0] BLE and [15:8] 802.15.4 commits, wrapping
0x11     ``FAILS``         RO    0x0000  [7:0] BLE and [15:8] 802.15.4 failed checks
0x12     ``FRAME_SKIP``    RO    0x0000  [7:0] samples left out at the start of the
                                         last commit's stream
0x13     ``BLE_HEADER``    RO    0x0000  [15:0] de-whitened PDU header of the BLE
                                         branch's last hit, bit 0 first in air
0x14     ``ZB_PHR``        RO    0x0000  [7:0] PHR of the 802.15.4 branch's last SFD
=======  ================  ====  ======  =============================================

A held hit that commits after the winner's check has failed may have lost
its first samples from the history. Its stream then starts ``FRAME_SKIP``
samples after the hit sample, and its first word carries phase
``FRAME_SKIP mod 64``. The samples that were left out hold no more than
the header or PHR, which the link layer reads from ``BLE_HEADER`` or
``ZB_PHR``. ``FAILS`` counts only checks of committed frames, so a held
hit whose own check fails counts nowhere.

``BLE_HEADER`` takes the sliced bits one by one during the 64 samples
after a hit. Each sliced bit enters at bit 15 and shifts the others down
one place. A hit does not clear it. ``ZB_PHR`` is written when the PHR's
second symbol is decoded. Both are complete once the check is decided, and
they keep their values until the branch takes in its next header or PHR
(at least 160 samples later for BLE) or until the chain is enabled again,
which clears them. So the link layer reads them once
``STATUS`` shows the check passed, or right after a commit whose check had
already passed (a held BLE hit).

When a write meets the running design
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Outcome
   * - ``CTRL`` enable from 1 to 0
     - The chain stops taking samples from the next cycle. If it is
       committed, the commit drops with no check. As after a ``RELEASE``, a
       held hit is dropped and the loser restarts. Its hold line
       (``hold_ble`` for chain 0, ``hold_zigbee`` for chain 1) falls:
       ``agc_ctrl`` shows it low from the third rising edge of ``clk``
       after the core performs the write. If the branch is still working
       on samples taken before the write, its clock is already running
       and the hold falls one edge earlier, at the second. A branch can
       work for up to about ``8 HISTORY_DEPTH`` cycles after the last ADC
       sample, while it catches up on its history after a lost commit. With
       no ADC sample in the ``8 HISTORY_DEPTH + 128`` ``clk`` cycles before
       the write (640 at the default depth), it is always the third.
       ``STATUS`` reads the hold low once ``agc_ctrl`` shows it low.
       The hold then stays low while the chain is disabled, whatever
       samples are still in the chain, and the 802.15.4 branch drops its
       lock. A hit from a sample that was still in the chain at the
       disable is dropped, or commits and drops with the disable. Which of
       the two happens is free.
   * - ``CTRL`` enable from 0 to 1
     - The chain restarts: the phase is 0, the increment is the registers'
       value, and filter, history and branch start empty. The chain takes
       ADC valids from the eighth rising edge of ``clk`` after the edge that
       performs the write. The chain's hold line is low when the restart
       starts, since the disable dropped it, and stays low until the branch
       sees a preamble in the samples after the restart.
   * - ``NCOc_HI``
     - Takes effect at the chain's next sample, as the specification gives
       it.
   * - ``BLE_AA_LO``, ``BLE_AA_HI``, ``BLE_THRESH``, ``ZB_LOCK``
     - Used from the next sample's score. A hit that is already in the
       pipeline stands.
   * - ``BLE_CHAN``
     - Read when a hit starts de-whitening.
   * - ``BLE_MAXLEN``, ``BLE_TYPEMASK``, ``ZB_LEN``
     - Read when the check is decided.
   * - ``RELEASE``
     - Ends a commit that stands. A held hit is then dropped and the loser
       restarts. With nothing committed it does nothing.
   * - ``CTRL.stream_en``
     - The stream switches at the next sample. A commit is still made and
       signalled on ``agc_ctrl``.

A write performed less than 64 cycles after the last ``adc_valid`` of a
live sample may or may not apply to that sample. Later samples use the new
value. A write and a hit in the same cycle are both taken: the register
changes, and the hit is judged with the old value. A read of ``STATUS`` or
of a counter gives the value before any event of the same cycle.
