"""Channel filter design: 32 taps, 12-bit coefficients, decimation by 4."""

import numpy as np

from . import rotation

TAPS = 32
BITS = 12
SHIFT = 13
RATE = 16e6
PASS_EDGE = 1.0e6
STOP_EDGE = 2.0e6
STOP_WEIGHT = 4.0


def _cosine_matrix(frequencies):
    half = TAPS // 2
    k = np.arange(half)
    return 2 * np.cos(2 * np.pi * np.outer(frequencies, (half - 0.5 - k)) / RATE)


def design_real():
    """Linear-phase low-pass by Lawson's iteration towards equiripple."""
    grid_pass = np.linspace(0, PASS_EDGE, 200)
    grid_stop = np.linspace(STOP_EDGE, RATE / 2, 800)
    frequencies = np.concatenate([grid_pass, grid_stop])
    target = np.concatenate([np.ones(grid_pass.size), np.zeros(grid_stop.size)])
    weight = np.concatenate([np.ones(grid_pass.size), STOP_WEIGHT * np.ones(grid_stop.size)])
    matrix = _cosine_matrix(frequencies)

    lawson = np.ones(frequencies.size) / frequencies.size
    for _ in range(300):
        scale = np.sqrt(lawson) * weight
        half, *_ = np.linalg.lstsq(matrix * scale[:, None], target * scale, rcond=None)
        error = np.abs(matrix @ half - target) * weight
        lawson = lawson * error
        lawson = lawson / lawson.sum()
    return np.concatenate([half, half[::-1]])


def quantize(real):
    """12-bit coefficients whose sum gives a DC gain of 1024 / R."""
    radius = rotation.table()[0]

    # a symmetric set has an even sum
    total = 2 * round(2 ** SHIFT * 512 / radius)
    scaled = real / real.sum() * total
    coef = np.round(scaled).astype(int)

    # restore the sum symmetrically, on the taps with the largest rounding error
    half = TAPS // 2
    missing = total - int(coef.sum())
    residual = scaled[:half] - coef[:half]
    order = np.argsort(-residual * np.sign(missing) if missing else residual)
    step = 1 if missing > 0 else -1
    for index in order[: abs(missing) // 2]:
        coef[index] += step
        coef[TAPS - 1 - index] += step
    assert coef.sum() == total
    assert np.max(np.abs(coef)) < 2 ** (BITS - 1)
    return [int(value) for value in coef]


_COEF = None


def coefficients():
    global _COEF
    if _COEF is None:
        _COEF = quantize(design_real())
    return _COEF


def response(coef, frequencies):
    t = np.arange(TAPS)
    return np.exp(-2j * np.pi * np.outer(frequencies, t) / RATE) @ np.asarray(coef, dtype=float)


def figures(coef=None):
    """Pass-band ripple (dB), stop-band attenuation (dB) and DC gain."""
    coef = coefficients() if coef is None else coef
    dc = sum(coef) / 2 ** SHIFT
    passband = np.abs(response(coef, np.linspace(0, PASS_EDGE, 400))) / 2 ** SHIFT
    stopband = np.abs(response(coef, np.linspace(STOP_EDGE, RATE / 2, 2000))) / 2 ** SHIFT
    ripple = 20 * np.log10(passband.max() / passband.min())
    attenuation = -20 * np.log10(stopband.max() / dc)
    droop = 20 * np.log10(passband.min() / dc)
    return {"dc_gain": dc, "ripple_db": ripple, "droop_db": droop, "attenuation_db": attenuation}


def main():
    coef = coefficients()
    radius = rotation.table()[0]
    result = figures(coef)
    print(f"F = {SHIFT}, sum = {sum(coef)}, R = {radius:.4f}")
    print(f"DC gain {result['dc_gain']:.5f} (mixer and filter {result['dc_gain'] * radius / 512:.4f})")
    print(f"pass band to 1.0 MHz: ripple {result['ripple_db']:.3f} dB, droop {result['droop_db']:.3f} dB")
    print(f"stop band from 2.0 MHz: {result['attenuation_db']:.2f} dB")
    print("h =", coef)


if __name__ == "__main__":
    main()
