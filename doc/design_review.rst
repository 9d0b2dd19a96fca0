Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below was
shown with a failing case. DR-12 to DR-15 come from a second reading of the
plan, made after the RTL was written, and each was run against the design
as it then stood. DR-16 was found after release 1.0 and is fixed in release
1.1 by an ECO on both signed-off layouts. DR-17 to DR-19 are fixed in the
RTL of release 1.2. The table gives the fix that the plan now carries,
the test or run that covers it, and that cover's last result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - BLE whitens the whole PDU. On channel 37 an ADV_IND of length 37
       arrives as type 0xD and length 247, so every real frame fails its
       header check and the commit drops 64 samples after the hit.
     - high
     - ``BLE_CHAN`` register and a 7-bit de-whitening register on the sliced
       header bits, in RTL and model.
     - Bench runs on channels 37, 38, 39 and 10 with frames whitened by the
       model's own transmitter: pass. Model test of the whitening sequence
       against its register definition (not against published figures):
       pass.
   * - DR-2
     - One 64-sample coherent sum loses its peak under carrier offset: at
       50 kHz the preamble peak falls from 640 to 134 and the SFD decodes
       wrongly.
     - high
     - Eight segments of 8 samples, each with its own magnitude, summed.
       Rotation by one segment keeps the despreading scheme.
     - Model detection test at 0, 100 and 200 kHz each way: pass. Bench
       frames at 0 and 150 kHz: pass.
   * - DR-3
     - The loser was stopped at commit and cleared on a failed check, so an
       802.15.4 preamble under a false BLE hit, or a BLE frame under a failed
       802.15.4 PHR, was lost.
     - high
     - The loser runs until the winner's check is due within
       ``HISTORY_DEPTH - 8`` samples, then holds state and read position,
       and resumes from them on a failure. A hit it made is held.
     - Bench runs ``replay_zb``, ``replay_ble``, ``replay_held`` and
       ``replay_limit``: pass. Model tests at depth 48 and 64: pass.
   * - DR-4
     - An eight-symbol block sum that starts on the second preamble symbol
       ends after the SFD's first symbol, so the SFD is never seen.
     - high
     - A leaky accumulator per phase (``acc - acc/8 + magnitude``), lock
       tested on every sample, SFD searched from the next symbol boundary.
     - Bench frame whose first preamble symbol is noise: pass.
   * - DR-5
     - From a random start with ``adc_valid`` low, a clock gate that starts
       shut stays shut through a synchronous reset, so the phase and the hit
       flop keep random values.
     - high
     - A registered local reset is ORed into every gate enable, the reset
       must last 8 cycles, and each data store has a reset fill count.
     - Bench reset run: pass. Four-state simulation of the synthesized IHP
       netlist: pass. Sign-off's gate-level runs from random starts: not
       finished yet.
   * - DR-6
     - In shift mode the small ``cfg_clk`` tree arrives 240 ps (ASAP7) to
       1 ns (IHP fast) before the ``clk`` tree, so a ``cfg_clk`` flop
       followed by a ``clk`` flop in a chain misses hold.
     - high
     - The ``cfg_clk`` flops form one segment at the head of one chain, then
       a lockup latch clocked by ``cfg_clk`` into the ``clk`` flops. Every
       chain ends on a ``clk`` flop.
     - Scan shift simulation through every chain of both final netlists:
       pass. Sign-off's shift-mode hold failed by up to 0.87 ns at the fast
       corner between ``cfg_clk`` and ``clk`` registers on the first IHP
       pass, and is met on both final layouts (IHP run 6, ASAP7 run 3).
   * - DR-7
     - 18 gate levels per stage do not fit 645 ps (ASAP7) or 4.0 ns (IHP) of
       logic. The BLE popcount's second stage took 6.0 ns and 1,020 ps.
     - high
     - About 10 XOR-class levels, or 5 adder levels on IHP, per stage. Trees
       in three stages, the rotation table registered ahead of the partial
       products.
     - Placed timing at the slow corner: ASAP7 met, IHP -0.645 ns on a
       clock-entry enable before the tree, met after it. Sign-off setup:
       +0.064 ns on IHP run 6 and +45.7 ps on ASAP7 run 3.
   * - DR-8
     - The planned stores need 6,042 flops, which on IHP cost 427,500 um2 as
       scan flops with reset ties, so the planned 1,390 x 870 um core is too
       small.
     - high
     - Outline sized from the area of the first synthesis, each history in
       half of the north band, ties shared.
     - Outline from the first synthesis's area and the growth after
       placement; final layouts at 57.7% (IHP) and 57.2% (ASAP7).
   * - DR-9
     - Unit gates at the root took their enables from flops across the die.
       On IHP the history gate's enable returns about 1.25 mm and meets its
       edge with 0.06 ns to spare, and idle power rests on it.
     - medium
     - The unit gates and their enable registers sit at the clock entry, and
       each unit's valid copies sit behind its unit gate.
     - Gating checks in sign-off timing on both final layouts: pass. Idle
       power was 18.8% (IHP) and 18.7% (ASAP7) of the workload on the first
       final layouts, most of it in the tree builder's delay chains of its
       largest buffer, which run free; with a smaller tree buffer and the
       chains rebuilt of small buffers, 10.5% (IHP run 6) and 10.7% (ASAP7
       run 3) (``runs/final_clock.rst``).
   * - DR-10
     - ``hold_ble`` had no detector behind it, so hold could never rise
       before commit.
     - medium
     - A second popcount over the newest 32 bits against the preamble, with
       its own threshold, holding until the hit or for 128 samples.
     - Bench run ``hold_ble``: pass.
   * - DR-11
     - The pin order inside groups differed from the requirements.
     - low
     - The pin table follows the requirements' order in each group, bit 0 at
       the west end.
     - The floorplan check in CI, which reads pin order from the placed
       database: pass on both kits.
   * - DR-12
     - A second BLE hit during the loser's catch-up would stop it at once
       with 46 samples unread, and a second failed check would then have
       overwritten them.
     - high
     - None needed. The loser's stop is counted from its read position, so
       a loser that is still catching up reads on until it reaches the stop
       point. A BLE hit also clears its 160-sample window, so a second hit
       comes at least 160 samples later, when the loser has caught up.
     - Bench cases ``replay_twice`` and ``replay_twice_early`` (two failed
       BLE hits 160 samples apart over an 802.15.4 frame): pass. Every
       sample the loser reads is checked only through the ports.
   * - DR-13
     - A BLE hit held under an 802.15.4 check that fails 123 samples later
       needs more history than exists, so its frame was dropped.
     - high
     - The loser runs on after its hit and checks its own header. When the
       winner fails, a held hit that passed commits within 4 cycles and the
       stream starts at its oldest sample still held. ``FRAME_SKIP``,
       ``BLE_HEADER`` and ``ZB_PHR`` give the skipped samples and the
       header, so no frame bit is lost.
     - Bench cases ``replay_late`` (skip 62) and ``replay_skip`` (skips of
       64 and 65, and a held hit whose own header fails): pass.
   * - DR-14
     - A preamble whose sync word never comes could hold ``hold_zigbee``
       and the lock for ever, and ``hold_ble`` could fall inside the access
       address.
     - medium
     - None needed in the RTL. The 802.15.4 lock drops at a wrong symbol or
       after the twelfth boundary, with ``hold_zigbee``, and ``hold_ble``
       lasts 128 samples from the last preamble match, the length of the
       access address. Both timeouts now stand in the specification, with
       the one loss found (a frame 7 samples off, straight behind a
       preamble).
     - Bench cases ``zigbee_no_sfd``, ``zigbee_collision`` and ``hold_aa``,
       with every hold edge compared with the model: pass. Model test of
       both timeouts: pass.
   * - DR-15
     - A core reset just after the core performed a read could clear the
       read data while the acknowledge crosses, returning a value the
       register never held.
     - medium
     - None needed in the RTL. The core side of the register port (request
       synchronizer, acknowledge and read data) already has no core reset.
       The interface now lists the outcome of each reset during an access,
       and both resets must be applied at power-up.
     - Reset sweep in the bench's ``resets`` run (a 1 us core reset falling
       10 to 99 ns after the request, at both kits' clocks): pass.
   * - DR-16
     - BLE disabled in ``CTRL`` while ``hold_ble`` is high: the RTL of
       release 1.0 keeps the hold high for as long as BLE stays disabled,
       since a disabled chain takes no samples and its branch never runs
       again. The AGC stays frozen, which also starves the 802.15.4 chain of
       gain control. ``hold_zigbee`` does the same while 802.15.4 is
       disabled during a lock.
     - high
     - A disabled chain's branch drops its hold on a clock edge of its own,
       which the unit's wake-up asks for, and takes no new hold from samples
       still in the chain. ``agc_ctrl`` shows the hold low from the third
       core clock edge after the disabling write, or the second while the
       branch still works on earlier samples. Release 1.1 carries the
       fix as a patch to the frozen RTL, applied to both routed layouts by
       an ECO.
     - Bench run ``hold_ble`` of release 1.1, cases ``disable_ble``,
       ``disable_zigbee`` and ``disable_catch_up``: pass on the patched RTL
       at both kits' clocks, and fail on the frozen RTL (``hold_ble still
       high at clk edge 7``). With the wake term of release 1.0's survivor
       15 held at 1 the run fails too (``hold_ble fell at clk edge 6``).
   * - DR-17
     - A frame that passed its check sent its last sample,
       ``s_hit + N - 1``, only once the chain had written the next sample,
       32 cycles later with ``adc_valid`` every 8 cycles, and not before
       the ADC ran again when it stopped after the frame. The stream's
       one-sample lag was waived
       for a commit ended by a failed check, a ``RELEASE`` write or a
       disable, but not for a frame's end.
     - medium
     - The lag is also waived for the last sample of a passed frame, which
       now leaves 8 cycles after the word before it, without waiting for a
       successor.
     - Bench case ``frame_ends`` (run ``frames``): passes at both kits'
       clocks. On the release 1.1 RTL the last word of the first frame is
       not out 17 cycles after the commit falls.
   * - DR-18
     - With the chains 1 to 3 ADC samples apart, the loser can write a
       sample between the winner's check sample and the verdict, which
       comes 20 to 30 cycles later. The arbiter counted the loser's writes
       up to the verdict, so ``W`` counted that sample too: a held hit's
       stream started one sample later than the specification gives, and
       a held hit at its skip limit was dropped.
     - medium
     - The arbiter freezes the loser's write count when the winner's
       branch takes its check sample. The loser's stop and restart points
       are unchanged.
     - Bench case ``replay_offset`` (run ``replay``): passes at both kits'
       clocks. On the release 1.1 RTL its first held hit skips 62 samples
       for 61, and a held hit with a skip of 64 never commits.
   * - DR-19
     - Each side of the register port used its synchronized reset, which
       asserts asynchronously, in logic ahead of its flops and clock gates.
       A ``cfg_rst_n`` that fell close to a ``cfg_clk`` edge could reach
       the request level flop and the held word's clock gate differently
       at that edge, so the request level could rise while the gate kept
       the previous word, and the core then performed the previous
       access's word again. On the core side the access strobe and the register file's
       wake-up could likewise see different reset values at one edge.
     - medium
     - Each side of the port reads its reset through a flop of its own
       clock, so every flop and gate of that side sees one reset value at
       each edge. The ``cfg_clk`` side sees an assertion at the next edge
       and takes a request again from the fourth ``cfg_clk`` edge after
       ``cfg_rst_n`` rises. The core side starts no access after the edge
       at which the register file enters reset.
     - ``checks/reset_race.py`` (``make reset-race-ihp`` and
       ``reset-race-asap7``), a simulation of the port's netlist with its
       delays as ``cfg_rst_n`` falls in 1 or 2 ps steps across the request
       edge: passes on both kits. On release 1.1's port the previous word
       is held or the request level meets its setup window for falls 838
       to 712 ps (IHP) and 132 to 114 ps (ASAP7) before the edge.
