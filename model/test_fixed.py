import math
import random

import numpy as np
import pytest

import fixed

LEVELS = (-48, -16, 16, 48)


def float_update(P, x, h, y, R):
    u = P @ h
    s = h @ u + R
    k = u / s
    return P - np.outer(k, u), x + k * y, k


def float_correction(angles, s):
    theta1, theta2, theta3 = (2 * math.pi * a / 2**18 for a in angles[:3])
    phase = 2 * math.pi * (angles[3] + angles[4 + s]) / 2**18
    r1 = np.diag([np.exp(-1j * theta1), np.exp(1j * theta1)])
    r2 = np.array([[math.cos(theta2), -1j * math.sin(theta2)],
                   [-1j * math.sin(theta2), math.cos(theta2)]])
    r3 = np.array([[math.cos(theta3), -math.sin(theta3)],
                   [math.sin(theta3), math.cos(theta3)]])
    return np.exp(1j * phase) * r3 @ r2 @ r1


def pack_symbol(xi, xq, yi, yq):
    return ((xi & 255) << 24) | ((xq & 255) << 16) | ((yi & 255) << 8) | (yq & 255)


# SINE AND COSINE

def test_sincos_against_float():
    for a in range(0, 1 << 18, 5):
        sine, cosine = fixed.sincos(a)
        angle = 2 * math.pi * a / 2**18
        assert abs(sine - 16384 * math.sin(angle)) < 2.0
        assert abs(cosine - 16384 * math.cos(angle)) < 2.0


def test_sincos_quadrants():
    assert fixed.sincos(0) == (0, 16384)
    assert fixed.sincos(1 << 16) == (16384, 0)
    assert fixed.sincos(1 << 17) == (0, -16384)
    assert fixed.sincos(3 << 16) == (-16384, 0)
    assert fixed.sincos(-1) == fixed.sincos((1 << 18) - 1)


# RECIPROCAL

def test_recip_accuracy():
    rng = random.Random(1)
    values = list(range(1, 3000)) + [rng.randrange(1, 1 << 24) for _ in range(20000)] + [(1 << 24) - 1]
    for s in values:
        r, n = fixed.recip(s)
        assert 1 << (n - 1) <= s < 1 << n
        assert 0 <= r < 1 << 18
        assert abs(r * 2.0 ** -(16 + n) * s - 1) < 4e-5


def test_recip_seed_table():
    assert fixed.RECIP_SEED[0] == round(2**34 / (2**17 + 512))
    assert fixed.RECIP_SEED[127] == round(2**34 / (2**17 + 1024 * 127 + 512))


# CORRECTION

def test_correction_identity():
    assert fixed.correction([0] * 20, 0) == [1024, 0, 0, 0, 0, 0, 1024, 0]
    assert fixed.correction([0] * 20, 7) == [1024, 0, 0, 0, 0, 0, 1024, 0]


def test_correction_against_float():
    rng = random.Random(2)
    for _ in range(300):
        x = [rng.randrange(1 << 18) for _ in range(20)]
        x[4] = 0
        s = rng.randrange(16)
        fields = fixed.correction(x, s)
        matrix = float_correction(x, s) * 1024
        expected = [matrix[0, 0].real, matrix[0, 0].imag, matrix[0, 1].real, matrix[0, 1].imag,
                    matrix[1, 0].real, matrix[1, 0].imag, matrix[1, 1].real, matrix[1, 1].imag]
        for value, reference in zip(fields, expected):
            assert abs(value - reference) <= 2.0


def test_coef_packing():
    fields = [1024, -1, 2047, -2048, 0, 5, -1024, 3]
    word = fixed.pack_coef(fields)
    assert word & 0xFFF == 1024
    assert (word >> 84) & 0xFFF == 3
    assert (word >> 12) & 0xFFF == 0xFFF
    assert fixed.unpack_coef(word) == fields
    assert word < 1 << 96


# MEASUREMENT

def test_lane_parts_identity():
    identity = [1024, 0, 0, 0, 0, 0, 1024, 0]
    for xi in LEVELS:
        for xq in LEVELS:
            yi, yq = 48, -16
            parts = fixed.lane_parts(pack_symbol(xi, xq, yi, yq), identity)
            dx = (xi // 16, xq // 16)
            dy = (yi // 16, yq // 16)
            assert parts[0] == 4 * (dx[0] * xi + dx[1] * xq)
            assert parts[1] == 0
            assert parts[4] == 4 * (dy[0] * yi + dy[1] * yq)
            assert parts[5] == 0


def test_lane_parts_bound():
    rng = random.Random(3)
    for _ in range(2000):
        sym = rng.randrange(1 << 32)
        fields = [rng.randrange(-2048, 2048) for _ in range(8)]
        assert max(abs(part) for part in fixed.lane_parts(sym, fields)) <= 12288


def noise_free_block(x_true, s, count, rng):
    matrix = float_correction(x_true, s).conj().T
    symbols = []
    for _ in range(count):
        d = np.array([complex(rng.choice(LEVELS), rng.choice(LEVELS)),
                      complex(rng.choice(LEVELS), rng.choice(LEVELS))])
        r = matrix @ d
        values = [int(round(v)) for v in (r[0].real, r[0].imag, r[1].real, r[1].imag)]
        symbols.append(pack_symbol(*values))
    return symbols


@pytest.mark.parametrize("s", [1, 2, 3])
def test_jacobian_matches_finite_difference(s):
    rng = random.Random(10 + s)
    x_true = [0] * 20
    x_true[0] = 1500
    x_true[3] = -2200 & fixed.ANGLE_MASK
    x_true[4 + s] = 900
    symbols = noise_free_block(x_true, s, 512, rng)
    step = 1000
    h1, h2, _, _ = fixed.measurements(fixed.lane_sums(symbols, fixed.correction(x_true, s)), s)
    for position, state in enumerate(fixed.active_set(s)):
        plus = list(x_true)
        minus = list(x_true)
        plus[state] = (plus[state] + step) & fixed.ANGLE_MASK
        minus[state] = (minus[state] - step) & fixed.ANGLE_MASK
        _, _, y1_plus, y2_plus = fixed.measurements(fixed.lane_sums(symbols, fixed.correction(plus, s)), s)
        _, _, y1_minus, y2_minus = fixed.measurements(fixed.lane_sums(symbols, fixed.correction(minus, s)), s)
        # y = h (x_true - x), so the slope of y against x is -h
        slope1 = -(y1_plus - y1_minus) / (2 * step) * 16384
        slope2 = -(y2_plus - y2_minus) / (2 * step) * 16384
        scale = max(abs(v) for v in h1 + h2)
        assert abs(slope1 - h1[position]) < 0.04 * scale
        assert abs(slope2 - h2[position]) < 0.04 * scale


def test_innovation_zero_at_true_state():
    rng = random.Random(20)
    x_true = [0] * 20
    x_true[0] = 3000
    x_true[3] = 12000
    x_true[6] = -4000 & fixed.ANGLE_MASK
    symbols = noise_free_block(x_true, 2, 512, rng)
    _, _, y1, y2 = fixed.measurements(fixed.lane_sums(symbols, fixed.correction(x_true, 2)), 2)
    # the floors of the correction leave a bias of about 60 LSB (0.0015 rad)
    assert abs(y1) < 250
    assert abs(y2) < 250


def test_measurement_reference_row():
    h1, h2, _, _ = fixed.measurements([5000, 10, 20, 30, 6000, 40, 50, 60], 0)
    assert h1[4] == 0
    assert h2[4] == 0
    assert h1[3] == (11000 >> 4)


# KALMAN UPDATE

def test_innovation_variance_float():
    P, x, k = float_update(np.array([[4.0]]), np.array([0.0]), np.array([1.0]), 1.0, 4.0)
    assert k[0] == 0.5
    assert P[0, 0] == 2.0


def test_innovation_variance_fixed():
    P = fixed.initial_cov([4 * 4096] * 20)
    h = [16384, 0, 0, 0, 0]
    result = fixed.update(P, [0] * 20, h, 1000, 1, 4 * 4096, [0] * 20, False)
    assert result["s_var"] == 2 * 4 * 4096
    assert abs(result["k"][0] - 8192) <= 1
    assert abs(result["P"][0][0] - 2 * 4096) <= 1
    assert abs(result["x"][0] - 500) <= 1


def test_innovation_variance_second_update():
    # update 2 on a term that update 1 leaves alone: s = P + R there too
    unit = 4096
    P = fixed.initial_cov([4 * unit] * 20)
    h1 = [16384, 0, 0, 0, 0]
    h2 = [0, 16384, 0, 0, 0]
    _, _, _, stats = fixed.subcarrier(P, [0] * 20, h1, h2, 0, 1000, 1, 4 * unit, [0] * 20, False)
    second = stats["update2"]
    assert second["s_var"] == 2 * 4 * unit
    assert abs(second["k"][1] - 8192) <= 1
    assert abs(second["P"][1][1] - 2 * unit) <= 1
    assert abs(fixed.signed(second["x"][1], 18) - 500) <= 1


def joint_update(P, h_rows, y, R):
    H = np.array(h_rows)
    S = H @ P @ H.T + R * np.eye(len(h_rows))
    K = P @ H.T @ np.linalg.inv(S)
    return K @ y, P - K @ H @ P


def test_stale_innovation_float():
    P = np.eye(5)
    h1 = np.array([1.0, 0, 0, 0, 1])
    h2 = np.array([0, 1.0, 0, 0, 1])
    y1, y2 = 1.0, 0.0
    x = np.zeros(5)
    P1, x1, k1 = float_update(P, x, h1, y1, 1.0)
    y2_corrected = y2 - (h2 @ k1) * y1
    P2, x2, _ = float_update(P1, x1, h2, y2_corrected, 1.0)
    x_joint, P_joint = joint_update(P, [h1, h2], np.array([y1, y2]), 1.0)
    assert np.allclose(x2[[0, 1, 4]], [0.375, -0.125, 0.25])
    assert np.allclose(x2, x_joint)
    assert np.allclose(P2, P_joint)

    _, x_stale, _ = float_update(P1, x1, h2, y2, 1.0)
    assert not np.allclose(x_stale, x_joint)


def test_stale_innovation_fixed():
    # states 0, 1 and 5 (subcarrier 1) stand for the case's 0, 1 and 4
    s = 1
    unit = 4096
    P = fixed.initial_cov([unit] * 20)
    h1 = [16384, 0, 0, 0, 16384]
    h2 = [0, 16384, 0, 0, 16384]
    y1 = 4000
    P2, x2, y2_corrected, _ = fixed.subcarrier(P, [0] * 20, h1, h2, y1, 0, s, unit, [0] * 20, False)
    signed_x = [fixed.signed(v, 18) for v in x2]
    expected = [0.375 * y1, -0.125 * y1, 0.25 * y1]
    for value, reference in zip([signed_x[0], signed_x[1], signed_x[5]], expected):
        assert abs(value - reference) <= 2
    assert abs(y2_corrected + y1 / 3) <= 1

    P_float = np.eye(20) * unit
    P_float[4, 4] = 0
    _, P_joint = joint_update(P_float, [np.eye(20)[0] + np.eye(20)[5], np.eye(20)[1] + np.eye(20)[5]],
                              np.zeros(2), unit)
    assert np.max(np.abs(np.array(P2) - P_joint)) <= 3


def random_case(rng, s):
    columns = fixed.active_set(s)
    size = len(columns)
    root = rng.normal(size=(20, 20))
    P_float = root @ root.T / 20 + np.eye(20)
    P_float *= rng.uniform(200, 8000)
    P_float[4, :] = 0
    P_float[:, 4] = 0
    P = [[int(round(v)) for v in row] for row in P_float]
    h = [int(v) for v in rng.uniform(-40000, 40000, size=size)]
    if s == 0:
        h[4] = 0
    y = int(rng.integers(-3000, 3000))
    R = int(rng.integers(16, 20000))
    x = [int(v) for v in rng.integers(0, 1 << 18, size=20)]
    x[4] = 0
    return P, x, h, y, R


@pytest.mark.parametrize("seed", range(40))
def test_update_against_float(seed):
    rng = np.random.default_rng(seed)
    s = seed % 16
    P, x, h, y, R = random_case(rng, s)
    Q = [int(v) for v in rng.integers(0, 400, size=20)]
    first = seed % 2 == 0
    result = fixed.update(P, x, h, y, s, R, Q, first)

    P_float = np.array(P, dtype=float)
    if first:
        Q_float = np.array(Q, dtype=float)
        Q_float[4] = 0
        P_float += np.diag(Q_float)
    h_full = np.zeros(20)
    h_full[fixed.active_set(s)] = np.array(h) / 16384
    P_ref, x_ref, k_ref = float_update(P_float, np.zeros(20), h_full, y, R)

    # tolerance: a few LSB of rounding plus the reciprocal's 4e-5
    scale = np.max(np.abs(P_float))
    assert np.max(np.abs(np.array(result["P"]) - P_ref)) <= 4 + 1e-4 * scale
    assert np.max(np.abs(np.array(result["k"]) / 16384 - k_ref)) <= 2e-4 + 1e-4 * np.max(np.abs(k_ref))
    step = np.array([fixed.signed(a - b, 18) for a, b in zip(result["x"], x)])
    assert np.max(np.abs(step - x_ref)) <= 1 + 2e-4 * abs(y) * (1 + np.max(np.abs(k_ref)))


def test_predict_clamp():
    P = fixed.initial_cov([131000, 100, 0] + [50] * 17)
    Q = [1000, 7, 0, 0, 999] + [0] * 15
    predicted = fixed.predict(P, Q)
    assert [predicted[i][i] for i in range(5)] == [131071, 107, 0, 50, 0]
    result = fixed.update(P, [0] * 20, [0] * 5, 0, 1, 64, Q, True)
    assert result["P"][0][0] == 131071
    assert result["P"][4][4] == 0


def test_reference_row_stays_zero():
    rng = np.random.default_rng(99)
    P, x, h, y, R = random_case(rng, 3)
    P2, x2, _, _ = fixed.subcarrier(P, x, h, h[::-1], y, -y, 3, R, [50] * 20, True)
    assert all(value == 0 for value in P2[4])
    assert all(row[4] == 0 for row in P2)
    assert x2[4] == 0


def test_covariance_symmetric_and_diagonal_floor():
    P = fixed.initial_cov([100] * 20)
    P[0][1] = P[1][0] = 99
    h = [131071, -131072, 0, 0, 0]
    result = fixed.update(P, [0] * 20, h, 5, 2, 1, [0] * 20, False)
    for i in range(20):
        assert result["P"][i][i] >= 0
        for j in range(20):
            assert result["P"][i][j] == result["P"][j][i]


# COVARIANCE WORDS

def test_cov_words_layout():
    P = [[0] * 20 for _ in range(20)]
    P[0][0] = -1
    P[0][10] = P[10][0] = 5
    P[19][19] = 131071
    words = fixed.cov_words(P)
    assert len(words) == 21
    assert words[0] == 0x3FFFF
    assert words[1] == 5
    assert words[20] == 131071 << (18 * 9)
    assert all(word < 1 << 180 for word in words)
    assert fixed.cov_from_words(words) == P


def test_cov_words_round_trip():
    rng = random.Random(5)
    P = [[0] * 20 for _ in range(20)]
    for i in range(20):
        for j in range(i, 20):
            P[i][j] = P[j][i] = rng.randrange(-(1 << 17), 1 << 17)
    assert fixed.cov_from_words(fixed.cov_words(P)) == P
