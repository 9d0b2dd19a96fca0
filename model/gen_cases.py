"""Write the testbench cases in tests/cases/ from generated frames and the model."""

import collections
import pathlib
import sys

import numpy as np

from . import frames
from . import frontend
from . import registers as reg
from .ble import BleBranch
from .ble import template
from .listener import BLE
from .listener import CHECK_OFFSET
from .listener import Listener
from .listener import ZIGBEE
from .zigbee import LINE
from .zigbee import ZigbeeBranch

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

BLE_IF = -3.0e6
ZB_IF = 3.0e6
BLE_AMPLITUDE = 180
ZB_AMPLITUDE = 250
NOISE = 8.0
BLE_THRESH = 0x1C88
ZB_LOCK = 1000
DATA_AA = 0x4B2D9A35
DATA_CRC_INIT = 0x3A5C1D
GAP = None

# The first frame locks on its fourth zero, which puts the SFD's second symbol on the twelfth boundary after the
# lock. The second locks on its third and runs out of boundaries, then the SFD breaks after 7 and before it.
ZB_SFD_FRAMES = [
    [0] * 14 + [7, 10, 0, 0],
    [0] * 15 + [7, 10, 0, 0],
    [0] * 8 + [7, 7, 10, 0, 0],
    [0] * 8 + [3, 7, 10, 0, 0],
]

# Empty ADC slots that outlast the pipeline from the ADC pins to the arbiter and the stream
DRAIN_SLOTS = 48

# How the bench makes a timed write. A plain one follows empty slots. The others are CTRL writes that disable a
# chain right behind the sample of the slot before: once that sample has raised the chain's hold line (ON_RISE),
# while the sample is still in the chain (IN_FLIGHT), or while the branch works on it (IN_STREAM).
PLAIN = 0
ON_RISE = 1
IN_FLIGHT = 2
IN_STREAM = 3

# BLE hit this many samples after the 802.15.4 SFD: the held hit is HISTORY_DEPTH - 2 old at the PHR failure
HISTORY_DEPTH = 64

# Empty ADC slots ahead of a disable that must find both branches idle: no sample in the last
# 8 HISTORY_DEPTH + 128 cycles, at 8 cycles a slot
IDLE_SLOTS = (8 * HISTORY_DEPTH + 128) // 8

# An in-stream disable comes this many ADC samples after the one that raised the hold, so the hold is high on the
# pins by then and the sample of the slot before it completes a decimated sample
IN_STREAM_LAG = 17
HELD_AGE_LIMIT_LAG = CHECK_OFFSET[ZIGBEE] - (HISTORY_DEPTH - 2)
ZB_PREAMBLE_SAMPLES = 8 * 256

# Chain 0's lead over chain 1 in ADC samples, and the BLE hit's lag behind the 802.15.4 SFD in each chain's own
# samples. When chain 1 leads by 2, the loser's chain has written SFD + 128 samples as the check sample is taken,
# so a lag of 5 skips 61. When chain 0 leads by 3, it has written SFD + 129, and a lag of 3 skips 64.
OFFSET_SCENES = [(-2, 5), (3, 3)]
OFFSET_SCENE_SAMPLES = 4400

# An 802.15.4 lock that runs out of boundaries in a preamble of 24 symbols, and a BLE hit this many samples before
# the boundary that drops it. The 802.15.4 branch stops 7 samples after the hit and, once the BLE check has failed,
# reads on from there one sample every 8 cycles, so the boundary and the samples after it come while it catches up.
RELOCK_PREAMBLE_SYMBOLS = 24
RELOCK_THRESHOLD = 600
RELOCK_LAG = 31
RELOCK_SAMPLES = 11200

# amplitude, carrier offset, threshold above the peak
BLE_EDGE_FRAMES = [
    (12, -60e3, 0), (16, 40e3, 0), (20, 0.0, 1), (25, -20e3, 0), (35, 80e3, 0),
    (14, 20e3, 1), (60, -40e3, 0), (180, 10e3, 0), (18, -80e3, 1), (22, 60e3, 0),
]
ZB_EDGE_FRAMES = [
    (720, 0.0, 0), (720, 60e3, 1), (250, -40e3, 0), (160, 20e3, 0), (720, -120e3, 0),
    (400, 100e3, 1), (200, 0.0, 0), (600, -60e3, 0),
]


def setup(ctrl=0x0003, extra=()):
    """Register writes made after reset: both increments, thresholds, CTRL."""
    ble = frontend.increment_for(BLE_IF)
    zigbee = frontend.increment_for(ZB_IF)
    writes = [
        (reg.NCO0_LO, ble & 0xFFFF),
        (reg.NCO0_HI, ble >> 16),
        (reg.NCO1_LO, zigbee & 0xFFFF),
        (reg.NCO1_HI, zigbee >> 16),
        (reg.BLE_THRESH, BLE_THRESH),
        (reg.ZB_LOCK, ZB_LOCK),
    ]
    writes += list(extra)
    if ctrl != 0x0003:
        writes.append((reg.CTRL, ctrl))
    return writes


def zb_payload(count, seed):
    body = bytes((seed * 37 + 11 * k) & 0xFF for k in range(count - 2))
    return body + frames.zb_fcs(body)


def ble_payload(count, seed):
    return bytes((seed * 53 + 29 * k + 7) & 0xFF for k in range(count))


class Write(tuple):
    """(address, data) of a write that the bench makes in a mode of its own."""

    def __new__(cls, address, data, mode):
        write = super().__new__(cls, (address, data))
        write.mode = mode
        return write


class Builder:
    """One case: a scene of frames, the register writes and the ADC slots."""

    def __init__(self, length, seed, writes):
        self.scene = frames.Scene(length, noise=NOISE, seed=seed)
        self.writes = writes
        self.gaps = []
        self.timed = []
        self.quantized = None

    def ble(self, start, channel=37, pdu_type=0, payload=b"\x01\x02\x03\x04\x05\x06", offset=0.0,
            access_address=frames.ADVERTISING_AA, crc_init=frames.ADVERTISING_CRC_INIT, bits=None,
            amplitude=BLE_AMPLITUDE):
        baseband, _ = frames.ble_frame(access_address, channel, pdu_type, payload, crc_init=crc_init)
        if bits is not None:
            baseband = baseband[:bits * 16]
        return self.scene.add(baseband, start, BLE_IF, amplitude, offset)

    def zigbee(self, start, payload, offset=0.0, length=None, lost_symbols=0, amplitude=ZB_AMPLITUDE, symbols=None):
        if symbols is None:
            baseband, _ = frames.zb_frame(payload, length)
        else:
            baseband = frames.oqpsk(symbols)
        skip = 256 * lost_symbols
        return self.scene.add(baseband[skip:], start + skip, ZB_IF, amplitude, offset)

    def write(self, at, address, data, mode=PLAIN):
        """A register write ahead of ADC sample at. A plain write waits until the samples before it have left the
        pipeline."""
        if mode == PLAIN:
            self.timed.append([at, address, data])
            self.drain(at)
        else:
            self.timed.append([at, address, data, mode])
        return self.timed[-1]

    def drain(self, at, slots=DRAIN_SLOTS):
        if self.gaps.count(at) < slots:
            self.gaps += [at] * (slots - self.gaps.count(at))

    def samples(self):
        """ADC samples without gaps, drawn once."""
        if self.quantized is None:
            self.quantized = self.scene.quantize()
        return self.quantized

    def adc(self):
        i, q = self.samples()
        slots = []
        self.slot_of = {}
        gaps = collections.Counter(self.gaps)
        for n, sample in enumerate(zip(i.tolist(), q.tolist())):
            slots += [GAP] * gaps[n]
            self.slot_of[n] = len(slots)
            slots.append(sample)
        return slots

    def case(self):
        slots = self.adc()
        writes = {0: list(self.writes)}
        for at, address, data, *mode in sorted(self.timed, key=lambda write: write[0]):
            write = Write(address, data, mode[0]) if mode else (address, data)
            writes.setdefault(self.slot_of[at], []).append(write)
        return slots, writes


# sample positions

def adc_index(s):
    """ADC sample that completes decimated sample s of a chain that has not restarted."""
    return frontend.TAPS - 1 + frontend.DECIMATION * s


def frame_samples(start, end):
    """Decimated samples that an ADC span [start, end) completes."""
    first = max(0, start - frontend.TAPS + 1)
    return slice((first + frontend.DECIMATION - 1) // frontend.DECIMATION,
                 (end - frontend.TAPS + frontend.DECIMATION) // frontend.DECIMATION)


def first_at_least(scores, start, end, threshold):
    """First sample of a frame's span whose score meets a threshold."""
    span = frame_samples(start, end)
    return span.start + int(np.argmax(scores[span] >= threshold))


# threshold edges

def ble_scores(builder, access_address=frames.ADVERTISING_AA):
    """Sync score of every chain 0 sample, for a case that never restarts or retunes chain 0."""
    i, q = builder.samples()
    yi, yq = frontend.run_chain(i, q, [frontend.increment_for(BLE_IF)] * len(i))
    previous_i = np.concatenate([[0], yi[:-1]])
    previous_q = np.concatenate([[0], yq[:-1]])
    bits = (previous_i * yq - previous_q * yi >= 0).astype(np.int64)
    reference = template(access_address)
    pattern = np.array([(reference >> t) & 1 for t in range(160)])
    windows = np.lib.stride_tricks.sliding_window_view(bits, 160)
    scores = np.full(len(bits), -1)
    scores[159:] = (windows == pattern).sum(axis=1)
    return scores


def zigbee_accumulators(slots, writes):
    """Updated accumulator of every sample that the 802.15.4 branch tests for lock."""
    trace = {}

    class Tracing(ZigbeeBranch):
        def step(self, s, yi, yq):
            tested = self.mode == "search" and self.fill >= LINE - 1
            events = super().step(s, yi, yq)
            if tested:
                trace[s] = int(self.accumulator[s % LINE])
            return events

    listener = Listener()
    listener.branch_types = (BleBranch, Tracing)
    listener.run(slots, writes)
    return trace


def set_zigbee_edges(builder, edges):
    """Set each ZB_LOCK write to the peak accumulator over its frame's preamble, or one above, in frame order."""
    for start, write, above in edges:
        trace = zigbee_accumulators(*builder.case())
        preamble = frame_samples(start, start + ZB_PREAMBLE_SAMPLES + 32)
        write[2] = max(trace[s] for s in range(preamble.start, preamble.stop) if s in trace) + above


# cases

def workload():
    builder = Builder(13600, 101, setup())
    end = builder.ble(400, payload=ble_payload(12, 1), offset=20e3)
    end = builder.zigbee(end + 600, zb_payload(6, 2), offset=-60e3)
    builder.ble(end + 500, pdu_type=2, payload=ble_payload(9, 3), offset=-30e3)
    return builder.case()


def one_listener():
    builder = Builder(3800, 102, setup(ctrl=0x0001))
    builder.zigbee(200, zb_payload(5, 4), length=0)
    builder.ble(700, payload=ble_payload(8, 5), offset=40e3)
    builder.gaps = [1000, 1001, 2000, 3500]
    return builder.case()


def ble_channel(channel):
    extra = [(reg.BLE_CHAN, channel)]
    access_address = frames.ADVERTISING_AA
    crc_init = frames.ADVERTISING_CRC_INIT
    pdu_type = 0
    if channel < 37:
        extra += [(reg.BLE_AA_LO, DATA_AA & 0xFFFF), (reg.BLE_AA_HI, DATA_AA >> 16)]
        access_address = DATA_AA
        crc_init = DATA_CRC_INIT
        pdu_type = 6
    builder = Builder(2400, 110 + channel, setup(extra=extra))
    builder.ble(250, channel=channel, pdu_type=pdu_type, payload=ble_payload(6, channel),
                access_address=access_address, crc_init=crc_init, offset=-25e3)
    return builder.case()


def zb_offsets():
    builder = Builder(17700, 103, setup())
    end = builder.zigbee(300, zb_payload(5, 6))
    end = builder.zigbee(end + 200, zb_payload(5, 7), offset=150e3)
    builder.zigbee(end + 200, zb_payload(5, 8), offset=-100e3, lost_symbols=1)
    return builder.case()


def replay_zb():
    """802.15.4 frame whose SFD comes 20 samples after a BLE hit of a rejected type."""
    builder = Builder(6200, 104, setup())
    zb_start = 300
    builder.zigbee(zb_start, zb_payload(5, 9), offset=30e3)
    sfd_end = zb_start + 256 * 10
    ble_start = sfd_end - 16 * 41 - 20 * 4
    builder.ble(ble_start, pdu_type=7, payload=ble_payload(6, 10))
    return builder.case()


def replay_ble():
    """BLE frame whose hit comes 105 samples after the SFD of an 802.15.4 frame with a short PHR."""
    builder = Builder(6000, 105, setup())
    zb_start = 300
    builder.zigbee(zb_start, zb_payload(5, 11), length=2)
    sfd_end = zb_start + 256 * 10
    ble_start = sfd_end + 105 * 4 - 16 * 41
    builder.ble(ble_start, payload=ble_payload(10, 12), offset=10e3)
    return builder.case()


def hit_samples(result, chain):
    """Every hit sample of a chain: committed, held or dropped."""
    hits = {frame.hit for frame in result.frames if frame.chain == chain}
    hits |= {event[3] for event in result.events if event[1] == chain and event[2] in ("held", "dropped")}
    return sorted(hits)


def held_pairs(length, seed, zigbee_starts, lags, held_types=None):
    """Frame pairs whose hits lie lags samples apart (BLE hit minus 802.15.4 hit), the first of each failing
    its check. held_types gives the PDU type of each BLE frame that hits second. Returns the builder and the hit
    samples of both chains."""
    held_types = held_types or [0] * len(lags)
    ble_starts = [start + 2560 + 4 * lag - 656 for start, lag in zip(zigbee_starts, lags)]
    for _ in range(6):
        builder = Builder(length, seed, setup())
        for pair, (zigbee_start, ble_start, lag) in enumerate(zip(zigbee_starts, ble_starts, lags)):
            if lag < 0:
                builder.zigbee(zigbee_start, zb_payload(5, seed + pair))
                builder.ble(ble_start, pdu_type=7, payload=ble_payload(6, seed + pair))
            else:
                builder.zigbee(zigbee_start, b"", length=2)
                builder.ble(ble_start, pdu_type=held_types[pair], payload=ble_payload(6, seed + pair))
        result = Listener().run(*builder.case())
        ble_hits = hit_samples(result, BLE)
        zigbee_hits = hit_samples(result, ZIGBEE)
        assert len(ble_hits) == len(zigbee_hits) == len(lags)
        errors = [lag - (ble - zigbee) for ble, zigbee, lag in zip(ble_hits, zigbee_hits, lags)]
        if not any(errors):
            break
        ble_starts = [start + 4 * error for start, error in zip(ble_starts, errors)]
    assert not any(errors)

    # Empty slots after the first hit and after the failing check keep the order and the age exact
    for ble_hit, zigbee_hit, lag in zip(ble_hits, zigbee_hits, lags):
        if lag < 0:
            builder.drain(adc_index(ble_hit) + 1)
            builder.drain(adc_index(ble_hit + CHECK_OFFSET[BLE]) + 1)
        else:
            builder.drain(adc_index(zigbee_hit + CHECK_OFFSET[ZIGBEE]) + 1)
    return builder, ble_hits, zigbee_hits


def replay_held():
    """Held hits on both sides of the first sample that the writer has not yet overwritten, an 802.15.4 hit held
    under a BLE check, and a held hit dropped by a RELEASE."""
    lags = [HELD_AGE_LIMIT_LAG + 1, HELD_AGE_LIMIT_LAG - 1, -3, 68]
    builder, _, zigbee_hits = held_pairs(22400, 107, [400, 5400, 10400, 17400], lags)
    builder.write(adc_index(zigbee_hits[3] + 100), reg.RELEASE, 1)
    return builder.case()


def replay_limit():
    """A held BLE hit exactly HISTORY_DEPTH - 2 samples older than the writer when the 802.15.4 check fails."""
    builder, _, _ = held_pairs(5200, 111, [400], [HELD_AGE_LIMIT_LAG])
    return builder.case()


def zigbee_hits_alone(builder):
    """802.15.4 hit samples with chain 0 disabled, so that no commit of the other chain stops the branch."""
    slots, writes = builder.case()
    result = Listener().run(slots, {0: writes[0] + [(reg.CTRL, 0x0002)]})
    return hit_samples(result, ZIGBEE)


def zigbee_sfd():
    """An SFD on the twelfth boundary after the lock, a lock that runs out of boundaries, and broken SFDs."""
    builder = Builder(18800, 113, setup())
    start = 300
    for symbols in ZB_SFD_FRAMES:
        start = builder.zigbee(start, b"", symbols=symbols) + 400
    return builder.case()


def frame_writes():
    """Register writes that meet frames: AA and threshold at the hit sample, fields between hit and check,
    RELEASE and disables during commits."""
    builder = Builder(40000, 108, setup())
    sync = BLE_THRESH & 0xFF
    spans = []

    def ble(start, **options):
        end = builder.ble(start, **options)
        spans.append((start, end))
        return end

    crossing = ble(600, access_address=DATA_AA, payload=ble_payload(4, 20), offset=15e3)
    lowered = ble(crossing + 900, payload=ble_payload(4, 21), amplitude=30, offset=-35e3)
    channel = ble(lowered + 900, payload=ble_payload(6, 22))
    typemask = ble(channel + 900, payload=ble_payload(6, 23), offset=45e3)
    phr = builder.zigbee(typemask + 900, b"", length=5, offset=-20e3)
    release_a = ble(phr + 900, payload=ble_payload(6, 25))
    release_b = ble(release_a + 900, payload=ble_payload(6, 26), offset=-50e3)
    release_c = builder.zigbee(release_b + 900, b"", length=3)
    disable_zigbee = builder.zigbee(release_c + 900, b"", length=5, offset=70e3)
    disable_ble = ble(disable_zigbee + 1500, payload=ble_payload(6, 29))
    ble(disable_ble + 1500, payload=ble_payload(5, 30), offset=25e3)

    # The new AA and the lowered threshold arrive just ahead of the sample that hits
    scores = ble_scores(builder, DATA_AA)
    hit = first_at_least(scores, *spans[0], sync)
    builder.write(adc_index(hit), reg.BLE_AA_LO, DATA_AA & 0xFFFF)
    builder.write(adc_index(hit), reg.BLE_AA_HI, DATA_AA >> 16)
    builder.write(adc_index(hit) + 800, reg.BLE_AA_LO, frames.ADVERTISING_AA & 0xFFFF)
    builder.write(adc_index(hit) + 800, reg.BLE_AA_HI, frames.ADVERTISING_AA >> 16)
    scores = ble_scores(builder)
    peak = int(scores[frame_samples(*spans[1])].max())
    hit = first_at_least(scores, *spans[1], peak)
    builder.write(spans[1][0], reg.BLE_THRESH, (BLE_THRESH & 0xFF00) | (peak + 1))
    builder.write(adc_index(hit), reg.BLE_THRESH, (BLE_THRESH & 0xFF00) | peak)
    builder.write(adc_index(hit) + 800, reg.BLE_THRESH, BLE_THRESH)

    # Fields between the hit and the check, then commits ended by RELEASE and by disabling their chain
    ble_hits = [first_at_least(scores, start, end, sync) for start, end in spans]
    zigbee_hits = zigbee_hits_alone(builder)
    builder.write(adc_index(ble_hits[2] + 20), reg.BLE_CHAN, 38)
    builder.write(adc_index(ble_hits[2] + 90), reg.BLE_CHAN, 37)
    builder.write(adc_index(ble_hits[3] + 40), reg.BLE_TYPEMASK, 0x007E)
    builder.write(adc_index(ble_hits[3] + 90), reg.BLE_TYPEMASK, 0x007F)
    builder.write(adc_index(zigbee_hits[0] + 64), reg.ZB_LEN, 0x7F06)
    builder.write(adc_index(zigbee_hits[0] + 150), reg.ZB_LEN, 0x7F05)
    builder.write(adc_index(ble_hits[4] + 150), reg.RELEASE, 1)
    builder.write(adc_index(ble_hits[5] + 101), reg.RELEASE, 1)
    builder.write(adc_index(zigbee_hits[1] + 77), reg.RELEASE, 1)
    builder.write(adc_index(zigbee_hits[2] + 301), reg.CTRL, 0x0001)
    builder.write(adc_index(zigbee_hits[2] + 400), reg.CTRL, 0x0003)
    builder.write(adc_index(ble_hits[6] + 200), reg.CTRL, 0x0002)
    builder.write(adc_index(ble_hits[6] + 300), reg.CTRL, 0x0003)
    return builder.case()


def stream_writes():
    """Stream mode on both chains, increments changed mid-stream, chain restarts, and commits under the stream."""
    builder = Builder(16000, 109, setup(ctrl=0x000F))
    zigbee_end = builder.zigbee(1500, zb_payload(4, 31), offset=30e3)
    ble_end = builder.ble(zigbee_end + 1500, payload=ble_payload(10, 32))
    builder.ble(ble_end + 3000, payload=ble_payload(5, 33), offset=-20e3)
    ble = frontend.increment_for(BLE_IF)
    zigbee = frontend.increment_for(ZB_IF)
    retuned = frontend.increment_for(ZB_IF + 40e3)

    # Chain 1: low half alone, then the high half, mid-frame
    builder.write(3000, reg.NCO1_LO, retuned & 0xFFFF)
    builder.write(3403, reg.NCO1_HI, retuned >> 16)

    # Chain 1 restarts while streamed
    builder.write(4601, reg.CTRL, 0x000D)
    builder.write(4802, reg.CTRL, 0x000F)

    # Chain 0 streamed, then a second high write replaces the pending increment
    builder.write(5501, reg.CTRL, 0x0007)
    builder.write(6003, reg.NCO0_LO, 0x1234)
    builder.write(6003, reg.NCO0_HI, 0x00AB)
    builder.write(6003, reg.NCO0_LO, (ble + 5000) & 0xFFFF)
    builder.write(6003, reg.NCO0_HI, (ble + 5000) >> 16)
    builder.write(6600, reg.NCO0_LO, ble & 0xFFFF)
    builder.write(6600, reg.NCO0_HI, ble >> 16)
    builder.write(6600, reg.NCO1_LO, zigbee & 0xFFFF)
    builder.write(6600, reg.NCO1_HI, zigbee >> 16)

    # The BLE frame commits under the stream, which goes off once the commit has ended
    result = Listener().run(*builder.case())
    hits = hit_samples(result, BLE)
    builder.write(adc_index(hits[0] + 600), reg.CTRL, 0x0003)
    return builder.case()


def stream_commit():
    """The stream switched on and off while a commit stands."""
    builder = Builder(6400, 112, setup())
    end = builder.ble(300, payload=ble_payload(10, 34))
    builder.ble(end + 500, payload=ble_payload(10, 35), offset=30e3)
    result = Listener().run(*builder.case())
    hits = hit_samples(result, BLE)
    builder.write(adc_index(hits[0] + 100), reg.CTRL, 0x0007)
    builder.write(adc_index(hits[0] + 200), reg.CTRL, 0x0003)
    builder.write(adc_index(hits[1] - 100), reg.CTRL, 0x0007)
    builder.write(adc_index(hits[1] + 30), reg.CTRL, 0x0003)
    return builder.case()


def hold_ble():
    """A BLE frame, then a lone preamble that times out."""
    builder = Builder(3600, 106, setup())
    end = builder.ble(250, payload=ble_payload(6, 13))
    builder.ble(end + 400, bits=9)
    return builder.case()


def ble_edges():
    """Sync threshold at each frame's peak score (a hit) or one above it (no hit), over a range of levels."""
    builder = Builder(17000, 120, setup())
    edges = []
    start = 700
    for amplitude, offset, above in BLE_EDGE_FRAMES:
        end = builder.ble(start, payload=b"", amplitude=amplitude, offset=offset)
        edges.append((start, end, above))
        start = end + 300
    scores = ble_scores(builder)
    for start, end, above in edges:
        peak = int(scores[frame_samples(start, end)].max())
        builder.write(start - 150, reg.BLE_THRESH, (BLE_THRESH & 0xFF00) | (peak + above))
    return builder.case()


def zigbee_edges():
    """Lock threshold at each frame's peak accumulator or one above it, full scale included."""
    builder = Builder(28800, 121, setup(extra=[(reg.ZB_LEN, 0x7F00)]))
    edges = []
    start = 600
    for amplitude, offset, above in ZB_EDGE_FRAMES:
        end = builder.zigbee(start, b"", length=0, amplitude=amplitude, offset=offset)
        edges.append((start, builder.write(start - 200, reg.ZB_LOCK, 0x3FFF), above))
        start = end + 400
    set_zigbee_edges(builder, edges)
    return builder.case()


def placed(make, wanted, chains):
    """Move frames until their hits lie where wanted. make(shifts) builds the case with frame k moved by shifts[k]
    ADC samples, and wanted[k] is the hit of frame k (on chains[k]) counted from the hit of frame 0."""
    shifts = [0] * len(wanted)
    for _ in range(8):
        builder = make(shifts)
        result = Listener().run(*builder.case())
        hits = [hit_samples(result, BLE), hit_samples(result, ZIGBEE)]
        found = []
        for chain, offset in zip(chains, wanted):
            found.append(None if offset is None else hits[chain][chains[:len(found)].count(chain)])
        errors = [0 if offset is None else found[0] + offset - hit for offset, hit in zip(wanted, found)]
        if not any(errors):
            return builder, found
        shifts = [shift + 4 * error for shift, error in zip(shifts, errors)]
    raise AssertionError(f"hits {found}, wanted {wanted} from the first")


def replay_twice(zigbee_lag):
    """A BLE hit that fails its check, a second one 160 samples later, the first that the branch allows, failing
    too, and an 802.15.4 SFD zigbee_lag samples after the first hit, which the stopped 802.15.4 branch reads only
    after a failure. The first BLE frame ends after its access address, so the second one's preamble is sliced
    as its header."""

    def make(shifts):
        builder = Builder(7600, 114 + zigbee_lag, setup())
        zigbee_start = 400 + shifts[2]
        ble_start = 400 + 2540 - 4 * zigbee_lag - 656 + shifts[0]
        builder.ble(ble_start, pdu_type=7, payload=ble_payload(6, 40), bits=40)
        builder.ble(ble_start + 640 + shifts[1], pdu_type=7, payload=ble_payload(6, 41))
        builder.zigbee(zigbee_start, zb_payload(5, 42))
        return builder

    # The second BLE frame follows the first's access address at once, so it needs no placing of its own
    builder, _ = placed(make, [0, None, zigbee_lag], [BLE, BLE, ZIGBEE])
    return builder.case()


def replay_late():
    """An 802.15.4 frame that fails at its PHR, with a BLE hit 5 samples after its SFD: the held hit is 123 samples
    old when the check fails, so its stream starts after its header."""
    builder, _, _ = held_pairs(4800, 115, [400], [5])
    return builder.case()


def replay_skip():
    """BLE hits held under 802.15.4 checks that fail, 3 and 2 samples after the SFD: the first skips exactly its
    header and commits, the second would skip more and is dropped. A third, 5 samples after the SFD, fails its own
    header check while held, so it is dropped too."""
    builder, _, _ = held_pairs(14400, 118, [400, 5400, 10400], [3, 2, 5], held_types=[0, 0, 7])
    return builder.case()


def offset_chains(builder, at, offset):
    """Restart both chains ahead of ADC sample at, one of them offset ADC samples before the other: chain 0 when
    offset is positive."""
    builder.write(at, reg.CTRL, 0x0000)
    builder.write(at, reg.CTRL, 0x0001 if offset > 0 else 0x0002)
    builder.write(at + abs(offset), reg.CTRL, ENABLE)


def replay_offset():
    """BLE hits held under 802.15.4 checks that fail, with the chains off each other's decimation grid, so the
    loser writes its next sample between the winner's check sample and the failure. Each scene restarts both
    chains as OFFSET_SCENES gives. The last hit skips exactly its header and commits."""

    def make(shifts):
        builder = Builder(8800, 142, setup())
        for scene, ((offset, lag), shift) in enumerate(zip(OFFSET_SCENES, shifts)):
            at = OFFSET_SCENE_SAMPLES * scene
            offset_chains(builder, at, offset)
            zigbee_start = at + 200
            builder.zigbee(zigbee_start, b"", length=2)
            builder.ble(zigbee_start + 2560 + 4 * lag - 656 + shift, payload=ble_payload(6, 80 + scene))
        return builder

    # Frames and chain numbers restart in each scene, so hits are taken in the order they come
    shifts = [0] * len(OFFSET_SCENES)
    for _ in range(6):
        builder = make(shifts)
        result = Listener().run(*builder.case())
        ble_hits = [event[3] for event in result.events if event[2] == "held" and event[1] == BLE]
        zigbee_hits = [frame.hit for frame in result.frames if frame.chain == ZIGBEE]
        assert len(ble_hits) == len(zigbee_hits) == len(OFFSET_SCENES)
        errors = [lag - (ble - zigbee) for ble, zigbee, (_, lag) in zip(ble_hits, zigbee_hits, OFFSET_SCENES)]
        if not any(errors):
            return builder.case()
        shifts = [shift + 4 * error for shift, error in zip(shifts, errors)]
    raise AssertionError(f"BLE hits {ble_hits} for 802.15.4 hits {zigbee_hits}")


def replay_relock():
    """An 802.15.4 lock that runs out of boundaries while its branch catches up after a failed BLE check. The
    preamble goes on, so the samples after the dropping boundary start the accumulators again, the first of them
    while the line still rotates for the boundary. The next lock comes on that sample's phase one symbol later,
    and the SFD follows. A lock threshold of 600 brings the first lock early in the preamble."""
    extra = [(reg.ZB_LOCK, RELOCK_THRESHOLD)]
    symbols = frames.zb_symbols(zb_payload(5, 90), preamble_symbols=RELOCK_PREAMBLE_SYMBOLS)

    # the boundary that drops the lock, from the 802.15.4 frame alone
    alone = Builder(RELOCK_SAMPLES, 150, setup(extra=extra))
    alone.zigbee(400, b"", symbols=symbols)
    result = Listener().run(*alone.case())
    drop = next(event[4] for event in result.events if event[1] == ZIGBEE and event[2] == "drop")

    # a BLE frame of a rejected type that hits RELOCK_LAG samples before it
    ble_start = 4 * (drop - RELOCK_LAG) - 656
    for _ in range(6):
        builder = Builder(RELOCK_SAMPLES, 150, setup(extra=extra))
        builder.zigbee(400, b"", symbols=symbols)
        builder.ble(ble_start, pdu_type=7, payload=ble_payload(6, 91))
        result = Listener().run(*builder.case())
        error = drop - RELOCK_LAG - hit_samples(result, BLE)[0]
        if error == 0:
            return builder.case()
        ble_start += 4 * error
    raise AssertionError(f"BLE hit {hit_samples(result, BLE)}, wanted {drop - RELOCK_LAG}")


def frame_ends():
    """A BLE frame of 2 bytes and an 802.15.4 frame of 2 bytes that pass their checks. The converter stops right
    after the sample that completes each frame's last decimated sample, and restarts after a gap."""
    builder = Builder(6400, 141, setup(extra=[(reg.ZB_LEN, 0x7F00)]))
    end = builder.ble(200, payload=ble_payload(2, 76))
    builder.zigbee(end + 200, zb_payload(2, 77))
    for frame in Listener().run(*builder.case()).frames:
        builder.drain(int(frame.epoch.write_adc[frame.last]) + 1)
    return builder.case()


def zigbee_no_sfd():
    """An 802.15.4 preamble of zeros that runs past the twelfth boundary after its lock, then a frame 23 samples
    off its symbol phase."""
    builder = Builder(13600, 116, setup())
    end = builder.zigbee(300, b"", symbols=[0] * 24)
    builder.zigbee(end + 4 * (64 * 3 + 23), zb_payload(5, 74))
    return builder.case()


def zigbee_collision():
    """An 802.15.4 frame whose SFD is destroyed by a stronger frame that starts on it, 23 samples off its symbol
    phase. The second frame must be found."""
    builder = Builder(9600, 119, setup())
    builder.zigbee(300, zb_payload(5, 61))
    builder.zigbee(300 + 8 * 256 + 4 * 23, zb_payload(5, 62), amplitude=400)
    return builder.case()


def hold_aa():
    """A BLE frame whose hold must last through the access address, and frames whose access address is corrupted:
    eight wrong bits time the hold out, one wrong bit still hits."""
    extra = [(reg.BLE_AA_LO, DATA_AA & 0xFFFF), (reg.BLE_AA_HI, DATA_AA >> 16)]
    builder = Builder(8600, 117, setup(extra=extra))
    start = 250
    for access_address, offset in ((DATA_AA, 60e3), (DATA_AA ^ 0x00F0F000, -40e3), (DATA_AA ^ 0x80000000, 0.0)):
        start = builder.ble(start, pdu_type=6, payload=ble_payload(6, 60), access_address=access_address,
                            crc_init=DATA_CRC_INIT, offset=offset) + 600
    return builder.case()


# disables with a hold line high

HOLD_NAMES = {BLE: "hold_ble", ZIGBEE: "hold_zigbee"}
DISABLE = {BLE: 0x0002, ZIGBEE: 0x0001}
ENABLE = 0x0003


def hold_rise(builder, chain, after):
    """ADC sample in whose slot a chain's hold line first rises from ADC sample after on, with the writes made so
    far."""
    slots, writes = builder.case()
    result = Listener().run(slots, writes)
    first = builder.slot_of[after]
    slot = min(event[0] for event in result.events
               if event[2] == HOLD_NAMES[chain] and event[3] == 1 and event[0] >= first)
    return next(n for n, at in builder.slot_of.items() if at == slot)


def idle_disable(builder, at, chain):
    """A plain disable after IDLE_SLOTS empty slots, so that the bench holds the hold line's fall to one edge."""
    builder.write(at, reg.CTRL, DISABLE[chain])
    builder.drain(at, IDLE_SLOTS)


def disable_scenes(builder, chain, scenes, step_at, enable_after):
    """Disable a chain in the frames of scenes, a list of (start, mode) in time order. A plain scene disables and
    enables the chain in one step, step_at ADC samples after its hold line rises, with both branches idle. The
    others disable it behind the sample that raises the hold, or IN_STREAM_LAG samples later in the running
    stream, and enable it again enable_after ADC samples after the rise."""
    for start, mode in scenes:
        rise = hold_rise(builder, chain, start)
        if mode == PLAIN:
            idle_disable(builder, rise + step_at, chain)
            builder.write(rise + step_at, reg.CTRL, ENABLE)
        else:
            lag = IN_STREAM_LAG if mode == IN_STREAM else 1
            builder.write(rise + lag, reg.CTRL, DISABLE[chain], mode)
            builder.write(rise + enable_after, reg.CTRL, ENABLE)


def disable_ble():
    """The BLE listener disabled with hold_ble high in the access address: first while the 802.15.4 branch is
    locked on a frame that then commits, then as disable_scenes lists. Each of these BLE frames ends after its
    access address. A last frame is found."""
    builder = Builder(9000, 131, setup(extra=[(reg.ZB_LEN, 0x7F00)]))
    builder.zigbee(300, b"", length=0)
    scenes = [(3800, PLAIN), (4600, ON_RISE), (5400, IN_FLIGHT), (6200, IN_STREAM)]
    for start in [1400] + [start for start, _ in scenes]:
        builder.ble(start, bits=40)
    builder.ble(7000, payload=ble_payload(1, 73))

    # in the access address, with hold_zigbee high, and enabled again after the frame
    rise = hold_rise(builder, BLE, 1400)
    idle_disable(builder, rise + 64, BLE)
    builder.write(rise + 600, reg.CTRL, ENABLE)

    disable_scenes(builder, BLE, scenes, 400, 600)
    return builder.case()


def disable_zigbee():
    """The 802.15.4 listener disabled while locked: first with hold_ble high on a BLE frame that then commits,
    then as disable_scenes lists. The frame disabled in one step has a preamble of 14 symbols, whose rest locks
    the branch again after the restart, and it commits. The last scene is a preamble alone, disabled in the
    running stream."""
    builder = Builder(17200, 132, setup(extra=[(reg.ZB_LEN, 0x7F00)]))
    builder.zigbee(300, b"", length=0)
    builder.ble(1400, payload=ble_payload(1, 72))
    scenes = [(3800, ON_RISE), (7000, IN_FLIGHT), (10200, PLAIN)]
    for start, _ in scenes[:2]:
        builder.zigbee(start, b"", length=0)
    builder.zigbee(scenes[2][0], b"", symbols=frames.zb_symbols(b"", 0, preamble_symbols=14))
    builder.zigbee(15000, b"", symbols=[0] * 8)

    # with hold_ble high, and enabled again after the first 802.15.4 frame
    rise = hold_rise(builder, BLE, 1400)
    idle_disable(builder, rise + 64, ZIGBEE)
    builder.write(3500, reg.CTRL, ENABLE)

    disable_scenes(builder, ZIGBEE, scenes, 64, 1700)
    disable_scenes(builder, ZIGBEE, [(15000, IN_STREAM)], 64, 800)
    return builder.case()


def disable_catch_up():
    """The BLE listener disabled while its branch catches up on its history. Its hold rises under an 802.15.4 frame
    that commits and then fails its PHR check, and the ADC stream stops at the check, so the branch still works
    for hundreds of cycles after the last sample when the disable is performed."""
    # the hit comes from the 802.15.4 frame alone, since a builder draws its samples once
    alone = Builder(3600, 133, setup())
    alone.zigbee(200, b"", length=2)
    zigbee_hit = hit_samples(Listener().run(*alone.case()), ZIGBEE)[0]

    # a BLE preamble that ends 40 samples after the hit
    builder = Builder(3600, 133, setup())
    builder.zigbee(200, b"", length=2)
    builder.ble(adc_index(zigbee_hit + 40) - 16 * 9, bits=9)
    check = adc_index(zigbee_hit + CHECK_OFFSET[ZIGBEE])
    builder.write(check + 1, reg.CTRL, DISABLE[BLE])
    builder.write(check + 200, reg.CTRL, ENABLE)
    return builder.case()


def bench_events(writes, result):
    """Events of the model as the bench sees them. The sample of the slot before an IN_FLIGHT disable is still
    in the chain when the core takes the write, so the hold that the model raises on it never shows, nor its fall
    at the disable. Around both timed kinds of disable the other hold line must keep its level."""
    hidden = []
    for slot, entries in writes.items():
        for write in entries:
            mode = getattr(write, "mode", PLAIN)
            if mode == PLAIN:
                continue
            chain = BLE if write[1] == DISABLE[BLE] else ZIGBEE
            other = [event[0] for event in result.events if event[2] == HOLD_NAMES[1 - chain]]
            assert not any(abs(at - slot) <= 16 for at in other), f"{HOLD_NAMES[1 - chain]} moves near slot {slot}"
            if mode == IN_FLIGHT:
                hidden += [(slot - 1, HOLD_NAMES[chain], 1), (slot, HOLD_NAMES[chain], 0)]
    events = [event for event in result.events if (event[0], event[2], event[3]) not in hidden]
    assert len(events) == len(result.events) - len(hidden)
    return events


CASE_BUILDERS = {
    "workload": workload,
    "one_listener": one_listener,
    "ble_ch37": lambda: ble_channel(37),
    "ble_ch38": lambda: ble_channel(38),
    "ble_ch39": lambda: ble_channel(39),
    "ble_ch10": lambda: ble_channel(10),
    "zb_offsets": zb_offsets,
    "replay_zb": replay_zb,
    "replay_ble": replay_ble,
    "hold_ble": hold_ble,
    "replay_held": replay_held,
    "replay_limit": replay_limit,
    "frame_writes": frame_writes,
    "stream_writes": stream_writes,
    "stream_commit": stream_commit,
    "zigbee_sfd": zigbee_sfd,
    "ble_edges": ble_edges,
    "zigbee_edges": zigbee_edges,
    "replay_twice": lambda: replay_twice(190),
    "replay_twice_early": lambda: replay_twice(40),
    "replay_late": replay_late,
    "replay_skip": replay_skip,
    "zigbee_no_sfd": zigbee_no_sfd,
    "zigbee_collision": zigbee_collision,
    "hold_aa": hold_aa,
    "disable_ble": disable_ble,
    "disable_zigbee": disable_zigbee,
    "disable_catch_up": disable_catch_up,
    "replay_offset": replay_offset,
    "frame_ends": frame_ends,
    "replay_relock": replay_relock,
}

EXPECTED_COMMITS = {
    "workload": [1, 2, 1],
    "one_listener": [1],
    "ble_ch37": [1],
    "ble_ch38": [1],
    "ble_ch39": [1],
    "ble_ch10": [1],
    "zb_offsets": [2, 2, 2],
    "replay_zb": [1, 2],
    "replay_ble": [2, 1],
    "hold_ble": [1],
    "replay_held": [2, 1, 2, 1, 1, 2, 2],
    "replay_limit": [2, 1],
    "frame_writes": [1, 1, 1, 1, 2, 1, 1, 2, 2, 1, 1],
    "stream_writes": [2, 1, 1],
    "stream_commit": [1, 1],
    "zigbee_sfd": [2],
    "ble_edges": [1] * 7,
    "zigbee_edges": [2] * 6,
    "replay_twice": [1, 1, 2],
    "replay_twice_early": [1, 2],
    "replay_late": [2, 1],
    "replay_skip": [2, 1, 2, 2],
    "zigbee_no_sfd": [2],
    "zigbee_collision": [2],
    "hold_aa": [1, 1],
    "disable_ble": [2, 1],
    "disable_zigbee": [1, 2],
    "disable_catch_up": [2],
    "replay_offset": [2, 1, 2, 1],
    "frame_ends": [1, 2],
    "replay_relock": [1, 2],
}

# model notes that a case means to raise
EXPECTED_NOTES = {
    "replay_skip": ["held hit at sample 1987 needs 65 skipped samples, dropped"],
}

AGC_HOLD = {"hold_ble": 2, "hold_zigbee": 3}

# registers that tell the link layer about the last frame
FINAL_REGISTERS = ["FRAME_SKIP", "BLE_HEADER", "ZB_PHR"]

# final register values that follow from the frames sent: the held BLE hit, 5 samples after the SFD, skips 62
# samples, the last held hit off the grid skips 64, and the last BLE headers are type 0 or 7, length 6 or 2
EXPECTED_REGISTERS = {
    "replay_late": {"FRAME_SKIP": 62, "BLE_HEADER": 0x0600},
    "replay_skip": {"FRAME_SKIP": 0, "BLE_HEADER": 0x0607},
    "replay_offset": {"FRAME_SKIP": 64, "BLE_HEADER": 0x0600},
    "frame_ends": {"FRAME_SKIP": 0, "BLE_HEADER": 0x0200, "ZB_PHR": 0x02},
}


# files

def write_case(directory, name, adc, writes, result):
    directory.mkdir(parents=True, exist_ok=True)
    lines = []
    for slot in sorted(writes):
        for write in writes[slot]:
            # a write's mode goes in the top digit of its slot
            mode = getattr(write, "mode", PLAIN)
            prefix = f"{mode:X}{slot:05X}" if slot else ""
            lines.append(f"{prefix}{write[0]:02X}{write[1]:04X}")
    lines.append("FFFFFF")
    (directory / f"{name}.regs.hex").write_text("\n".join(lines) + "\n")
    lines = []
    for sample in adc:
        if sample is GAP:
            lines.append("100000")
        else:
            i, q = sample
            lines.append(f"{((q & 0x3FF) << 10) | (i & 0x3FF):05X}")
    (directory / f"{name}.adc.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{word:08X}" for word in result.words] + ["FFFFFFFF"]
    (directory / f"{name}.out.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{commit:X}" for commit in result.commits] + ["F"]
    (directory / f"{name}.commits.hex").write_text("\n".join(lines) + "\n")

    # Hold edges on agc_ctrl, as the level at the end of each slot
    level = {bit: 0 for bit in AGC_HOLD.values()}
    changes = {}
    for slot, _, kind, value, _ in bench_events(writes, result):
        if kind in AGC_HOLD:
            changes.setdefault(slot, {})[AGC_HOLD[kind]] = value
    lines = []
    for slot in sorted(changes):
        for bit, value in sorted(changes[slot].items()):
            if value != level[bit]:
                level[bit] = value
                lines.append(f"{slot:06X}{bit:X}{value:X}")
    lines.append("FFFFFFFF")
    (directory / f"{name}.agc.hex").write_text("\n".join(lines) + "\n")

    # Phase of each commit's first word, and registers read at the end
    lines = [f"{getattr(frame, 'skip', 0) % 64:02X}" for frame in result.frames] + ["FF"]
    (directory / f"{name}.frames.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{address:02X}{value:04X}" for address, value in result.final] + ["FFFFFF"]
    (directory / f"{name}.final.hex").write_text("\n".join(lines) + "\n")

    # Commit and word index of the last word of each frame that passed its check
    lines = [f"{commit:04X}{index:06X}" for commit, index in last_words(result)] + ["FFFFFF"]
    (directory / f"{name}.ends.hex").write_text("\n".join(lines) + "\n")


def last_words(result):
    """Commit number and index in the output stream of the last word of each frame that passed its check. A frame
    whose last sample came under stream mode sent no last word and has no entry."""
    ends = []
    for commit, frame in enumerate(result.frames):
        # An 802.15.4 frame of length 0 keeps its commit until the check after sample hit + 128, so its last word
        # leaves before the commit falls
        if frame.chain == ZIGBEE and frame.length == 0:
            continue
        if frame.passed and frame.sent == frame.last:
            ends.append((commit, frame.word))
    return ends


def build(name, history_depth=64):
    adc, writes = CASE_BUILDERS[name]()
    listener = Listener(history_depth)
    result = listener.run(adc, writes)
    addresses = [reg.FAILS] + [getattr(reg, name) for name in FINAL_REGISTERS if hasattr(reg, name)]
    result.final = [(address, listener.registers.read(address)) for address in addresses]
    if listener.committed is not None or listener.queue:
        result.notes.append("a commit or its stream is still open at the end")
    return adc, writes, result


def expected(name, result):
    notes = [note.split(": ", 1)[1] for note in result.notes]
    final = dict(result.final)
    registers = all(final.get(getattr(reg, register), value) == value
                    for register, value in EXPECTED_REGISTERS.get(name, {}).items() if hasattr(reg, register))
    return result.commits == EXPECTED_COMMITS[name] and notes == EXPECTED_NOTES.get(name, []) and registers


def main():
    directory = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    total = 0
    failed = False
    for name in CASE_BUILDERS:
        adc, writes, result = build(name)
        total += len(adc)
        passed = [frame.passed for frame in result.frames]
        status = "ok" if expected(name, result) else "UNEXPECTED"
        failed |= status != "ok"
        print(f"{name:14s} {len(adc):6d} slots, {len(result.words):5d} words, commits {result.commits}, "
              f"checks {passed} {status}")
        write_case(directory, name, adc, writes, result)
    print(f"{total} slots in all")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
