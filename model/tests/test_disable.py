from model import frames
from model import gen_cases
from model import registers as reg
from model.listener import BLE
from model.listener import Listener
from model.listener import ZIGBEE


def hold_edges(result, chain):
    return [(event[0], event[3]) for event in result.events if event[2] == gen_cases.HOLD_NAMES[chain]]


def status_after(slots, writes, slot):
    """STATUS at the end of a slot."""
    listener = Listener()
    listener.run(slots[:slot + 1], writes)
    return listener.registers.read(reg.STATUS)


def test_ble_disable_drops_hold_and_the_enable_keeps_it_low():
    # the 802.15.4 branch is locked on its preamble while hold_ble rises
    builder = gen_cases.Builder(6000, 150, gen_cases.setup(extra=[(reg.ZB_LEN, 0x7F00)]))
    builder.zigbee(300, b"", length=0)
    builder.ble(1400, bits=40)
    builder.ble(4000, payload=gen_cases.ble_payload(4, 2))
    rise = gen_cases.hold_rise(builder, BLE, 1400)
    builder.write(rise + 64, reg.CTRL, gen_cases.DISABLE[BLE])
    builder.write(rise + 600, reg.CTRL, gen_cases.ENABLE)
    slots, writes = builder.case()
    disable, enable = sorted(slot for slot in writes if slot)
    result = Listener().run(slots, writes)

    edges = hold_edges(result, BLE)
    assert edges[:2] == [(builder.slot_of[rise], 1), (disable, 0)]
    assert edges[2][0] > enable and edges[2][1] == 1
    assert status_after(slots, writes, disable) & 0x30 == 0x20

    # the 802.15.4 frame commits first, then the BLE frame after the enable
    assert result.commits == [2, 1]
    assert all(frame.passed for frame in result.frames)


def test_zigbee_disable_drops_lock_until_the_enable_and_new_samples():
    # a long preamble, so the lock comes again after the enable
    builder = gen_cases.Builder(6000, 151, gen_cases.setup(extra=[(reg.ZB_LEN, 0x7F00)]))
    builder.zigbee(300, b"", symbols=frames.zb_symbols(b"", 0, preamble_symbols=16))
    rise = gen_cases.hold_rise(builder, ZIGBEE, 300)
    builder.write(rise + 64, reg.CTRL, gen_cases.DISABLE[ZIGBEE])
    builder.write(rise + 600, reg.CTRL, gen_cases.ENABLE)
    slots, writes = builder.case()
    disable, enable = sorted(slot for slot in writes if slot)
    result = Listener().run(slots, writes)

    edges = hold_edges(result, ZIGBEE)
    assert edges[:2] == [(builder.slot_of[rise], 1), (disable, 0)]
    assert status_after(slots, writes, disable) & 0x30 == 0

    # the delay line needs 64 new samples, 256 ADC samples, before a lock
    assert edges[2][1] == 1 and edges[2][0] > enable + 256
    assert result.commits == [2]


def test_disable_and_enable_in_one_slot():
    builder = gen_cases.Builder(3200, 152, gen_cases.setup())
    builder.ble(400, bits=40)
    builder.ble(1800, payload=gen_cases.ble_payload(4, 3))
    rise = gen_cases.hold_rise(builder, BLE, 400)
    builder.write(rise + 400, reg.CTRL, gen_cases.DISABLE[BLE])
    builder.write(rise + 400, reg.CTRL, gen_cases.ENABLE)
    slots, writes = builder.case()
    result = Listener().run(slots, writes)

    step = builder.slot_of[rise + 400]
    edges = hold_edges(result, BLE)
    assert edges[:2] == [(builder.slot_of[rise], 1), (step, 0)]
    assert edges[2][1] == 1 and edges[2][0] >= builder.slot_of[1800]
    assert result.commits == [1]


def test_in_flight_disable_hides_the_hold_that_its_sample_raises():
    _, writes, result = gen_cases.build("disable_ble")
    in_flight = [slot for slot, entries in writes.items()
                 for write in entries if getattr(write, "mode", gen_cases.PLAIN) == gen_cases.IN_FLIGHT]
    assert len(in_flight) == 1
    model = [(event[0], event[3]) for event in result.events if event[2] == "hold_ble"]
    seen = [(event[0], event[3]) for event in gen_cases.bench_events(writes, result) if event[2] == "hold_ble"]
    assert (in_flight[0] - 1, 1) in model and (in_flight[0], 0) in model
    assert [edge for edge in model if edge not in seen] == [(in_flight[0] - 1, 1), (in_flight[0], 0)]


def hold_level(events, chain, slot):
    """Level of a chain's hold line at the end of a slot."""
    level = 0
    for event in events:
        if event[0] <= slot and event[2] == gen_cases.HOLD_NAMES[chain]:
            level = event[3]
    return level


def test_each_listener_has_idle_disables_with_its_hold_high():
    for name, chain in (("disable_ble", BLE), ("disable_zigbee", ZIGBEE)):
        adc, writes, result = gen_cases.build(name)
        events = gen_cases.bench_events(writes, result)
        idle = [slot for slot, entries in writes.items()
                if slot and (reg.CTRL, gen_cases.DISABLE[chain]) in entries
                and all(sample is None for sample in adc[slot - gen_cases.IDLE_SLOTS:slot])
                and hold_level(events, chain, slot - 1) == 1]
        assert len(idle) == 2, name


def test_in_stream_disables_follow_a_sample_that_completes_a_decimated_sample():
    for name, chain in (("disable_ble", BLE), ("disable_zigbee", ZIGBEE)):
        adc, writes, result = gen_cases.build(name)
        events = gen_cases.bench_events(writes, result)
        in_stream = [slot for slot, entries in writes.items()
                     for write in entries if getattr(write, "mode", gen_cases.PLAIN) == gen_cases.IN_STREAM]
        assert len(in_stream) == 1
        slot = in_stream[0]
        assert adc[slot - 1] is not None
        epochs = Listener()._chains(adc, writes)[chain]
        assert any(slot - 1 in epoch.write_slot.tolist() for epoch in epochs)
        assert hold_level(events, chain, slot - 1) == 1
        assert (slot, gen_cases.HOLD_NAMES[chain], 0) in [(event[0], event[2], event[3]) for event in events]


def test_catch_up_disable_meets_the_ble_branch_behind_its_history():
    adc, writes, result = gen_cases.build("disable_catch_up")
    disable = next(slot for slot, entries in writes.items() if slot and (reg.CTRL, gen_cases.DISABLE[BLE]) in entries)
    stopped = [event for event in result.events if event[1] == BLE and event[2] == "stopped"]
    dropped = [event[0] for event in result.events if event[2] == "commit_zigbee" and event[3] == 0]
    assert len(stopped) == 1 and len(dropped) == 1 and dropped[0] < disable

    # the ADC stream stops at the check, for fewer cycles than the idle window
    assert all(sample is None for sample in adc[dropped[0] + 1:disable])
    assert disable - dropped[0] - 1 < gen_cases.IDLE_SLOTS

    # the branch reads one sample a slot from the drop on and is still behind at the disable
    read = stopped[0][3] + disable - dropped[0]
    written = sum(slot < disable for slot in Listener()._chains(adc, writes)[BLE][0].write_slot.tolist())
    assert read < written
    assert hold_level(result.events, BLE, disable - 1) == 1
    assert hold_level(result.events, BLE, disable) == 0
