"""Whole block at sample level: chains, histories, branches, arbiter and output stream."""

from dataclasses import dataclass, field

import numpy as np

from . import frontend
from .ble import BleBranch
from .registers import Registers
from .zigbee import ZigbeeBranch

BLE = 0
ZIGBEE = 1
PROTOCOL = {BLE: 1, ZIGBEE: 2}
CHECK_OFFSET = {BLE: 63, ZIGBEE: 128}
ALWAYS_SENT = {BLE: 64, ZIGBEE: 128}
STOP_MARGIN = 8
# samples from the hit to the first one after the header (BLE) or the PHR (802.15.4)
HEADER_SPAN = {BLE: 64, ZIGBEE: 128}


def frame_length(chain, length):
    if chain == BLE:
        return 64 + 32 * (length + 3)
    return 128 + 128 * length


@dataclass
class Epoch:
    """Samples of one chain from one restart."""
    first: int
    samples_i: list = field(default_factory=list)
    samples_q: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    adc_index: list = field(default_factory=list)
    slot: list = field(default_factory=list)
    yi: np.ndarray = None
    yq: np.ndarray = None
    write_slot: np.ndarray = None
    write_adc: np.ndarray = None


@dataclass
class Frame:
    chain: int
    epoch: Epoch
    hit: int
    last: int
    check: int
    passed: bool = None
    length: int = None
    skip: int = 0
    # sample behind the frame's latest word on the stream, and that word's index
    sent: int = None
    word: int = None


class Port:
    """A branch, its chain's current epoch and its read position."""

    def __init__(self, chain, branch):
        self.chain = chain
        self.branch = branch
        self.epoch = None
        self.read = 0
        self.held = False
        self.stopped = False
        self.deferred = False

    def restart_later(self, epoch, read):
        """Deliver from sample read on, and clear the branch when that sample reaches it, as the restart flag
        that comes with the sample does. Until then the branch keeps its hold outputs."""
        self.epoch = epoch
        self.read = read
        self.held = False
        self.stopped = False
        self.deferred = True

    def restart(self, epoch, read):
        """Clear the branch and deliver from sample read of the epoch on."""
        self.epoch = epoch
        self.read = read
        self.held = False
        self.stopped = False
        self.deferred = False
        events = []
        if getattr(self.branch, "hold", False):
            events.append(("hold_ble", 0))
        if getattr(self.branch, "mode", None) == "locked":
            events.append(("hold_zigbee", 0))
        self.branch.restart()
        return events


@dataclass
class Result:
    words: list
    commits: list
    events: list
    frames: list
    chain_samples: list
    notes: list


class Listener:
    """Runs a whole stimulus: ADC slots (None for a gap) and register writes.

    writes maps a slot to a list of (address, data) applied before that slot's
    sample; writes at slot 0 are the ones made after reset.
    """

    branch_types = (BleBranch, ZigbeeBranch)

    def __init__(self, history_depth=64):
        self.depth = history_depth

    # front end
    def _chains(self, adc, writes):
        registers = Registers()
        epochs = [[], []]
        current = [None, None]
        active = [0, 0]
        pending = [None, None]
        for chain in (BLE, ZIGBEE):
            current[chain] = Epoch(first=0)
            epochs[chain].append(current[chain])
        adc_count = 0
        for slot, sample in enumerate(adc):
            for address, data in writes.get(slot, []):
                for effect in registers.write(address, data):
                    if effect[0] == "load":
                        pending[effect[1]] = effect[2]
                    if effect[0] == "enable":
                        chain = effect[1]
                        current[chain] = Epoch(first=adc_count)
                        epochs[chain].append(current[chain])
                        active[chain] = registers.increment(chain)
                        pending[chain] = None
            if sample is None:
                continue
            for chain in (BLE, ZIGBEE):
                if not registers.enabled(chain):
                    continue
                if pending[chain] is not None:
                    active[chain] = pending[chain]
                    pending[chain] = None
                epoch = current[chain]
                epoch.samples_i.append(sample[0])
                epoch.samples_q.append(sample[1])
                epoch.steps.append(active[chain])
                epoch.adc_index.append(adc_count)
                epoch.slot.append(slot)
            adc_count += 1
        for chain in (BLE, ZIGBEE):
            for epoch in epochs[chain]:
                epoch.yi, epoch.yq = frontend.run_chain(epoch.samples_i, epoch.samples_q, epoch.steps)
                n = frontend.TAPS - 1 + frontend.DECIMATION * np.arange(len(epoch.yi))
                epoch.write_slot = np.asarray(epoch.slot, dtype=np.int64)[n] if len(n) else n
                epoch.write_adc = np.asarray(epoch.adc_index, dtype=np.int64)[n] if len(n) else n
        return epochs

    def run(self, adc, writes=None):
        writes = writes or {}
        epochs = self._chains(adc, writes)
        registers = Registers()
        ble_type, zigbee_type = self.branch_types
        ports = [Port(BLE, ble_type(registers)), Port(ZIGBEE, zigbee_type(registers))]
        epoch_index = [0, 0]
        for chain in (BLE, ZIGBEE):
            ports[chain].epoch = epochs[chain][0]
        written = [0, 0]

        self.registers = registers
        self.events = []
        self.commits = []
        self.frames = []
        self.notes = []
        self.committed = None
        self.held_hit = None
        self.queue = []
        self.words = []

        for slot, _ in enumerate(adc):
            self.slot = slot
            for address, data in writes.get(slot, []):
                for effect in registers.write(address, data):
                    self._register_effect(effect, ports, epochs, epoch_index, written)

            # history writes
            new = [None, None]
            for chain in (BLE, ZIGBEE):
                epoch = ports[chain].epoch
                if written[chain] < len(epoch.yi) and epoch.write_slot[written[chain]] == slot:
                    new[chain] = written[chain]
                    written[chain] += 1

            if registers.stream_en:
                chain = registers.stream_sel
                if new[chain] is not None:
                    s = new[chain]
                    epoch = ports[chain].epoch
                    self.words.append(self._word(epoch, s, s % 64, 0))

            # branch delivery, one sample per slot
            hits = []
            checks = []
            for chain in (BLE, ZIGBEE):
                port = ports[chain]
                if not registers.enabled(chain):
                    continue
                if port.read >= written[chain]:
                    continue
                if self._blocked(port):
                    if not port.stopped:
                        port.stopped = True
                        self.events.append((slot, chain, "stopped", port.read, port.read))
                    continue
                port.stopped = False
                s = port.read
                age = written[chain] - 1 - s
                if age >= self.depth:
                    self.notes.append(f"slot {slot}: chain {chain} branch reads sample {s}, {age} samples old")
                port.read += 1
                if port.deferred:
                    for name, value in port.restart(port.epoch, port.read):
                        self._event(name, value)
                epoch = port.epoch
                events = port.branch.step(s, int(epoch.yi[s]), int(epoch.yq[s]))
                if chain == BLE:
                    registers.ble_header = port.branch.header_register
                for event in events:
                    kind = event[0]
                    if kind == "hit":
                        hits.append((chain, s))
                    elif kind == "check":
                        checks.append((chain, event))
                    elif kind in ("hold_ble", "hold_zigbee"):
                        self._event(kind, event[1])
                    else:
                        self.events.append((slot, chain, kind, event[1], s))

            for chain, event in checks:
                self._check(chain, event, ports, written)
            if len(hits) == 2 and registers.tie_zb:
                hits.reverse()
            for chain, s in hits:
                self._hit(chain, s, ports)

            # frame end
            frame = self.committed
            if frame is not None and frame.passed and written[frame.chain] > frame.last:
                self._end(ports, written)

            self._stream(written)
            self._status(ports)

        return Result(words=list(self.words),
                      commits=list(self.commits), events=list(self.events), frames=list(self.frames),
                      chain_samples=[[(e.yi, e.yq) for e in epochs[c]] for c in (BLE, ZIGBEE)],
                      notes=list(self.notes))

    # arbiter
    def _blocked(self, port):
        frame = self.committed
        if frame is None or port.chain == frame.chain:
            return False
        if frame.passed:
            return True
        check_adc = frame.epoch.write_adc[frame.check] if frame.check < len(frame.epoch.write_adc) else None
        if check_adc is None:
            check_adc = frame.epoch.first + frontend.TAPS - 1 + frontend.DECIMATION * frame.check
        sample_adc = port.epoch.write_adc[port.read]
        return sample_adc >= check_adc - 4 * (self.depth - STOP_MARGIN)

    def _commit(self, chain, s, port, skip=0, verdict=None):
        frame = Frame(chain=chain, epoch=port.epoch, hit=s, last=s + ALWAYS_SENT[chain] - 1,
                      check=s + CHECK_OFFSET[chain], skip=skip)
        if verdict is not None:
            frame.passed = True
            frame.length = verdict
            frame.last = s + frame_length(chain, verdict) - 1
        self.committed = frame
        self.frames.append(frame)
        self.commits.append(PROTOCOL[chain])
        self.registers.commits[chain] = (self.registers.commits[chain] + 1) & 0xFF
        self.registers.frame_skip = skip
        self.queue.append([frame, s + skip])
        self._event("commit_ble" if chain == BLE else "commit_zigbee", 1)

    def _uncommit(self):
        frame = self.committed
        self.committed = None
        self._event("commit_ble" if frame.chain == BLE else "commit_zigbee", 0)

    def _hit(self, chain, s, ports):
        port = ports[chain]
        if self.committed is None:
            self._commit(chain, s, port)
            return
        frame = self.committed
        if chain != frame.chain and frame.passed is None and not port.held:
            self.held_hit = (chain, s, None)
            port.held = True
            self.events.append((self.slot, chain, "held", s, s))
            return
        self.events.append((self.slot, chain, "dropped", s, s))

    def _check(self, chain, event, ports, written):
        if chain == ZIGBEE:
            self.registers.zb_phr = event[4]
        frame = self.committed
        passed, length = event[1], event[2]
        if self.held_hit is not None and self.held_hit[0] == chain and self.held_hit[2] is None:
            self._held_check(ports[chain], passed, length)
            return
        if frame is None or frame.chain != chain or frame.passed is not None:
            return
        frame.passed = passed
        frame.length = length
        loser = ports[1 - chain]
        if passed:
            frame.last = frame.hit + frame_length(chain, length) - 1
            if self.held_hit is not None:
                self.events.append((self.slot, self.held_hit[0], "dropped", self.held_hit[1], self.held_hit[1]))
            self.held_hit = None
            return
        self.registers.fails[chain] = (self.registers.fails[chain] + 1) & 0xFF
        self._uncommit()
        loser.held = False
        if self.held_hit is None:
            return
        held_chain, s, verdict = self.held_hit
        self.held_hit = None
        skip = max(0, written[held_chain] - (self.depth - 2) - s)
        if skip > HEADER_SPAN[held_chain]:
            self.notes.append(f"slot {self.slot}: held hit at sample {s} needs {skip} skipped samples, dropped")
            self.events.append((self.slot, held_chain, "dropped", s, s))
            loser.restart_later(loser.epoch, written[held_chain])
            return
        self._commit(held_chain, s, loser, skip, verdict)

    def _held_check(self, port, passed, length):
        """The held hit's own check: a failure drops it, a pass is kept for its commit."""
        chain, s, _ = self.held_hit
        if passed:
            self.held_hit = (chain, s, length)
            return
        self.held_hit = None
        port.held = False
        self.events.append((self.slot, chain, "dropped", s, s))

    def _end(self, ports, written):
        frame = self.committed
        self._uncommit()
        if self.held_hit is not None:
            self.events.append((self.slot, self.held_hit[0], "dropped", self.held_hit[1], self.held_hit[1]))
            self.held_hit = None
        loser = ports[1 - frame.chain]
        loser.restart_later(loser.epoch, written[loser.chain])

    def _register_effect(self, effect, ports, epochs, epoch_index, written):
        kind = effect[0]
        if kind == "release":
            if self.committed is not None:
                frame = self.committed
                frame.last = min(frame.last, written[frame.chain] - 1)
                frame.passed = True if frame.passed is None else frame.passed
                self._end(ports, written)
        elif kind == "disable":
            chain = effect[1]
            if self.committed is not None and self.committed.chain == chain:
                frame = self.committed
                frame.last = min(frame.last, written[chain] - 1)
                self._end(ports, written)
            for name, value in ports[chain].restart(ports[chain].epoch, written[chain]):
                self._event(name, value)
        elif kind == "enable":
            chain = effect[1]
            if chain == BLE:
                ports[BLE].branch.header_register = 0
                self.registers.ble_header = 0
            else:
                self.registers.zb_phr = 0
            epoch_index[chain] += 1
            written[chain] = 0
            for name, value in ports[chain].restart(epochs[chain][epoch_index[chain]], 0):
                self._event(name, value)

    # output stream
    def _word(self, epoch, s, phase, protocol):
        i = int(epoch.yi[s]) & 0xFFF
        q = int(epoch.yq[s]) & 0xFFF
        return (phase << 26) | (protocol << 24) | (q << 12) | i

    def _stream(self, written):
        """Send at most one queued sample per slot, oldest frame first."""
        while self.queue:
            frame, s = self.queue[0]
            if s > frame.last and (frame.passed is not None or self.committed is not frame):
                self.queue.pop(0)
                continue
            break
        if not self.queue:
            return
        frame, s = self.queue[0]
        if s > frame.last or s >= written[frame.chain] or frame.epoch is not None and s >= len(frame.epoch.yi):
            return
        age = written[frame.chain] - 1 - s
        if age >= self.depth:
            self.notes.append(f"slot {self.slot}: stream sample {s} is {age} samples old")
        if not self.registers.stream_en:
            frame.sent = s
            frame.word = len(self.words)
            self.words.append(self._word(frame.epoch, s, (s - frame.hit) % 64, PROTOCOL[frame.chain]))
        self.queue[0][1] = s + 1

    def _status(self, ports):
        frame = self.committed
        status = 0
        if frame is not None:
            status |= 1 | (frame.chain << 1)
            if frame.passed:
                status |= 4
        if self.held_hit is not None:
            status |= 8
        if ports[BLE].branch.hold:
            status |= 16
        if ports[ZIGBEE].branch.mode == "locked":
            status |= 32
        self.registers.status = status

    def _event(self, name, value):
        self.events.append((self.slot, None, name, value, None))
