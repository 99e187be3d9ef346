import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fixed  # noqa: E402

STATES = fixed.STATES
MASK18 = (1 << 18) - 1


def hex_value(value, bits):
    digits = (bits + 3) // 4
    return format(value & ((1 << bits) - 1), "0{}x".format(digits))


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def signed_random(rng, scale):
    value = rng.randint(-(1 << scale), (1 << scale) - 1)
    return max(-(1 << 17), min((1 << 17) - 1, value))


def random_row(rng, scale, s):
    row = [signed_random(rng, scale) for _ in range(5)]
    if rng.random() < 0.05:
        row[rng.randrange(5)] = rng.choice([-(1 << 17), (1 << 17) - 1])
    if s == 0:
        row[4] = 0
    return row


# Each segment starts from its own initialization and keeps one regime: small gains with small
# noise, larger process noise, large Jacobians that drive entries into saturation, and extremes
# (R = 0, P0 above the 17-bit range, full-scale Q).
SEGMENTS = [
    {"p0": (2000, 8000), "q": (0, 64), "r": (1, 1000), "h": [13, 14], "y": [6, 10]},
    {"p0": (100, 30000), "q": (0, 4096), "r": (1, 200), "h": [11, 12, 13], "y": [8, 12]},
    {"p0": (2000, 60000), "q": (0, 1000), "r": (1, 100), "h": [15, 16, 17], "y": [12, 16]},
    {"p0": (0, (1 << 18) - 1), "q": (0, (1 << 18) - 1), "r": (0, 0), "h": [14, 17], "y": [16, 17]},
]


def subcarrier_order(rng, index):
    if index % 3 == 2:
        order = [s for s in range(16) if rng.random() < 0.7]
        return order or [rng.randrange(16)]
    return list(range(16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "unit_update_engine"))
    parser.add_argument("--passes-per-segment", type=int, default=6)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected covariance word")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    config_lines = []
    init_lines = []
    pass_lines = []
    update_lines = []
    state_lines = []
    cov_lines = []
    count = 0
    passes = 0

    for segment in SEGMENTS:
        x = [rng.randint(0, MASK18) for _ in range(STATES)]
        p0 = [rng.randint(*segment["p0"]) for _ in range(STATES)]
        p = fixed.initial_cov(p0)
        config_lines.extend(hex_value(value, 18) for value in x + p0)
        init_lines.extend(hex_value(word, 180) for word in fixed.cov_words(p))
        x[4] = 0  # the reference offset loads as 0 whatever X0[4] holds

        for index in range(args.passes_per_segment):
            r = rng.randint(*segment["r"])
            q = [rng.randint(*segment["q"]) for _ in range(STATES)]
            order = subcarrier_order(rng, index)
            abs_sum = 0
            abs_max = 0
            h_scale = rng.choice(segment["h"])
            y_scale = rng.choice(segment["y"])
            for position, s in enumerate(order):
                h1 = random_row(rng, h_scale, s)
                h2 = random_row(rng, h_scale, s)
                y1 = signed_random(rng, y_scale)
                y2 = signed_random(rng, y_scale)
                first = position == 0
                p, x, _, stats = fixed.subcarrier(p, x, h1, h2, y1, y2, s, r, q, first)
                abs_sum = min(abs_sum + stats["abs_sum"], (1 << 32) - 1)
                abs_max = max(abs_max, stats["abs_max"])

                fields = (pack(h2, 18)
                          | pack(h1, 18) << 90
                          | (y2 & MASK18) << 180
                          | (y1 & MASK18) << 198
                          | s << 216
                          | int(first) << 220)
                update_lines.append(hex_value(fields, 221))
                state_lines.append(hex_value(pack(x, 18), 360))
                cov_lines.extend(hex_value(word, 180) for word in fixed.cov_words(p))
                count += 1

            pass_lines.append(hex_value(int(index == 0), 32))
            pass_lines.append(hex_value(r, 32))
            pass_lines.extend(hex_value(value, 32) for value in q)
            pass_lines.append(hex_value(abs_sum, 32))
            pass_lines.append(hex_value(abs_max, 32))
            pass_lines.append(hex_value(len(order), 32))
            passes += 1

    if args.corrupt:
        victim = rng.randrange(len(cov_lines))
        cov_lines[victim] = hex_value(int(cov_lines[victim], 16) ^ (1 << rng.randrange(180)), 180)

    files = {
        "counts.hex": [hex_value(passes, 32), hex_value(count, 32), hex_value(len(SEGMENTS), 32)],
        "config.hex": config_lines,
        "init.hex": init_lines,
        "passes.hex": pass_lines,
        "updates.hex": update_lines,
        "state.hex": state_lines,
        "cov.hex": cov_lines,
    }
    for name, lines in files.items():
        (out / name).write_text("\n".join(lines) + "\n")
    print("{} passes, {} updates in {}".format(passes, count, out))


if __name__ == "__main__":
    main()
