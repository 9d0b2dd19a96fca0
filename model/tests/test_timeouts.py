from model import gen_cases
from model.listener import Listener
from model.zigbee import BOUNDARY_LIMIT
from model.zigbee import SYMBOL_SAMPLES


def zigbee_after_lone_preamble(gap, seed):
    """An 802.15.4 preamble with no SFD, then a whole frame gap ADC samples after it."""
    builder = gen_cases.Builder(9000, seed, gen_cases.setup())
    end = builder.zigbee(300, b"", symbols=[0] * 8)
    builder.zigbee(end + gap, gen_cases.zb_payload(5, 3))
    return Listener().run(*builder.case())


def test_lock_without_sfd_ends_and_the_next_frame_is_found():
    # 92 ADC samples is 23 decimated samples off the old symbol phase
    for gap in (92, 92 + 256, 92 + 3 * 256, 92 + 6 * 256):
        result = zigbee_after_lone_preamble(gap, 302 + gap)
        trace = [(event[2], event[3], event[4] if len(event) > 4 else None) for event in result.events
                 if event[2] in ("lock", "drop", "hold_zigbee")]
        lock, rise, drop, fall = trace[:4]
        assert lock[0] == "lock" and rise[:2] == ("hold_zigbee", 1)
        assert drop[0] == "drop" and fall[:2] == ("hold_zigbee", 0)
        assert drop[2] - lock[1] <= BOUNDARY_LIMIT * SYMBOL_SAMPLES
        assert result.commits == [2] and result.frames[0].passed


def test_lock_times_out_after_twelve_boundaries():
    # the second frame follows at the old phase, so its preamble keeps the lock until the limit
    builder = gen_cases.Builder(9000, 303, gen_cases.setup())
    builder.zigbee(300, b"", symbols=[0] * 8 + [0] * 8)
    result = Listener().run(*builder.case())
    locks = [event[3] for event in result.events if event[2] == "lock"]
    drops = [event[4] for event in result.events if event[2] == "drop"]
    assert drops[0] - locks[0] == BOUNDARY_LIMIT * SYMBOL_SAMPLES
