#!/usr/bin/env python3
import argparse
import statistics
import sys


def read_levels(path):
    stages = {}
    sinks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["level", "cell"]:
            sys.exit(f"{path}: not a clock level table")
        for line in table:
            level, cell, parent, master, first, second = line.rstrip("\n").split("\t")
            if level == "sinks":
                sinks[cell] = (int(master), float(first), float(second))
            elif level == "sink":
                sys.exit(f"{path}: sink {cell} hangs directly on {parent}")
            elif level == "deeper":
                sys.exit(f"{path}: {cell} is a fourth stage below {parent}")
            else:
                stages[cell] = {"level": level, "parent": parent, "master": master,
                                "in": float(first), "out": float(second)}
    return stages, sinks


def spread(values):
    return max(values) - min(values)


def summary(corner, stages, sinks):
    trunk = {}
    for name, stage in stages.items():
        if stage["level"].startswith("trunk"):
            trunk.setdefault(int(stage["level"][5:]), []).append(stage["out"])
    nodes = {name: stage for name, stage in stages.items() if stage["level"] == "node"}
    taps = {name: stage for name, stage in stages.items() if stage["level"] == "tap"}
    level_one = {name: stage for name, stage in stages.items() if stage["level"] == "level1"}
    leaves = {name: stage for name, stage in stages.items() if stage["level"] == "leaf"}
    count = sum(entry[0] for entry in sinks.values())
    early_leaf = min(sinks, key=lambda name: sinks[name][1])
    late_leaf = max(sinks, key=lambda name: sinks[name][2])

    # A sink line belongs to a leaf buffer or to a level-1 cell that drives its registers.
    def chain(owner):
        cell = leaves[owner]["parent"] if owner in leaves else owner
        return level_one[cell]["parent"], cell

    def last_out(owner):
        return leaves[owner]["out"] if owner in leaves else level_one[owner]["out"]

    def parts(owner, index):
        tap, cell = chain(owner)
        leaf = leaves[owner]["out"] - level_one[cell]["out"] if owner in leaves else 0.0
        return [taps[tap]["out"], level_one[cell]["out"] - taps[tap]["out"], leaf, sinks[owner][index] - last_out(owner)]

    lines = [f"{corner}: {len(nodes)} nodes above the taps, {len(taps)} taps, {len(level_one)} level-1 cells, "
             f"{len(leaves)} leaf buffers, {count} sinks"]
    lines.append(f"  {'stage':<28}{'min':>8}{'median':>8}{'max':>8}{'spread':>8}")
    rows = [(f"trunk depth {depth} output", trunk[depth]) for depth in sorted(trunk)]
    rows += [
        ("node output", [stage["out"] for stage in nodes.values()]),
        ("tap net", [stage["in"] - nodes[stage["parent"]]["out"] for stage in taps.values()]),
        ("tap input", [stage["in"] for stage in taps.values()]),
        ("tap output", [stage["out"] for stage in taps.values()]),
        ("level-1 output", [stage["out"] for stage in level_one.values()]),
        ("level-1 delay from tap out", [stage["out"] - taps[stage["parent"]]["out"] for stage in level_one.values()]),
    ]
    if leaves:
        rows += [
            ("leaf output", [stage["out"] for stage in leaves.values()]),
            ("leaf delay from level-1 out", [stage["out"] - level_one[stage["parent"]]["out"] for stage in leaves.values()]),
        ]
    rows += [
        ("sink wire, latest per leaf", [sinks[name][2] - last_out(name) for name in sinks]),
        ("sink", [entry[1] for entry in sinks.values()] + [entry[2] for entry in sinks.values()]),
    ]
    for label, values in rows:
        lines.append(f"  {label:<28}{min(values):>8.1f}{statistics.median(values):>8.1f}{max(values):>8.1f}"
                     f"{spread(values):>8.1f}")
    skew = sinks[late_leaf][2] - sinks[early_leaf][1]
    late = parts(late_leaf, 2)
    early = parts(early_leaf, 1)
    lines.append(f"  skew {skew:.1f} ps: latest sink {sinks[late_leaf][2]:.1f} below {late_leaf}, "
                 f"earliest {sinks[early_leaf][1]:.1f} below {early_leaf}")
    lines.append("  latest less earliest, by stage: tap output {:+.1f}, level 1 {:+.1f}, leaf {:+.1f}, sink wire {:+.1f}"
                 .format(*[a - b for a, b in zip(late, early)]))
    lines.append(f"  {'tap':<18}{'master':<22}{'node':>7}{'in':>7}{'out':>7}{'L1 min':>8}{'L1 max':>8}{'sink min':>9}{'sink max':>9}")
    for name in taps:
        cells = [stage for stage in level_one.values() if stage["parent"] == name]
        below = [sinks[owner] for owner in sinks if chain(owner)[0] == name]
        lines.append(f"  {name:<18}{taps[name]['master']:<22}{nodes[taps[name]['parent']]['out']:>7.1f}{taps[name]['in']:>7.1f}{taps[name]['out']:>7.1f}"
                     f"{min(cell['out'] for cell in cells):>8.1f}{max(cell['out'] for cell in cells):>8.1f}"
                     f"{min(entry[1] for entry in below):>9.1f}{max(entry[2] for entry in below):>9.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="core_clk arrivals split by tree level.")
    parser.add_argument("--table", action="append", required=True, metavar="CORNER=PATH")
    args = parser.parse_args()
    for item in args.table:
        corner, path = item.split("=", 1)
        print("\n".join(summary(corner, *read_levels(path))))
        print()


if __name__ == "__main__":
    main()
