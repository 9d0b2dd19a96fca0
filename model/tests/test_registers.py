from model import gen_cases
from model import registers as reg
from model.listener import Listener


def test_reset_values_and_masks():
    registers = reg.Registers()
    assert registers.read(reg.ID) == 0x4C46
    assert registers.read(reg.CTRL) == 0x0003
    assert registers.read(reg.BLE_THRESH) == 0x1C88
    assert registers.read(reg.ZB_LOCK) == 0x03E8
    assert registers.read(reg.ZB_LEN) == 0x7F05
    assert registers.ble_aa == 0x8E89BED6
    registers.write(reg.ID, 0)
    registers.write(reg.NCO0_HI, 0xFFFF)
    registers.write(reg.BLE_CHAN, 0xFFFF)
    registers.write(reg.ZB_LEN, 0xFFFF)
    assert registers.read(reg.ID) == 0x4C46
    assert registers.read(reg.NCO0_HI) == 0x00FF
    assert registers.read(reg.BLE_CHAN) == 0x003F
    assert registers.read(reg.ZB_LEN) == 0x7F7F
    assert registers.read(reg.RELEASE) == 0
    assert registers.read(0x40) == 0


def test_high_write_takes_the_whole_increment():
    registers = reg.Registers()
    assert registers.write(reg.NCO1_LO, 0x1234) == []
    assert registers.write(reg.NCO1_HI, 0x56) == [("load", 1, 0x561234)]


def test_increment_change_at_a_sample():
    adc = [(100, 0)] * 200
    plain = Listener().run(adc, {0: [(reg.CTRL, 1)]}).chain_samples[0][0]
    moved = Listener().run(adc, {0: [(reg.CTRL, 1)],
                                 100: [(reg.NCO0_LO, 0), (reg.NCO0_HI, 0x40)]}).chain_samples[0][0]
    # outputs up to the one at sample 99 see only samples at angle 0
    assert plain[0][:18].tolist() == moved[0][:18].tolist()
    assert plain[0][18] != moved[0][18]


def test_disabled_chain_takes_nothing():
    adc = [(100, 0)] * 200
    result = Listener().run(adc, {0: [(reg.CTRL, 1)]})
    assert len(result.chain_samples[1][0][0]) == 0


def test_stream_mode_sends_every_sample():
    from model import gen_cases
    adc, writes = gen_cases.ble_channel(37)
    writes = {0: writes[0] + [(reg.CTRL, 0x0007)]}
    listener = Listener()
    result = listener.run(adc, writes)
    assert result.commits == [1]
    yi, yq = result.chain_samples[0][0]
    assert len(result.words) == len(yi)
    for s in (0, 5, 64, 300):
        word = result.words[s]
        assert word >> 24 == (s % 64) << 2
        assert word & 0xFFF == int(yi[s]) & 0xFFF
    assert listener.registers.read(reg.COMMITS) == 1
    assert listener.registers.read(reg.STATUS) == 0


def test_stream_switch_sends_every_committed_sample_once():
    _, _, result = gen_cases.build("stream_commit")
    hit = result.frames[0].hit
    protocols = [(word >> 24) & 3 for word in result.words]
    phases = [word >> 26 for word in result.words]
    # the stream goes on at s_hit + 100 and off at s_hit + 200
    assert protocols[:300] == [1] * 100 + [0] * 100 + [1] * 100
    assert phases[99] == 99 % 64
    assert phases[100] == (hit + 100) % 64
    assert phases[200] == 200 % 64
