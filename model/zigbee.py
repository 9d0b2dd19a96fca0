"""802.15.4 branch: quantizer, segmented correlator, preamble lock, SFD and PHR."""

import numpy as np

from . import frames

LINE = 64
SEGMENT = 8
SYMBOL_SAMPLES = 64
BOUNDARY_LIMIT = 12
ACC_BITS = 14
SFD_FIRST = 7
SFD_SECOND = 10


def templates():
    chips = frames.ZB_CHIPS_ZERO
    t = np.arange(LINE)
    template_i = np.array([2 * chips[2 * (k // 4)] - 1 for k in t], dtype=np.int64)
    template_q = np.array([2 * chips[2 * (((k - 2) % LINE) // 4) + 1] - 1 for k in t], dtype=np.int64)
    return template_i, template_q


TEMPLATE_I, TEMPLATE_Q = templates()


def quantize(value):
    return max(-8, min(7, value >> 7))


def magnitude(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def segment_sums(zi, zq):
    """A, B, C, D for each of the 8 segments of a 64-sample window."""
    shape = (LINE // SEGMENT, SEGMENT)
    ti = TEMPLATE_I.reshape(shape)
    tq = TEMPLATE_Q.reshape(shape)
    zi = zi.reshape(shape)
    zq = zq.reshape(shape)
    a = (zi * ti).sum(axis=1)
    b = (zq * tq).sum(axis=1)
    c = (zq * ti).sum(axis=1)
    d = (zi * tq).sum(axis=1)
    return a, b, c, d


def correlate(zi, zq):
    a, b, c, d = segment_sums(zi, zq)
    return int(magnitude(a + b, c - d).sum())


def despread(zi, zq):
    """Symbol of a window: largest of 8 direct and 8 conjugate scores, ties to the lower number."""
    scores = []
    for r in range(8):
        a, b, c, d = segment_sums(np.roll(zi, -SEGMENT * r), np.roll(zq, -SEGMENT * r))
        scores.append((int(magnitude(a + b, c - d).sum()), r))
        scores.append((int(magnitude(a - b, c + d).sum()), r + 8))
    best = max(score for score, _ in scores)
    return min(symbol for score, symbol in scores if score == best)


class ZigbeeBranch:
    """Sample-level 802.15.4 detector; step() returns the events of one sample."""

    def __init__(self, config):
        self.config = config
        self.restart()

    def restart(self):
        self.line_i = np.zeros(LINE, dtype=np.int64)
        self.line_q = np.zeros(LINE, dtype=np.int64)
        self.fill = 0
        self.clear_search()

    def clear_search(self):
        self.accumulator = np.zeros(LINE, dtype=np.int64)
        self.mode = "search"
        self.boundary = None
        self.boundaries = 0
        self.armed = False
        self.hit = None
        self.phr = []

    def step(self, s, yi, yq):
        events = []
        self.line_i = np.roll(self.line_i, -1)
        self.line_q = np.roll(self.line_q, -1)
        self.line_i[-1] = quantize(yi)
        self.line_q[-1] = quantize(yq)
        self.fill += 1
        if self.fill < LINE:
            return events

        if self.mode == "search":
            phase = s % LINE
            value = int(self.accumulator[phase])
            value = value - (value >> 3) + correlate(self.line_i, self.line_q)
            self.accumulator[phase] = value
            if value >= self.config.zb_lock_thr:
                self.mode = "locked"
                self.boundary = s + SYMBOL_SAMPLES
                self.boundaries = 0
                self.armed = False
                events.append(("lock", s))
                events.append(("hold_zigbee", 1))
            return events

        if s != self.boundary:
            return events
        self.boundary += SYMBOL_SAMPLES
        symbol = despread(self.line_i, self.line_q)
        events.append(("symbol", symbol))

        if self.mode == "locked":
            self.boundaries += 1
            if self.armed and symbol == SFD_SECOND:
                self.mode = "phr"
                self.hit = s
                events.append(("hold_zigbee", 0))
                events.append(("hit", s))
                return events
            if not self.armed and symbol == 0:
                pass
            elif not self.armed and symbol == SFD_FIRST:
                self.armed = True
            else:
                return events + self._drop()
            if self.boundaries >= BOUNDARY_LIMIT:
                return events + self._drop()
            return events

        self.phr.append(symbol)
        if len(self.phr) == 2:
            phr = self.phr[0] | (self.phr[1] << 4)
            length = phr & 0x7F
            config = self.config
            passed = config.zb_len_min <= length <= config.zb_len_max
            events.append(("check", passed, length, None, phr))
            self.clear_search()
        return events

    def _drop(self):
        self.clear_search()
        return [("drop", None), ("hold_zigbee", 0)]
