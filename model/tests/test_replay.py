import pytest

from model import gen_cases


@pytest.mark.parametrize("depth", [48, 64])
def test_zigbee_frame_under_rejected_ble_hit(depth):
    _, _, result = gen_cases.build("replay_zb", depth)
    assert result.commits == [1, 2]
    ble, zigbee = result.frames
    assert ble.passed is False and zigbee.passed
    # the SFD lies after the BLE hit, inside the BLE check
    assert ble.hit < zigbee.hit < ble.check
    assert len(result.words) == 64 + 128 + 128 * 5
    assert not result.notes


@pytest.mark.parametrize("depth", [48, 64])
def test_ble_frame_under_zigbee_phr_failure(depth):
    _, _, result = gen_cases.build("replay_ble", depth)
    assert result.commits == [2, 1]
    zigbee, ble = result.frames
    assert zigbee.passed is False and zigbee.length == 2
    assert ble.passed
    # the BLE hit lies after the loser stopped and before the PHR was decided
    assert zigbee.check - (depth - 8) <= ble.hit < zigbee.check
    stops = [event[3] for event in result.events if event[2] == "stopped"]
    assert stops[0] == zigbee.check - (depth - 8)
    assert len(result.words) == 128 + 64 + 32 * 13
    assert not result.notes


def test_stream_replays_from_the_hit_sample():
    adc, writes, result = gen_cases.build("replay_ble")
    zigbee, ble = result.frames
    words = result.words[128:]
    yi = ble.epoch.yi
    yq = ble.epoch.yq
    for k in (0, 1, 63, 64, 200):
        s = ble.hit + k
        word = words[k]
        assert word & 0xFFF == int(yi[s]) & 0xFFF
        assert (word >> 12) & 0xFFF == int(yq[s]) & 0xFFF
        assert word >> 26 == k % 64


def test_held_hit_at_the_age_limit_commits():
    _, _, result = gen_cases.build("replay_limit")
    zigbee, ble = result.frames
    assert zigbee.passed is False and ble.passed
    # the writer holds the failing check sample, so the held hit is HISTORY_DEPTH - 2 older
    assert zigbee.check - ble.hit == 64 - 2
    assert not result.notes


def test_held_hit_one_older_is_dropped():
    _, _, result = gen_cases.build("replay_held")
    held = [event[3] for event in result.events if event[2] == "held"]
    dropped = [event[3] for event in result.events if event[2] == "dropped"]
    zigbee_checks = [frame.check for frame in result.frames if frame.chain == 1]
    assert zigbee_checks[1] - held[1] == 64 - 1
    assert held[1] in dropped
    assert result.commits == [2, 1, 2, 1, 2, 2]
