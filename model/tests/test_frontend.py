import numpy as np

from model import channel_filter
from model import frontend
from model.listener import Listener


def test_coefficients():
    coef = channel_filter.coefficients()
    assert len(coef) == 32
    assert coef == coef[::-1]
    assert max(abs(value) for value in coef) <= 2047


def test_filter_response():
    figures = channel_filter.figures()
    assert figures["attenuation_db"] >= 45.0
    assert figures["ripple_db"] <= 0.5


def test_tone_leaves_at_twice_its_amplitude():
    n = np.arange(8000)
    for frequency, amplitude in ((1.3e6, 200), (-2.7e6, 300), (0.0, 100)):
        wave = amplitude * np.exp(2j * np.pi * frequency * n / 16e6)
        i = np.round(wave.real).astype(np.int64)
        q = np.round(wave.imag).astype(np.int64)
        steps = np.full(n.size, frontend.increment_for(frequency))
        yi, yq = frontend.run_chain(i, q, steps)
        level = np.abs(yi[20:] + 1j * yq[20:])
        assert np.all(np.abs(level / amplitude - 2.0) < 0.03)


def test_out_of_band_tone_is_rejected():
    n = np.arange(8000)
    wave = 400 * np.exp(2j * np.pi * 2.5e6 * n / 16e6)
    yi, yq = frontend.run_chain(np.round(wave.real).astype(np.int64), np.round(wave.imag).astype(np.int64),
                                np.zeros(n.size, dtype=np.int64))
    assert np.max(np.abs(yi[20:] + 1j * yq[20:])) < 800 * 10 ** (-40 / 20)


def test_rne_ties_to_even():
    values = np.array([5, 7, -5, -7, 6, -6, 4, 3, -3, 0], dtype=np.int64)
    # halves: 2.5 -> 2, 3.5 -> 4, -2.5 -> -2, -3.5 -> -4, 3, -3, 2, 1.5 -> 2, -1.5 -> -2, 0
    assert frontend.rne(values, 1).tolist() == [2, 4, -2, -4, 3, -3, 2, 2, -2, 0]
    assert frontend.rne(np.array([3 << 12, 5 << 12, (5 << 12) + 1, -(3 << 12)]), 13).tolist() == [2, 2, 3, -2]


def test_saturation():
    coef = np.asarray(channel_filter.coefficients())
    pattern = np.sign(coef[::-1]) * 1447
    count = 64
    re = np.resize(pattern, count).astype(np.int64)
    yi, yq = frontend.filter_decimate(re, -re)
    assert yi[0] == 2047 and yq[0] == -2048
    assert frontend.sat(np.array([5000, -5000, 100]), 12).tolist() == [2047, -2048, 100]


def test_first_output_and_decimation_phase():
    i = np.zeros(40, dtype=np.int64)
    i[0] = 100
    yi, _ = frontend.run_chain(i, np.zeros(40, dtype=np.int64), np.zeros(40, dtype=np.int64))
    # outputs at n = 31, 35, 39 hold taps 31, 35 and 39 (out of range) of the impulse
    coef = channel_filter.coefficients()
    mixed = (100 * 1001) >> 9
    assert len(yi) == 3
    assert yi[0] == frontend.rne(np.array([coef[31] * mixed]), channel_filter.SHIFT)[0]
    assert yi[2] == 0


def test_pending_increment_applies_after_the_next_sample():
    i = np.full(8, 100, dtype=np.int64)
    q = np.zeros(8, dtype=np.int64)
    steps = [0, 0, 1 << 22, 1 << 22, 1 << 22, 1 << 22, 1 << 22, 1 << 22]
    re, im = frontend.mix(i, q, steps)
    # samples 0 to 2 at angle 0, sample 3 at 90 degrees
    assert re[:3].tolist() == [195] * 3
    assert re[3] == 0 and im[3] == -196


def test_sample_is_written_with_its_last_input():
    slots = [(0, 0)] * 40 + [None] * 3 + [(0, 0)] * 10
    epochs = Listener()._chains(slots, {})
    epoch = epochs[0][0]
    assert epoch.write_adc.tolist() == [31, 35, 39, 43, 47]
    assert epoch.write_slot.tolist() == [31, 35, 39, 46, 50]
