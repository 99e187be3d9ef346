import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fixed

LANE_SUM_BITS = 22
ANGLE_TURN = 1 << 18
LEVELS = (-48, -16, 16, 48)


def to_hex(value, bits):
    digits = (bits + 3) // 4
    return format(value & ((1 << bits) - 1), "0{}x".format(digits))


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def symbol_word(components):
    xi, xq, yi, yq = components
    return ((xi & 0xFF) << 24) | ((xq & 0xFF) << 16) | ((yi & 0xFF) << 8) | (yq & 0xFF)


def clip8(value):
    return max(-128, min(127, int(round(value))))


# SYMBOLS

def noisy_qam(rng, count, noise, phase):
    symbols = []
    rotation = complex(math.cos(phase), math.sin(phase))
    for _ in range(count):
        x = complex(rng.choice(LEVELS), rng.choice(LEVELS)) * rotation
        y = complex(rng.choice(LEVELS), rng.choice(LEVELS)) * rotation
        symbols.append(symbol_word((
            clip8(x.real + rng.gauss(0, noise)),
            clip8(x.imag + rng.gauss(0, noise)),
            clip8(y.real + rng.gauss(0, noise)),
            clip8(y.imag + rng.gauss(0, noise)))))
    return symbols


def uniform_symbols(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def extreme_symbols(rng, count):
    return [symbol_word([rng.choice((-128, -127, 127)) for _ in range(4)]) for _ in range(count)]


# CORRECTIONS

def random_state(rng):
    return [rng.randrange(ANGLE_TURN) for _ in range(fixed.STATES)]


def edge_angle(rng):
    base = rng.randrange(4) * (ANGLE_TURN // 4)
    kind = rng.randrange(3)
    if kind == 0:
        return (base + rng.randint(-3, 3)) % ANGLE_TURN
    if kind == 1:
        return (rng.randrange(1024) << 8) | rng.choice((0, 1, 127, 128, 254, 255))
    return (base + rng.choice((-256, 256)) + rng.randint(-2, 2)) % ANGLE_TURN


def edge_state(rng):
    return [edge_angle(rng) for _ in range(fixed.STATES)]


def random_fields(rng, magnitude):
    return [rng.randint(-magnitude, min(magnitude, 2047)) for _ in range(8)]


def extreme_fields(rng):
    return [rng.choice((-2048, -2047, 2047)) for _ in range(8)]


# LANE BLOCKS

def make_block(rng, kind):
    s = rng.randrange(16)
    if kind == "single":
        words = 1
    elif kind == "short":
        words = rng.randint(2, 16)
    else:
        words = 128

    count = 4 * words
    if kind == "qam":
        fields = fixed.correction(random_state(rng), s)
        symbols = noisy_qam(rng, count, rng.choice((2.0, 6.0, 12.0)), rng.uniform(0, 2 * math.pi))
    elif kind == "threshold":
        fields = random_fields(rng, 320)
        symbols = uniform_symbols(rng, count)
    elif kind == "extreme":
        fields = extreme_fields(rng)
        symbols = extreme_symbols(rng, count)
    elif kind == "worst":
        fields = extreme_fields(rng)
        symbols = [symbol_word([rng.choice((-128, 127)) for _ in range(4)])] * count
    else:
        fields = random_fields(rng, 2048) if rng.random() < 0.5 else fixed.correction(edge_state(rng), s)
        symbols = uniform_symbols(rng, count)

    word_values = [pack(symbols[4 * w:4 * w + 4], 32) for w in range(words)]

    sums = {}
    for lanes in (1, 2, 3, 4):
        per_lane = []
        for lane in range(lanes):
            lane_symbols = [symbols[n] for n in range(count) if (n % 4) % lanes == lane]
            per_lane.append(fixed.lane_sums(lane_symbols, fields))
        sums[lanes] = per_lane

    for lane_sums in sums[4]:
        assert all(fits(value, LANE_SUM_BITS) for value in lane_sums)
    check_small = all(fits(value, LANE_SUM_BITS) for lanes in (1, 2, 3) for lane_sums in sums[lanes] for value in lane_sums)

    totals = [sum(lane_sums[k] for lane_sums in sums[4]) for k in range(8)]
    rows = fixed.measurements(totals, s)
    return {
        "fields": fields,
        "s": s,
        "words": word_values,
        "sums": sums,
        "check_small": check_small,
        "rows": rows,
    }


def slicer_coverage(blocks):
    seen = set()
    for block in blocks:
        for word in block["words"]:
            for slot in range(4):
                xi, xq, yi, yq = fixed.symbol_parts(word >> (32 * slot))
                m = block["fields"]
                values = (
                    fixed.sat((m[0] * xi - m[1] * xq + m[2] * yi - m[3] * yq) >> 8, 12),
                    fixed.sat((m[0] * xq + m[1] * xi + m[2] * yq + m[3] * yi) >> 8, 12),
                    fixed.sat((m[4] * xi - m[5] * xq + m[6] * yi - m[7] * yq) >> 8, 12),
                    fixed.sat((m[4] * xq + m[5] * xi + m[6] * yq + m[7] * yi) >> 8, 12))
                for value in values:
                    if value in (-2048, -129, -128, -1, 0, 127, 128, 2047):
                        seen.add(value)
    return sorted(seen)


def rows_word(rows):
    h1, h2, y1, y2 = rows
    return pack(h1, 18) | (pack(h2, 18) << 90) | ((y1 & 0x3FFFF) << 180) | ((y2 & 0x3FFFF) << 198)


# MEASUREMENT ROWS FROM GIVEN LANE SUMS

def accum_case(rng, kind, s):
    low = -(1 << (LANE_SUM_BITS - 1))
    high = (1 << (LANE_SUM_BITS - 1)) - 1
    if kind == "small":
        lanes = [[rng.randint(-20000, 20000) for _ in range(8)] for _ in range(4)]
    elif kind == "edge":
        lanes = [[rng.choice((low, high, low + 1, 0, -1, 15, 16, -16, -17)) for _ in range(8)] for _ in range(4)]
    elif kind == "innovation":
        limit = rng.choice((100000, 200000, 262144))
        lanes = [[rng.randint(-limit, limit) for _ in range(8)] for _ in range(4)]
    else:
        lanes = [[rng.randint(low, high) for _ in range(8)] for _ in range(4)]
    totals = [sum(lane[k] for lane in lanes) for k in range(8)]
    return lanes, fixed.measurements(totals, s)


# FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", "unit_datapath"))
    parser.add_argument("--seed", type=int, default=20261)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Lane blocks
    kinds = ["single"] * 24 + ["short"] * 16 + ["qam"] * 40 + ["threshold"] * 40 + ["uniform"] * 24 + ["extreme"] * 12 + ["worst"] * 4
    rng.shuffle(kinds)
    blocks = [make_block(rng, kind) for kind in kinds]

    block_lines = []
    word_lines = []
    sum_lines = {lanes: [] for lanes in (1, 2, 3, 4)}
    row_lines = []
    for block in blocks:
        record = pack(block["fields"], 12)
        record |= len(block["words"]) << 96
        record |= block["s"] << 104
        record |= int(block["check_small"]) << 108
        block_lines.append(to_hex(record, 112))
        word_lines.extend(to_hex(word, 128) for word in block["words"])
        for lanes in (1, 2, 3, 4):
            flat = [value for lane_sums in block["sums"][lanes] for value in lane_sums]
            sum_lines[lanes].append(to_hex(pack(flat, LANE_SUM_BITS), 176 * lanes))
        row_lines.append(to_hex(rows_word(block["rows"]), 216))

    # Direct measurement rows, every subcarrier with every kind
    accum_lines = []
    accum_rows = []
    for kind in ("small", "edge", "innovation", "uniform"):
        for repeat in range(6):
            for s in range(16):
                lanes, rows = accum_case(rng, kind, s)
                flat = [value for lane in lanes for value in lane]
                accum_lines.append(to_hex(pack(flat, LANE_SUM_BITS) | (s << 704), 708))
                accum_rows.append(to_hex(rows_word(rows), 216))

    # Corrections
    coef_lines = []
    coef_expect = []
    for index in range(1500):
        if index % 3 == 0:
            state = edge_state(rng)
        elif index % 3 == 1:
            state = random_state(rng)
        else:
            state = [rng.choice((0, 1, ANGLE_TURN - 1, ANGLE_TURN // 2)) if rng.random() < 0.3 else rng.randrange(ANGLE_TURN) for _ in range(fixed.STATES)]
        s = rng.randrange(16)
        port = rng.randrange(2)
        fields = fixed.correction(state, s)
        coef_lines.append(to_hex(pack(state, 18) | (s << 360) | (port << 364), 368))
        coef_expect.append(to_hex(fixed.pack_coef(fields), 96))

    write_lines(os.path.join(args.out, "counts.hex"), [
        format(len(block_lines), "x"),
        format(len(word_lines), "x"),
        format(len(accum_lines), "x"),
        format(len(coef_lines), "x"),
    ])
    write_lines(os.path.join(args.out, "lane_blocks.hex"), block_lines)
    write_lines(os.path.join(args.out, "lane_words.hex"), word_lines)
    for lanes in (1, 2, 3, 4):
        write_lines(os.path.join(args.out, "lane_sums{}.hex".format(lanes)), sum_lines[lanes])
    write_lines(os.path.join(args.out, "lane_rows.hex"), row_lines)
    write_lines(os.path.join(args.out, "accum_cases.hex"), accum_lines)
    write_lines(os.path.join(args.out, "accum_rows.hex"), accum_rows)
    write_lines(os.path.join(args.out, "coef_cases.hex"), coef_lines)
    write_lines(os.path.join(args.out, "coef_expect.hex"), coef_expect)

    skipped = sum(1 for block in blocks if not block["check_small"])
    print("blocks {} words {} accum {} coef {}".format(len(block_lines), len(word_lines), len(accum_lines), len(coef_lines)))
    print("blocks over 22 bits with fewer lanes {}".format(skipped))
    print("slicer edges seen {}".format(slicer_coverage(blocks)))


if __name__ == "__main__":
    main()
