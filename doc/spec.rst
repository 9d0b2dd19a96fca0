Landfall-MPL specification
==========================

Landfall-MPL listens for BLE 1M and IEEE 802.15.4 frames at the same time on
one ADC stream. Two independently tuned chains downconvert the stream and
filter it to 4 MS/s. Chain 0 feeds the BLE detector and chain 1 the 802.15.4
detector. The first detector that finds a frame commits the front end, and
the committed chain's samples then leave the block on the output stream. The
block is hardened twice from one RTL as a flat, logic-only macro: on IHP
SG13G2 at 180 MHz and on ASAP7 at 1.125 GHz. There are no SRAMs, so every
store is built from flip-flops. Each level is one flat partition, so there is
no timing across a hierarchy of partitions: sign-off times the whole block in
one netlist.

This document defines the function sample by sample, which is what the
reference model (``model/``) implements and what the testbench compares. Ports,
registers and their outcomes are in :doc:`interface`. Floorplan, clocking and
the derivation of sizes and margins are in :doc:`implementation`.

Names
-----

=================================  ==========================================
Item                               Name
=================================  ==========================================
top module                         ``landfall_mpl``
levels (flat)                      ``landfall_ihp``, ``landfall_asap7``
clocks (SDC name equals the port)  ``clk`` (core), ``cfg_clk`` (register port)
resets, active low                 ``rst_n`` (core), ``cfg_rst_n``
modes                              ``func``, ``shift``
sizing parameter                   ``HISTORY_DEPTH``, default 64, 48 to 80
=================================  ==========================================

Numbers
-------

All data are two's complement. ``x >>> n`` is an arithmetic right shift
(rounds towards minus infinity). ``sat(x, w)`` clamps ``x`` to the range of a
``w``-bit signed number. Sample indices count from 0 at the restart of a
chain.

ADC input
---------

The converter delivers ``adc_i`` and ``adc_q`` (10 bits each) with
``adc_valid``. At most one valid arrives in any 8 consecutive core cycles. A
sample is taken by both chains that are enabled (``CTRL.ble_en`` for chain 0,
``CTRL.zb_en`` for chain 1). A sample that arrives while the core is in reset
is dropped. Samples of a disabled chain are dropped by that chain.

Downconverter
-------------

Each chain has a 24-bit phase accumulator ``phase`` and an active increment
``incr``. A restart of the chain sets ``phase`` to 0 and ``incr`` to the
value in the chain's increment registers (0 after a core reset). The ADC sample
``x[n] = i[n] + j q[n]`` is rotated by the angle that ``phase`` holds when it
arrives, and the accumulator then steps::

    k        = phase[23:17]                      # 0 to 127
    re[n]    = i[n] * C[k] + q[n] * S[k]
    im[n]    = q[n] * C[k] - i[n] * S[k]
    m[n]     = (re[n] >>> 9) + j (im[n] >>> 9)   # 12 bits each, no overflow
    phase    = (phase + incr) mod 2^24

The product is ``x * (C - jS)``, so a signal at ``+f`` moves to 0 Hz when
``incr = round(f / 16 MHz * 2^24)``.

A write of the high half of a chain's increment register copies the 24-bit
value (``NCOc_HI`` with the last written ``NCOc_LO``) into a pending slot. The
next ADC sample that the chain takes is still rotated by the current phase,
and its step uses the pending increment, which becomes the active one. So a
chain never steps with half a word. A second high write before that sample
replaces the pending value.

Rotation table
~~~~~~~~~~~~~~

``C[k]`` and ``S[k]`` are 11-bit signed integers that approximate
``R cos(2 pi k / 128)`` and ``R sin(2 pi k / 128)`` with one common scale
``R``. They are derived as "Accurate Rotations Based on Coefficient Scaling"
(Garrido, Gustafsson, Grajal), section IV, describes for uniformly scaled
rotations. The 17 angles ``2 pi k / 128`` for ``k = 0 .. 16`` cover
``[0, pi/4]``. For a radius ``R`` each angle takes the nearest integer point
``(round(R cos a), round(R sin a))``, and the kernel error is the largest of
``sqrt((C - R cos a)^2 + (S - R sin a)^2) / R`` over the 17 angles.
Between neighbouring values of ``R`` at which some coordinate's rounding
changes, every angle keeps its point, and the model minimizes the kernel
error over ``R`` inside each such interval, up to the largest ``R`` whose
points all fit 11 bits, and keeps the best. This gives ``R = 1001.1439``
with a kernel error of 4.68e-4. The other 111 entries follow by
symmetry: for ``k`` in ``17 .. 32`` the pair of ``32 - k`` is swapped, and
each further quadrant rotates the first by 90 degrees
(``C[k + 32] = -S[k]``, ``S[k + 32] = C[k]``). The table, ``R`` and the
error are printed by ``model/rotation.py`` and the RTL package
``rtl/lf_tables_pkg.sv`` is generated from it.

Channel filter
--------------

Each chain filters its mixer output with one 32-tap FIR filter ``h[0 .. 31]``
(12-bit signed coefficients, the same set for both chains) and keeps every
fourth result. Input ``m[n]`` is the mixer output of the chain's ``n``-th
sample. An output is produced for each ``n`` with ``n >= 31`` and
``n mod 4 = 3``::

    acc      = sum over t = 0 .. 31 of h[t] * m[n - t]     # per rail
    y        = sat(rne(acc, F), 12)

``rne(acc, F)`` divides by ``2^F`` and rounds to the nearest integer, ties to
the even one. The coefficients absorb the mixer's common gain ``R / 512``, so
that a tone at the tuned frequency leaves the filter at about its ADC
amplitude times two. ``h`` and ``F`` are designed by ``model/channel_filter.py``
(pass band to 1.0 MHz, stop band from 2.0 MHz at 16 MS/s) and written to
``rtl/lf_tables_pkg.sv``. The decimated samples ``y[s] = yi[s] + j yq[s]``
are numbered ``s = 0, 1, ...`` from the chain's restart.

History
-------

Each chain keeps its last ``HISTORY_DEPTH`` decimated samples (24 bits:
``{yq, yi}``) in a circular buffer. The chain's branch and the output stream
read the buffer. In normal operation the branch reads each sample as it is
written. A stopped branch keeps its read position, and resumes from it at up
to one sample every 8 cycles until it has caught up with the writer. So a
branch sees every sample of its chain exactly once, in order.

BLE branch
----------

The BLE branch works on chain 0's samples at 4 samples per symbol.

Discriminator::

    d[s]     = yi[s-1] * yq[s] - yq[s-1] * yi[s]        # 25 bits
    b[s]     = 1 if d[s] >= 0 else 0

``b[0]`` compares with ``yi[-1] = yq[-1] = 0``.

Sync correlator. The template is 40 symbols in air order: the preamble
``p[0 .. 7]`` then the access address ``a[0 .. 31]`` (``BLE_AA``, least
significant bit first). The preamble alternates and its last bit differs
from ``a[0]``::

    p[i]     = a[0] if i is even else not a[0]

Each template bit stands for 4 samples, which gives 160 template bits
``T[0 .. 159]`` with ``T[4u + v] = bit u``. For each ``s >= 159`` the window
holds ``b[s - 159 .. s]`` and::

    score[s] = number of t in 0 .. 159 with b[s - 159 + t] = T[t]
    hit      = score[s] >= BLE_THRESH.sync

The template always reads the current ``BLE_AA``. A hit is taken at the first
sample that meets the threshold, and ``s_hit = s`` is the hit sample.

Preamble detector (drives ``hold_ble``). For each ``s >= 31``::

    pscore[s] = number of t in 0 .. 31 with b[s - 31 + t] = T[t]

``hold_ble`` is high from a sample ``s0`` whose ``pscore`` meets
``BLE_THRESH.preamble`` to ``s0 + 127``, where ``s0`` is the last such
sample. It falls at the sync hit, and the preamble score of the hit sample
itself is ignored. The 128 samples are the length of the access address, so
a preamble with no access address behind it releases the AGC 32 us after
it was last seen.

Header. After a hit the branch slices the 16 bits of the PDU header, in air
order, at samples ``s_hit + 4j + 2`` for ``j = 0 .. 15``: ``w[j] =
b[s_hit + 4j + 2]``. The bits are de-whitened with the BLE whitening
sequence, a 7-bit register with polynomial ``x^7 + x^4 + 1``. Position 0 of
the register is set to 1 and positions 1 to 6 to ``BLE_CHAN[5:0]`` (bit 5 at
position 1). For each bit, the output of position 6 is XORed with the data
bit, then the register shifts one place towards position 6, with position 6's
old value fed back into position 0 and XORed into position 4::

    hdr[j]   = w[j] xor white[j]
    type     = hdr[0 .. 3]       (hdr[0] is bit 0)
    length   = hdr[8 .. 15]      (hdr[8] is bit 0)
    pass     = length <= BLE_MAXLEN and BLE_TYPEMASK[type] = 1

The check is decided after sample ``s_hit + 63`` has been seen. A hit
clears the window and the preamble detector, which share one fill count, so
the next hit needs 160 new samples and the next preamble 32. The
discriminator keeps its previous sample.

802.15.4 branch
---------------

The 802.15.4 branch works on chain 1's samples at 2 samples per chip.

Quantizer: ``zi[s] = sat(yi[s] >>> 7, 4)``, ``zq[s] = sat(yq[s] >>> 7, 4)``.

Template. Symbol zero's chips are ``c[0 .. 31]`` =
``1101 1001 1100 0011 0101 0010 0010 1110`` (``c[0]`` first), mapped to
``+1`` for a one and ``-1`` for a zero. Even chips go on I and odd chips on Q,
Q half a chip pair late, so for ``t = 0 .. 63``::

    tI[t]    = c[2 * floor(t / 4)]
    tQ[t]    = c[2 * floor(((t - 2) mod 64) / 4) + 1]

Segmented correlation. For each ``s >= 63`` the delay line holds
``z[s - 63 .. s]``, written ``z(t) = z[s - 63 + t]``. For each segment
``g = 0 .. 7`` over ``t = 8g .. 8g + 7``::

    A        = sum zi(t) tI[t]     B = sum zq(t) tQ[t]
    C        = sum zq(t) tI[t]     D = sum zi(t) tQ[t]
    re       = A + B               im = C - D
    mag_g    = max(|re|, |im|) + (min(|re|, |im|) >>> 1)
    M[s]     = sum over g of mag_g                      # 0 .. 1536

Preamble accumulation. Each of the 64 phases ``p = s mod 64`` has a 14-bit
accumulator. An accumulator that has not been written since the branch's
restart reads 0. For each ``s >= 63``::

    acc[p]   = acc[p] - (acc[p] >>> 3) + M[s]
    lock     = acc[p] >= ZB_LOCK

The test uses the updated value. At the first sample that locks, ``s_lock =
s`` and the branch stops testing for lock.

Despreading. After lock the branch decodes one symbol at each boundary
``s = s_lock + 64 u`` (``u = 1, 2, ...``). For rotation ``r = 0 .. 7`` the
window is turned by ``8r`` samples, ``z_r(t) = z((t + 8r) mod 64)``, and the
segment sums above give two scores::

    M_r      = sum over g of mag(A + B, C - D)       # direct: symbol r
    N_r      = sum over g of mag(A - B, C + D)       # conjugate: symbol r + 8

The symbol is the one with the largest score. Ties go to the lower symbol
number, with direct symbol ``r`` numbered ``r`` and conjugate ``r`` numbered
``r + 8``.

While locked the accumulators are not updated.

SFD and PHR. The SFD is symbol 7 followed by symbol 10 (A). At each boundary
the branch reads the decoded symbol. When not armed, 0 keeps it waiting, 7
arms the SFD and any other symbol drops the lock. When armed, 10 is the SFD
and any other symbol (0 and 7 included) drops the lock. A boundary is
decoded before the limit is tested, so the lock drops after the twelfth
boundary without an SFD, and an SFD on the twelfth counts. A lock, and
``hold_zigbee`` with it, therefore lasts at most 768 samples (192 us) from
``s_lock``. A dropped lock
clears the accumulators' written state, and lock testing starts again from
the next sample (the delay line keeps its content). The SFD's
boundary sample is the hit sample ``s_hit``. The next two boundaries give the
PHR's low and high nibbles::

    length   = phr[6:0]
    pass     = ZB_LEN.min <= length <= ZB_LEN.max

The check is decided after sample ``s_hit + 128``. The accumulators are
then cleared and lock testing starts again at ``s_hit + 129``.

A restart of the branch (the loser restarting, or its chain being enabled)
clears all its state. A loser's restart comes with the first sample that it
is given afterwards, so its hold output falls when that sample arrives, and
not earlier during a gap in the ADC stream. The BLE discriminator then takes the previous sample as
0, and the 802.15.4 delay line needs 64 new samples. Sample numbers stay the
chain's own.

Disabling a chain drops its branch's hold at once. ``hold_ble`` or
``hold_zigbee`` falls at the cycle that :doc:`interface` gives for a
``CTRL`` write, the 802.15.4 branch leaves its lock, and a preamble or a
lock found in a sample that was still in the chain at the disable raises
no hold. Both hold lines therefore stay low while their chain is disabled,
and the restart that the next enable brings starts with them low. The BLE
window counts only samples, so the edge that drops the hold does not
advance it. Release 1.0 differs here: its RTL keeps a hold line high while
the chain is disabled and drops it only at the restart that the next enable
brings (see :doc:`integration`, Known limitations).

Arbiter
-------

The arbiter commits the output stream to the first hit made while nothing is
committed. ``CTRL.tie_zb`` decides between hits that reach the arbiter in
the same cycle (0 for BLE). The 802.15.4 branch reports a hit 11 cycles
after the BLE branch reports one from a sample with the same last ADC
valid, so hits on one ADC sample go to BLE. A commit sets ``commit_ble`` or
``commit_zigbee`` on ``agc_ctrl`` at most 4 core cycles after the branch's
hit flop rises.

While a commit waits for its check, the other branch (the loser) keeps
running until the winner's check is due within ``HISTORY_DEPTH - 8``
samples. It then stops, and its state and read position are held. The stop
point is counted in ADC samples. The loser takes a decimated sample only
while that sample's ADC index is at most the check sample's ADC index less
``4 (HISTORY_DEPTH - 7)``. It is the loser's read position that counts, so
a loser that is still catching up from an earlier check goes on reading at
one sample every 8 cycles until it reaches the stop point, and it is never
stopped with more unread samples than the stop point allows. A BLE branch
hits at most once in 160 samples, so after a failed BLE check the 802.15.4
loser has caught up (about 20 samples) well before the next BLE hit.

The first hit that the loser makes before it stops is held, and the loser
runs on to its stop point as before. So a BLE loser slices and checks its
own header while the winner's check is open, if the hit lies at least 63
samples before the stop point. A held hit whose own check fails is dropped.
One whose check passes keeps its length and commits as a passed frame.

==========================  ================================================
Outcome of the check        What follows
==========================  ================================================
pass                        The commit lasts to the frame's end (``N``
                            samples from the hit sample) or to a ``RELEASE``
                            write. The loser is then restarted on live
                            samples, and a held hit is dropped.
fail                        The commit drops. The loser resumes from its
                            held position. A held hit commits at most 4
                            cycles after the failure, with the skip
                            described below. A held hit whose skip would
                            exceed its header is dropped and the loser
                            restarts on live samples.
==========================  ================================================

A held hit's samples may have been overwritten by the time the winner
fails. With ``W`` the number of samples that the loser's chain has written
when the winner's branch takes its check sample,
the stream of a held hit starts at sample::

    start    = max(s_hit, W - (HISTORY_DEPTH - 2))
    skip     = start - s_hit

``skip`` is kept in ``FRAME_SKIP`` (0 for every other commit). The samples
that it leaves out are covered by the header that the branch has sliced
itself: ``BLE_HEADER`` for BLE (``hdr[0 .. 15]``, which ends before sample
``s_hit + 64``) and ``ZB_PHR`` for 802.15.4 (the PHR, decoded at
``s_hit + 64`` and ``s_hit + 128``). A held hit therefore commits only if
its skip is at most 64 for BLE or 128 for 802.15.4, so that the link layer
loses no frame bits. With ``HISTORY_DEPTH`` 64 a BLE hit held under an
802.15.4 check commits if it lies at least 3 samples after the SFD, and an
802.15.4 hit held under a BLE check always commits.

For example, an 802.15.4 frame commits at its SFD, sample ``S``, and its
PHR check on sample ``S + 128`` fails. With the chains aligned, ``W`` is
``S + 129``. A BLE hit at ``S + 5`` was held, and the BLE branch read on up
to sample ``S + 71``, so its header was checked at ``S + 68``. It commits
with ``skip`` 62, and the stream carries samples ``S + 67`` onwards with
phases 62, 63, 0, 1 and so on.

A hit made while a commit stands, other than the loser's held hit, is
dropped. Of two hits that reach the arbiter in different cycles, the first
commits.

A check from a branch that is not committed is ignored, except the held
hit's own check. After a pass the loser stays stopped until the commit
ends. The loser restarts from its first sample whose last ADC valid comes
after that of the frame's last sample, or, for a frame that ends at its own
check, at least 3 ADC samples after that of the check sample. Its hold
output keeps its value while it is stopped.

Frame length from the hit sample: ``N = 64 + 32 (length + 3)`` for BLE (the
header, the PDU and the CRC at 32 samples a byte), and
``N = 128 + 128 length`` for 802.15.4. Disabling the committed listener
drops the commit at once, with no check.

Output stream
-------------

While a chain is committed the stream carries that chain's samples from the
hit sample on, or from ``s_hit + skip`` for a held hit, one ``out_valid``
each::

    out_data = {phase[5:0], protocol[1:0], yq[11:0], yi[11:0]}
    phase    = (s - s_hit) mod 64
    protocol = 1 for BLE, 2 for 802.15.4

The samples ``s_hit + skip .. s_hit + K - 1`` are always sent, with ``K =
64`` for BLE and ``K = 128`` for 802.15.4, and the rest only after the check
has passed, up to ``s_hit + N - 1``. For 802.15.4 the last word, sample
``s_hit + N - 1``, is one before the boundary sample of the last payload
symbol, which therefore arrives with 63 of its 64 samples. A sample that is
older than the writer goes out at one sample every 8 cycles, so
``out_valid`` pulses are at least 8 cycles apart, and at most 32 apart once
the stream is live with ``adc_valid`` every 8 cycles. When a ``RELEASE``
write or a disable ends a commit, the last sample sent is free.

The committed stream runs one sample behind the chain's writer, so sample
``s`` goes out once sample ``s + 1`` has been written. The sample after the
802.15.4 PHR then leaves no later than a live sample would, although it
waits for the check. The lag is waived for the last sample of a frame that
passed its check (``s_hit + N - 1``), which leaves without waiting for a
successor, and for every sample once a failed check, a ``RELEASE`` write or
a disable has ended the commit.

With ``CTRL.stream_en`` set, the stream carries every sample of the chain
that ``CTRL.stream_sel`` names, with ``protocol = 0`` and ``phase = s mod
64``, and commits are signalled on ``agc_ctrl`` only. A commit's samples that
were written before the switch still go out as frame words. The last of
them leaves at the switch without waiting for its successor. The stream
then carries the samples written after the switch, and the commit keeps
advancing without output while the stream holds the output. When
``stream_en`` falls, the commit goes on from the first sample written after
the write that clears it.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port's
domain. Each has its own synchronizer with asynchronous assertion and release
after two edges of its clock. A reset must be held for at least 8 cycles of
its clock to clear every level of clock gating. After a core reset every
register holds its reset value, both chains restart, and nothing is
committed. The chains take ADC valids from the third rising edge of
``clk`` after ``rst_n`` rises. A reset of one domain alone leaves the other
running. What the register port does across resets is given in
:doc:`interface`.

The core reset does not clear the core side of the register port, which is
its request synchronizer, its acknowledge and the read data. An access that
the core has performed therefore completes with its original result across
a core reset, and its acknowledge falls only after the request has fallen.
These flops have no reset of their own, and they settle only once
``cfg_rst_n`` has cleared the request level at a ``cfg_clk`` edge. Both
resets must therefore be applied at power-up with both clocks running. At
power-up, ``rst_n`` stays low until ``cfg_rst_n`` has been low at two
rising edges of ``cfg_clk`` and ``clk`` has run 4 more cycles. Otherwise a
core that leaves reset first, from a power-up state with the request level
high and the acknowledge low, performs the held word's power-up address and
data (for example a write of 0x0000 to ``CTRL``).

Clock gating and isolation
--------------------------

Each unit has a clock gate at the clock entry, open only while it has work,
and each register group a gate below it. Storage that is written one entry at
a time (filter buffers, history slots, accumulators) has a gate for each
entry. Every gate enable is ORed with a registered local copy of its unit's
reset. The inputs of every multiplier, correlator and popcount tree pass an
AND gate (``lf_isolate``) that holds them at 0 while their stage has no valid
data or their chain is disabled.

Limits of the detectors
-----------------------

These figures come from the model's detection tests and its case generator,
with the amplitudes of the bench cases (BLE 180 and 802.15.4 250 at the ADC,
noise sigma 8).

- The BLE sync score of a clean frame is 160 at no carrier offset, 145 to
  148 at 100 kHz and 136 to 139 at 150 kHz, over the four timing phases.
  Noise with an 802.15.4 interferer stayed below 110 in 50,000 samples. The
  reset value of the sync threshold (136) keeps frames to about 125 kHz.
  Frames at 150 kHz, which BLE allows, fail their header check whatever the
  threshold, because the sign discriminator at 4 samples per symbol slices
  them wrongly.
- The preamble score reaches 28 or more on noise three or four times in
  50,000 samples, so ``hold_ble`` rises falsely for 32 us every 3 to 4 ms at
  the reset threshold of 28. A threshold of 30 never rose on noise.
- The 802.15.4 accumulator settles at about 8 times the correlator peak (217,
  349 and 485 at amplitudes 150, 250 and 350), and noise holds it near 380.
  With ``ZB_LOCK`` at its reset value of 1000 every trial at amplitudes 250
  and 300 locked in time, from 0 to 200 kHz each way with the first symbol
  lost. At amplitude 150 and 200 kHz lock comes too late for the SFD.
- Lock is taken at the first phase that crosses the threshold, which can be
  one sample (half a chip) early. At amplitude 400 and 150 kHz or more the
  despreader then reads the SFD's 7 as 4 and the frame is lost.
- The quantizer rounds towards minus infinity, so noise sits half a step low,
  which raises the noise floor of the correlator a little.
- A BLE hit held under an 802.15.4 check is dropped when it lies less than
  3 samples after the SFD, because its skip would exceed its header.
- An 802.15.4 preamble with no SFD locks and holds for at most 12 symbols.
  A frame that starts right behind it, within about one segment of its
  symbol phase, keeps that lock alive with its own preamble, and the lock
  runs out before that frame's SFD. The model lost one such frame in five
  noise draws at 7 samples off. At 23 samples off, and at every other
  offset of a sweep over 64 phases and 5 symbol positions, the frame was
  found.
