import numpy as np
import pytest

from model import gen_cases
from model import registers
from model.listener import Listener
from model.listener import frame_length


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


def test_held_hit_one_older_commits_with_a_skip():
    _, _, result = gen_cases.build("replay_held")
    held = [event[3] for event in result.events if event[2] == "held"]
    zigbee_checks = [frame.check for frame in result.frames if frame.chain == 1]
    assert zigbee_checks[1] - held[1] == 64 - 1
    frame = next(frame for frame in result.frames if frame.hit == held[1])
    assert frame.passed and frame.skip == 2
    assert result.commits == [2, 1, 2, 1, 1, 2, 2]


def held_ble(lag, pdu_type=0):
    """A BLE hit lag samples after the SFD of an 802.15.4 frame whose PHR fails."""
    if pdu_type == 0:
        builder, _, _ = gen_cases.held_pairs(5200, 111, [400], [lag])
    else:
        builder = gen_cases.Builder(5200, 131, gen_cases.setup())
        builder.zigbee(400, b"", length=2)
        builder.ble(400 + 2560 + 4 * lag - 656, pdu_type=pdu_type, payload=gen_cases.ble_payload(6, 3))
    listener = Listener()
    result = listener.run(*builder.case())
    return listener, result


def test_held_ble_hit_streams_from_the_oldest_sample():
    listener, result = held_ble(5)
    zigbee, ble = result.frames
    assert result.commits == [2, 1] and not zigbee.passed and ble.passed
    assert ble.hit == zigbee.hit + 5
    # the branch ran on past its hit and checked its header before the PHR failed
    stops = [event[3] for event in result.events if event[2] == "stopped" and event[1] == 0]
    assert stops[0] == zigbee.check - (64 - 8)
    assert ble.skip == zigbee.check + 1 - (64 - 2) - ble.hit == 62
    assert listener.registers.read(registers.FRAME_SKIP) == 62
    words = result.words[128:]
    assert len(words) == frame_length(0, ble.length) - ble.skip
    for k in (0, 1, 2, 100):
        s = ble.hit + ble.skip + k
        assert words[k] & 0xFFF == int(ble.epoch.yi[s]) & 0xFFF
        assert (words[k] >> 12) & 0xFFF == int(ble.epoch.yq[s]) & 0xFFF
        assert words[k] >> 26 == (ble.skip + k) % 64
    header = listener.registers.read(registers.BLE_HEADER)
    assert header & 0xF == 0 and header >> 8 == ble.length == 6


def test_held_ble_hit_checked_after_the_failure():
    _, result = held_ble(40)
    zigbee, ble = result.frames
    assert result.commits == [2, 1] and ble.passed
    # its check sample lies past the stop point, so it is decided during catch-up
    assert ble.check >= zigbee.check - (64 - 8) and ble.skip == 27


def test_held_hit_beyond_its_header_is_dropped():
    _, result = held_ble(3)
    assert result.commits == [2, 1] and result.frames[1].skip == 64
    _, result = held_ble(2)
    assert result.commits == [2]
    assert result.notes[0].endswith("held hit at sample 737 needs 65 skipped samples, dropped")


def test_held_hit_dropped_by_its_own_check():
    _, result = held_ble(5, pdu_type=7)
    held = [event for event in result.events if event[2] == "held"]
    dropped = [event for event in result.events if event[2] == "dropped"]
    assert result.commits == [2] and len(held) == 1 and dropped[0][3] == held[0][3]
    # the drop comes with the held hit's check, before the 802.15.4 check
    assert dropped[0][0] < result.frames[0].check * 4 + 31


def test_zigbee_loser_catches_up_between_ble_hits():
    """Two rejected BLE hits 160 samples apart, the closest the branch allows, over an 802.15.4 frame."""
    builder = gen_cases.Builder(7000, 301, gen_cases.setup())
    builder.zigbee(300, gen_cases.zb_payload(5, 9), offset=30e3)
    first = 300 + 2560 - 16 * 80 - 64 - 80 - 300
    end = builder.ble(first, bits=40)
    builder.ble(end, pdu_type=7, payload=gen_cases.ble_payload(6, 10))
    result = Listener().run(*builder.case())
    assert result.commits == [1, 1, 2]
    first_ble, second_ble, zigbee = result.frames
    assert second_ble.hit - first_ble.hit == 160
    assert not first_ble.passed and not second_ble.passed and zigbee.passed
    stops = [event[3] for event in result.events if event[2] == "stopped" and event[1] == 1]
    assert stops == [first_ble.check - (64 - 8), second_ble.check - (64 - 8)]
    assert not result.notes


def written_at(epoch, adc):
    """Samples that a chain has written once ADC sample adc has been taken."""
    return int(np.searchsorted(epoch.write_adc, adc, side="right"))


def test_held_hits_off_the_decimation_grid():
    _, _, result = gen_cases.build("replay_offset")
    assert result.commits == [2, 1, 2, 1] and not result.notes
    words = result.words
    for scene, (lag, skip) in enumerate([(5, 61), (3, 64)]):
        zigbee, ble = result.frames[2 * scene:2 * scene + 2]
        assert zigbee.passed is False and ble.passed and ble.hit - zigbee.hit == lag

        # W counts the loser's samples written when the winner's branch takes its check sample. The loser's next
        # sample follows 2 or 1 ADC samples later, before the failure is known.
        check_adc = int(zigbee.epoch.write_adc[zigbee.check])
        written = written_at(ble.epoch, check_adc)
        assert int(ble.epoch.write_adc[written]) - check_adc == 2 - scene
        assert ble.skip == written - (64 - 2) - ble.hit == skip

        # the stream carries samples from the hit plus the skip, at their phase from the hit
        first = sum(frame.last - frame.hit - frame.skip + 1 for frame in result.frames[:2 * scene + 1])
        for k in (0, 1, 2, 100):
            s = ble.hit + skip + k
            assert words[first + k] & 0xFFF == int(ble.epoch.yi[s]) & 0xFFF
            assert (words[first + k] >> 12) & 0xFFF == int(ble.epoch.yq[s]) & 0xFFF
            assert words[first + k] >> 26 == (skip + k) % 64
    assert dict(result.final)[registers.FRAME_SKIP] == 64


def test_lock_dropped_while_catching_up():
    """The 802.15.4 lock runs out of boundaries on a sample that the branch reads behind the writer, after the
    failed BLE check, and the next lock comes on the phase of the sample after that boundary."""
    _, _, result = gen_cases.build("replay_relock")
    assert result.commits == [1, 2] and not result.notes
    ble, zigbee = result.frames
    assert ble.passed is False and zigbee.passed
    drops = [(event[0], event[4]) for event in result.events if event[1] == 1 and event[2] == "drop"]
    locks = [event[4] for event in result.events if event[1] == 1 and event[2] == "lock"]
    slot, drop = drops[0]
    assert ble.hit < drop < ble.check

    # the boundary and the two samples after it were all written before the branch read the boundary, so the
    # branch reads them in three slots in a row
    assert int(zigbee.epoch.write_slot[drop]) < int(zigbee.epoch.write_slot[drop + 2]) < slot
    relock = next(s for s in locks if s > drop)
    assert relock % 64 == (drop + 1) % 64 and relock < zigbee.hit
