import numpy as np

from model import rotation


def test_reference_table_32_points():
    # Optimum 32-point kernels, "Accurate Rotations Based on Coefficient Scaling", Table I
    expected = {
        6: (31.25, 1.16e-2, [(31, 0), (31, 6), (29, 12), (26, 17), (22, 22)]),
        7: (46.77, 4.96e-3, [(47, 0), (46, 9), (43, 18), (39, 26), (33, 33)]),
        8: (117.05, 2.79e-3, [(117, 0), (115, 23), (108, 45), (97, 65), (83, 83)]),
    }
    for bits, (radius, error, points) in expected.items():
        found_radius, found_error, cos, sin = rotation.search(bits, 32)
        assert abs(found_radius - radius) < 0.01
        assert abs(found_error - error) / error < 0.01
        assert list(zip(cos.tolist(), sin.tolist())) == points


def test_table_fits_and_error():
    radius, error, cos, sin = rotation.table()
    assert 1000 < radius < 1023.5
    assert error < 5e-4
    assert max(max(cos), max(sin)) <= 1023
    assert min(min(cos), min(sin)) >= -1024
    angles = 2 * np.pi * np.arange(128) / 128
    points = np.array(cos) + 1j * np.array(sin)
    assert np.max(np.abs(points / radius - np.exp(1j * angles))) <= error + 1e-12


def test_table_symmetry():
    _, _, cos, sin = rotation.table()
    for k in range(17, 33):
        assert (cos[k], sin[k]) == (sin[32 - k], cos[32 - k])
    for k in range(32, 128):
        assert cos[k] == -sin[k - 32]
        assert sin[k] == cos[k - 32]
    assert cos[0] == sin[32] == -cos[64] == -sin[96]


def test_search_is_not_beaten_on_a_dense_grid():
    radius, error, _, _ = rotation.table()
    angles = 2 * np.pi * np.arange(17) / 128
    grid = np.linspace(900, 1023.49, 20000)
    points = np.round(np.outer(grid, np.cos(angles))) + 1j * np.round(np.outer(grid, np.sin(angles)))
    errors = np.max(np.abs(points / grid[:, None] - np.exp(1j * angles)), axis=1)
    assert errors.min() >= error - 1e-12
