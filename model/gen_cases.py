"""Write the testbench cases in tests/cases/ from generated frames and the model."""

import pathlib
import sys

from . import frames
from . import frontend
from . import registers as reg
from .listener import Listener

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


class Builder:
    """One case: a scene of frames, the register writes and the ADC slots."""

    def __init__(self, length, seed, writes):
        self.scene = frames.Scene(length, noise=NOISE, seed=seed)
        self.writes = writes
        self.gaps = []

    def ble(self, start, channel=37, pdu_type=0, payload=b"\x01\x02\x03\x04\x05\x06", offset=0.0,
            access_address=frames.ADVERTISING_AA, crc_init=frames.ADVERTISING_CRC_INIT, bits=None):
        baseband, _ = frames.ble_frame(access_address, channel, pdu_type, payload, crc_init=crc_init)
        if bits is not None:
            baseband = baseband[:bits * 16]
        return self.scene.add(baseband, start, BLE_IF, BLE_AMPLITUDE, offset)

    def zigbee(self, start, payload, offset=0.0, length=None, lost_symbols=0):
        baseband, _ = frames.zb_frame(payload, length)
        skip = 256 * lost_symbols
        return self.scene.add(baseband[skip:], start + skip, ZB_IF, ZB_AMPLITUDE, offset)

    def adc(self):
        i, q = self.scene.quantize()
        slots = list(zip(i.tolist(), q.tolist()))
        for position in sorted(self.gaps, reverse=True):
            slots.insert(position, GAP)
        return slots

    def case(self):
        return self.adc(), {0: self.writes}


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


def hold_ble():
    """A BLE frame, then a lone preamble that times out."""
    builder = Builder(3600, 106, setup())
    end = builder.ble(250, payload=ble_payload(6, 13))
    builder.ble(end + 400, bits=9)
    return builder.case()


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
}


# files

def write_case(directory, name, adc, writes, result):
    directory.mkdir(parents=True, exist_ok=True)
    lines = [f"{address:02X}{data:04X}" for address, data in writes[0]] + ["FFFFFF"]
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


def build(name, history_depth=64):
    adc, writes = CASE_BUILDERS[name]()
    listener = Listener(history_depth)
    result = listener.run(adc, writes)
    if listener.committed is not None or listener.queue:
        result.notes.append("a commit or its stream is still open at the end")
    return adc, writes, result


def main():
    directory = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    total = 0
    failed = False
    for name in CASE_BUILDERS:
        adc, writes, result = build(name)
        total += len(adc)
        passed = [frame.passed for frame in result.frames]
        status = "ok" if result.commits == EXPECTED_COMMITS[name] and not result.notes else "UNEXPECTED"
        failed |= status != "ok"
        print(f"{name:13s} {len(adc):6d} slots, {len(result.words):5d} words, commits {result.commits}, "
              f"checks {passed} {status}")
        write_case(directory, name, adc, writes, result)
    print(f"{total} slots in all")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
