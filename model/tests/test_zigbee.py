import numpy as np
import pytest

from model import frames
from model import gen_cases
from model import zigbee
from model.listener import Listener


def test_despreading_of_clean_symbols():
    for symbol in range(16):
        wave = frames.oqpsk([symbol] * 3, samples_per_chip=2)
        window = wave[64 + 1:128 + 1]
        # two samples per chip with the chip centres on odd samples
        zi = np.round(6 * window.real).astype(np.int64)
        zq = np.round(6 * window.imag).astype(np.int64)
        assert zigbee.despread(zi, zq) == symbol


def test_chip_tables():
    assert zigbee.TEMPLATE_I.size == 64
    assert frames.zb_chips(1) == [int(c) for c in "11101101100111000011010100100010"]
    assert frames.zb_chips(8) == [int(c) for c in "10001100100101100000011101111011"]


def _frame(offset, lost_symbols=0, length_field=None):
    builder = gen_cases.Builder(6200, 21, gen_cases.setup(ctrl=0x0002))
    builder.zigbee(300, gen_cases.zb_payload(5, 3), offset=offset, length=length_field,
                   lost_symbols=lost_symbols)
    return Listener().run(*builder.case())


@pytest.mark.parametrize("offset", [0.0, 100e3, -100e3, 200e3, -200e3])
def test_detection_at_carrier_offsets(offset):
    result = _frame(offset)
    assert result.commits == [2]
    frame = result.frames[0]
    assert frame.passed and frame.length == 5
    assert len(result.words) == 128 + 128 * 5
    assert result.words[0] >> 24 == 2


def test_first_preamble_symbol_lost():
    result = _frame(-200e3, lost_symbols=1)
    assert result.commits == [2]
    assert result.frames[0].passed


def test_short_phr_fails():
    result = _frame(0.0, length_field=2)
    assert result.commits == [2]
    assert result.frames[0].passed is False
    assert len(result.words) == 128


def test_lock_default_never_locks():
    builder = gen_cases.Builder(6200, 21, gen_cases.setup(ctrl=0x0002, extra=[(0x0E, 0x0960)]))
    builder.zigbee(300, gen_cases.zb_payload(5, 3))
    result = Listener().run(*builder.case())
    assert result.commits == []
    assert not any(name == "lock" for _, _, name, _, _ in result.events)
