"""BLE branch: discriminator, sync correlator, preamble detector and header check."""

import functools

from . import frames

WINDOW = 160
PREAMBLE = 32
SAMPLES_PER_SYMBOL = 4
HOLD_SAMPLES = 128
HEADER_BITS = 16
CHECK_OFFSET = 63


@functools.lru_cache(maxsize=16)
def template(access_address):
    """160 template bits as an integer, bit t = T[t]."""
    aa_bits = frames.bits_lsb_first(access_address, 32)
    preamble = [aa_bits[0] if k % 2 == 0 else 1 - aa_bits[0] for k in range(8)]
    value = 0
    for u, bit in enumerate(preamble + aa_bits):
        if bit:
            value |= ((1 << SAMPLES_PER_SYMBOL) - 1) << (SAMPLES_PER_SYMBOL * u)
    return value


class BleBranch:
    """Sample-level BLE detector; step() returns the events of one sample."""

    def __init__(self, config):
        self.config = config
        # BLE_HEADER: sliced bits shift in from bit 15, kept across a restart of the branch
        self.header_register = 0
        self.restart()

    def restart(self):
        self.previous = (0, 0)
        self.window = 0
        self.fill = 0
        self.hold = False
        self.since_preamble = 0
        self.header = None

    def step(self, s, yi, yq):
        events = []
        config = self.config
        pi, pq = self.previous
        self.previous = (yi, yq)
        bit = 1 if pi * yq - pq * yi >= 0 else 0

        self.window = (self.window >> 1) | (bit << (WINDOW - 1))
        self.fill += 1

        # header slicing after a hit
        if self.header is not None:
            offset = s - self.header["hit"]
            if offset % SAMPLES_PER_SYMBOL == 2 and offset < SAMPLES_PER_SYMBOL * HEADER_BITS:
                white = self.header["white"][len(self.header["bits"])]
                self.header_register = ((bit ^ white) << (HEADER_BITS - 1)) | (self.header_register >> 1)
                self.header["bits"].append(bit)
            if offset == CHECK_OFFSET:
                events.append(self._check())
                self.header = None

        # sync correlator
        reference = template(config.ble_aa)
        hit = False
        if self.fill >= WINDOW:
            score = WINDOW - bin(self.window ^ reference).count("1")
            hit = score >= config.ble_sync_thr
        if hit:
            events.append(("hit", s))
            if self.hold:
                events.append(("hold_ble", 0))
            self.hold = False
            self.fill = 0
            self.header = {"hit": s, "bits": [], "channel": config.ble_chan,
                           "white": frames.whitening(config.ble_chan, HEADER_BITS)}
            return events

        # preamble detector
        met = False
        if self.fill >= PREAMBLE:
            newest = self.window >> (WINDOW - PREAMBLE)
            pscore = PREAMBLE - bin(newest ^ (reference & ((1 << PREAMBLE) - 1))).count("1")
            met = pscore >= config.ble_pre_thr
        if met:
            if not self.hold:
                events.append(("hold_ble", 1))
            self.hold = True
            self.since_preamble = 0
        elif self.hold:
            self.since_preamble += 1
            if self.since_preamble >= HOLD_SAMPLES:
                self.hold = False
                events.append(("hold_ble", 0))
        return events

    def _check(self):
        config = self.config
        white = frames.whitening(self.header["channel"], HEADER_BITS)
        value = 0
        for j, (bit, w) in enumerate(zip(self.header["bits"], white)):
            value |= (bit ^ w) << j
        pdu_type = value & 0xF
        length = value >> 8
        passed = length <= config.ble_maxlen and (config.ble_typemask >> pdu_type) & 1 == 1
        return ("check", passed, length, pdu_type, value)
