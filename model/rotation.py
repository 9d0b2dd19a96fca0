"""Rotation table of jointly scaled 11-bit coefficients."""

import numpy as np

BITS = 11
ANGLES = 128
BASE = ANGLES // 8 + 1


def search(bits=BITS, angles_total=ANGLES):
    """Return (radius, error, cos, sin) of the best common radius.

    Between two neighbouring rounding steps every angle keeps the same nearest
    point, so the error is convex in 1/R there. We minimize it inside each
    interval by golden-section search and keep the best interval.
    """
    count_base = angles_total // 8 + 1
    angles = 2 * np.pi * np.arange(count_base) / angles_total
    coords = np.concatenate([np.cos(angles), np.sin(angles)])
    top = 2 ** (bits - 1) - 0.5

    steps = [np.array([top])]
    for value in coords:
        if value > 1e-12:
            count = int(np.floor(top * value - 0.5)) + 1
            steps.append((np.arange(count) + 0.5) / value)
    steps = np.unique(np.concatenate(steps))
    steps = steps[steps <= top]
    low = steps[:-1]
    high = steps[1:]
    keep = high - low > 1e-9
    low = low[keep]
    high = high[keep]

    middle = 0.5 * (low + high)
    cos_points = np.round(np.outer(middle, np.cos(angles)))
    sin_points = np.round(np.outer(middle, np.sin(angles)))
    points = cos_points + 1j * sin_points
    unit = np.exp(1j * angles)

    def error(inverse):
        return np.max(np.abs(points * inverse[:, None] - unit[None, :]), axis=1)

    # golden-section search on u = 1/R, all intervals at once
    ratio = (np.sqrt(5) - 1) / 2
    a = 1.0 / high
    b = 1.0 / low
    c = b - ratio * (b - a)
    d = a + ratio * (b - a)
    error_c = error(c)
    error_d = error(d)
    for _ in range(60):
        left = error_c < error_d
        b = np.where(left, d, b)
        a = np.where(left, a, c)
        c = b - ratio * (b - a)
        d = a + ratio * (b - a)
        error_c = error(c)
        error_d = error(d)
    inverse = 0.5 * (a + b)
    errors = error(inverse)

    best = int(np.argmin(errors))
    radius = 1.0 / inverse[best]
    base_cos = cos_points[best].astype(int)
    base_sin = sin_points[best].astype(int)
    return radius, float(errors[best]), base_cos, base_sin


def expand(base_cos, base_sin):
    """Full 128-entry table from the 17 angles in [0, pi/4]."""
    cos = [0] * ANGLES
    sin = [0] * ANGLES
    quarter = ANGLES // 4
    for k in range(BASE):
        cos[k] = int(base_cos[k])
        sin[k] = int(base_sin[k])
    for k in range(BASE, quarter + 1):
        cos[k] = sin[quarter - k]
        sin[k] = cos[quarter - k]
    for k in range(quarter, ANGLES):
        cos[k] = -sin[k - quarter]
        sin[k] = cos[k - quarter]
    return cos, sin


_TABLE = None


def table():
    """(radius, error, cos, sin), computed once."""
    global _TABLE
    if _TABLE is None:
        radius, error, base_cos, base_sin = search()
        cos, sin = expand(base_cos, base_sin)
        _TABLE = (radius, error, cos, sin)
    return _TABLE


def main():
    radius, error, cos, sin = table()
    print(f"R = {radius:.6f}")
    print(f"kernel error = {error:.4e}")
    for k in range(ANGLES):
        print(f"{k:3d} {cos[k]:6d} {sin[k]:6d}")


if __name__ == "__main__":
    main()
