import math

STATES = 20
ANGLE_BITS = 18
ANGLE_MASK = (1 << ANGLE_BITS) - 1
COV_WORDS = 21
COV_PER_WORD = 10


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


# SINE AND COSINE

SINE_QUARTER = [round_half_away(16384 * math.sin(2 * math.pi * k / 1024)) for k in range(257)]


def sine_table(i):
    quadrant = (i >> 8) & 3
    k = i & 255
    if quadrant == 0:
        return SINE_QUARTER[k]
    if quadrant == 1:
        return SINE_QUARTER[256 - k]
    if quadrant == 2:
        return -SINE_QUARTER[k]
    return -SINE_QUARTER[256 - k]


def sincos(a):
    a &= ANGLE_MASK
    i = a >> 8
    f = a & 255
    sine = sine_table(i)
    cosine = sine_table((i + 256) & 1023)
    g = (f * 51472) >> 8
    return sine + ((cosine * g) >> 23), cosine - ((sine * g) >> 23)


# CORRECTION MATRIX

def product(a, b):
    return (a * b) >> 14


def active_set(s):
    return [0, 1, 2, 3, 4 + s]


def correction(x, s):
    s1, c1 = sincos(x[0])
    s2, c2 = sincos(x[1])
    s3, c3 = sincos(x[2])
    sp, cp = sincos(x[3] + x[4 + s])

    ss = product(s2, s1)
    sc = product(s2, c1)
    cc = product(c2, c1)
    cs = product(c2, s1)
    v = [[(cc, -cs), (ss, -sc)], [(-ss, -sc), (cc, cs)]]

    u = [[None, None], [None, None]]
    for k in range(2):
        u[0][k] = (product(c3, v[0][k][0]) - product(s3, v[1][k][0]),
                   product(c3, v[0][k][1]) - product(s3, v[1][k][1]))
        u[1][k] = (product(s3, v[0][k][0]) + product(c3, v[1][k][0]),
                   product(s3, v[0][k][1]) + product(c3, v[1][k][1]))

    fields = []
    for i in range(2):
        for k in range(2):
            real, imag = u[i][k]
            m_real = product(cp, real) - product(sp, imag)
            m_imag = product(cp, imag) + product(sp, real)
            fields.append(sat(m_real >> 4, 12))
            fields.append(sat(m_imag >> 4, 12))
    return fields


def pack_coef(fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFF) << (12 * index)
    return word


def unpack_coef(word):
    return [signed(word >> (12 * index), 12) for index in range(8)]


# MEASUREMENT LANE

def symbol_parts(sym32):
    return [signed(sym32 >> shift, 8) for shift in (24, 16, 8, 0)]


def slicer(v):
    if v >= 128:
        return 3
    if v >= 0:
        return 1
    if v >= -128:
        return -1
    return -3


def conj_product(d, z):
    return d[0] * z[0] + d[1] * z[1], d[0] * z[1] - d[1] * z[0]


def lane_parts(sym32, fields):
    xi, xq, yi, yq = symbol_parts(sym32)
    m00r, m00i, m01r, m01i, m10r, m10i, m11r, m11i = fields

    zx = (sat((m00r * xi - m00i * xq + m01r * yi - m01i * yq) >> 8, 12),
          sat((m00r * xq + m00i * xi + m01r * yq + m01i * yi) >> 8, 12))
    zy = (sat((m10r * xi - m10i * xq + m11r * yi - m11i * yq) >> 8, 12),
          sat((m10r * xq + m10i * xi + m11r * yq + m11i * yi) >> 8, 12))
    dx = (slicer(zx[0]), slicer(zx[1]))
    dy = (slicer(zy[0]), slicer(zy[1]))

    ax = conj_product(dx, zx)
    bx = conj_product(dx, zy)
    ay = conj_product(dy, zy)
    by = conj_product(dy, zx)
    return [ax[0], ax[1], bx[0], bx[1], ay[0], ay[1], by[0], by[1]]


def lane_sums(symbols, fields):
    sums = [0] * 8
    for sym32 in symbols:
        for index, part in enumerate(lane_parts(sym32, fields)):
            sums[index] += part
    return sums


# MEASUREMENT ROWS

def measurements(totals, s):
    axr, axi, bxr, bxi, ayr, ayi, byr, byi = totals
    for value in totals:
        assert -(1 << 23) <= value < (1 << 23)

    g1 = axi + ayi
    row1 = [ayr - axr, -(bxr + byr), byi - bxi, axr + ayr, axr + ayr]
    if s % 3 == 0:
        g2 = ayi - axi
        row2 = [ayr + axr, bxr - byr, bxi + byi, ayr - axr, ayr - axr]
    elif s % 3 == 1:
        g2 = bxi + byi
        row2 = [bxr - byr, -(axr + ayr), axi - ayi, bxr + byr, bxr + byr]
    else:
        g2 = bxr - byr
        row2 = [-(bxi + byi), axi - ayi, axr + ayr, byi - bxi, byi - bxi]

    h1 = [sat(value >> 4, 18) for value in row1]
    h2 = [sat(value >> 4, 18) for value in row2]
    if s == 0:
        h1[4] = 0
        h2[4] = 0
    y1 = sat((-g1 * 20861) >> 17, 18)
    y2 = sat((-g2 * 20861) >> 17, 18)
    return h1, h2, y1, y2


# RECIPROCAL

RECIP_SEED = [(2 * (1 << 34) + (131072 + 1024 * i + 512)) // (2 * (131072 + 1024 * i + 512))
              for i in range(128)]


def recip(s):
    assert 1 <= s < (1 << 24)
    n = s.bit_length()
    if n <= 18:
        m = s << (18 - n)
    else:
        m = s >> (n - 18)
    r0 = RECIP_SEED[(m >> 10) & 127]
    t = m * r0
    c = (1 << 35) - t
    r = usat((r0 * (c >> 17)) >> 17, 18)
    return r, n


# KALMAN UPDATE

def predict(P, Q):
    P = [row[:] for row in P]
    for i in range(STATES):
        q = 0 if i == 4 else Q[i]
        P[i][i] = usat(P[i][i] + q, 17)
    return P


def update(P, x, h5, y, s, R, Q, first):
    if first:
        P = predict(P, Q)
    columns = active_set(s)

    u = [sat(sum(P[i][j] * h for j, h in zip(columns, h5)) >> 14, 18) for i in range(STATES)]
    q = sum(h * u[j] for j, h in zip(columns, h5)) >> 14
    s_var = usat(max(q, 0) + max(R, 1), 24)
    r, n = recip(s_var)
    k = [sat((u[i] * r) >> (n + 2), 18) for i in range(STATES)]
    x_new = [(x[i] + ((k[i] * y) >> 14)) & ANGLE_MASK for i in range(STATES)]

    P_new = [[0] * STATES for _ in range(STATES)]
    for i in range(STATES):
        for j in range(i, STATES):
            value = sat(P[i][j] - ((k[i] * u[j]) >> 14), 18)
            if i == j:
                value = max(value, 0)
            P_new[i][j] = value
            P_new[j][i] = value

    return {"P": P_new, "x": x_new, "u": u, "k": k, "q": q, "s_var": s_var, "r": r, "n": n}


def innovation_correction(h2, k1, y1, y2, s):
    c = sat(sum(h * k1[j] for j, h in zip(active_set(s), h2)) >> 14, 18)
    return sat(y2 - ((c * y1) >> 14), 18)


def subcarrier(P, x, h1, h2, y1, y2, s, R, Q, first):
    first_update = update(P, x, h1, y1, s, R, Q, first)
    y2_corrected = innovation_correction(h2, first_update["k"], y1, y2, s)
    second_update = update(first_update["P"], first_update["x"], h2, y2_corrected, s, R, Q, False)
    stats = {
        "abs_sum": abs(y1) + abs(y2_corrected),
        "abs_max": max(abs(y1), abs(y2_corrected)),
        "update1": first_update,
        "update2": second_update,
    }
    return second_update["P"], second_update["x"], y2_corrected, stats


# COVARIANCE WORDS

def triangle():
    return [(i, j) for i in range(STATES) for j in range(i, STATES)]


def cov_words(P):
    words = [0] * COV_WORDS
    for n, (i, j) in enumerate(triangle()):
        words[n // COV_PER_WORD] |= (P[i][j] & 0x3FFFF) << (18 * (n % COV_PER_WORD))
    return words


def cov_from_words(words):
    P = [[0] * STATES for _ in range(STATES)]
    for n, (i, j) in enumerate(triangle()):
        value = signed(words[n // COV_PER_WORD] >> (18 * (n % COV_PER_WORD)), 18)
        P[i][j] = value
        P[j][i] = value
    return P


def initial_cov(P0):
    P = [[0] * STATES for _ in range(STATES)]
    for i in range(STATES):
        if i != 4:
            P[i][i] = usat(P0[i], 17)
    return P
