import pytest

from model import frames
from model import gen_cases
from model.listener import Listener


@pytest.mark.parametrize("channel", [37, 38, 39, 10])
def test_channels_are_committed_and_pass(channel):
    adc, writes = gen_cases.ble_channel(channel)
    listener = Listener()
    result = listener.run(adc, writes)
    assert result.commits == [1]
    frame = result.frames[0]
    assert frame.passed and frame.length == 6
    assert len(result.words) == 64 + 32 * (6 + 3)
    assert result.words[0] >> 24 == 1
    assert [(word >> 26) for word in result.words[:65]] == list(range(64)) + [0]


def test_wrong_channel_fails_the_check():
    adc, writes = gen_cases.ble_channel(38)
    writes = {0: [w for w in writes[0] if w[0] != 0x0B] + [(0x0B, 39)]}
    result = Listener().run(adc, writes)
    assert result.commits == [1]
    assert result.frames[0].passed is False
    assert len(result.words) == 64


@pytest.mark.parametrize("offset", [-100e3, -50e3, 50e3, 100e3])
def test_carrier_offset(offset):
    builder = gen_cases.Builder(2400, 7, gen_cases.setup(ctrl=0x0001))
    builder.ble(250, payload=gen_cases.ble_payload(6, 1), offset=offset)
    result = Listener().run(*builder.case())
    assert result.commits == [1]
    assert result.frames[0].passed


def test_hold_rises_before_the_commit_and_lone_preamble_times_out():
    adc, writes, result = gen_cases.build("hold_ble")
    events = [(slot, name, value) for slot, _, name, value, _ in result.events
              if name in ("hold_ble", "commit_ble")]
    rise = next(slot for slot, name, value in events if name == "hold_ble" and value == 1)
    commit = next(slot for slot, name, value in events if name == "commit_ble" and value == 1)
    # rises at the end of the preamble, a whole access address (128 samples) ahead of the hit
    assert commit - rise == 4 * 128
    assert (commit, "hold_ble", 0) in events

    release = next(slot for slot, name, value in events if name == "commit_ble" and value == 0)
    lone = [(slot, value) for slot, name, value in events if name == "hold_ble" and slot > release]
    assert len(lone) == 2 and lone[0][1] == 1 and lone[1][1] == 0
    # no sync hit follows, so the hold lasts 128 samples after the last preamble match
    assert lone[1][0] - lone[0][0] >= 4 * 128
    assert result.commits == [1]


def test_sync_threshold_default_misses_offset_frames():
    """At 100 kHz of carrier offset and this symbol timing the reset sync threshold of 148 misses, 136 keeps the frame."""
    found = {0x1E94: 0, 0x1C88: 0}
    for offset in (100e3, -100e3):
        for thresh in found:
            builder = gen_cases.Builder(2600, 31, gen_cases.setup(ctrl=0x0001, extra=[(0x0A, thresh)]))
            builder.ble(400, payload=gen_cases.ble_payload(6, 2), offset=offset)
            found[thresh] += len(Listener().run(*builder.case()).commits)
    assert found == {0x1E94: 0, 0x1C88: 2}
