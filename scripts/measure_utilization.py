#!/usr/bin/env python3
import argparse

from measure_common import MeasureError, finish, physical_kind, read_def, read_lef

NAME = "utilization"
STARTING_UTILIZATION = 0.62
# Global placement spreads the cells over the rows to the flow's target density of 0.66. A mean
# density over the rows above it leaves no region at or below the target, so the cells added
# after placement (tree, hold and repair buffers) have been packed past what routing was planned for.
ROW_DENSITY_MAX = 0.66


def measure(def_file, lef_files):
    masters, sites = read_lef(lef_files)
    layout = read_def(def_file)
    area = {"cell": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise MeasureError(f"{component['name']}: master {component['master']} is in no LEF")
        area[physical_kind(master)] += master["width"] * master["height"]

    row_area = 0.0
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise MeasureError(f"row site {row['site']} is in no LEF")
        width, height = sites[row["site"]]
        span_x = (row["count_x"] - 1) * row["step_x"] + width
        span_y = (row["count_y"] - 1) * row["step_y"] + height
        row_area += row["count_x"] * row["count_y"] * width * height
        left, bottom = min(left, row["x"]), min(bottom, row["y"])
        right, top = max(right, row["x"] + span_x), max(top, row["y"] + span_y)
    core = (left, bottom, right, top)
    return area, core, row_area


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        area, core, row_area = measure(args.def_file, args.lef)
    except MeasureError as error:
        finish(NAME, [], args.out, str(error))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - area["macro"]
    cells = area["cell"] + area["tap"]
    if free_area <= 0 or not cells:
        finish(NAME, [], args.out, f"core {core_area:.0f} um2 with {area['macro']:.0f} um2 of macros "
                                   f"and {cells:.0f} um2 of cells cannot be measured")
    density = cells / row_area

    lines = [f"Utilization of {args.def_file}", ""]
    lines.append(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um (the rows' bounding box)")
    lines.append("")
    lines.append(f"{'area':<44}{'um2':>10}")
    for label, value in (("core", core_area), ("macros", area["macro"]), ("free (core less macros)", free_area),
                         ("rows (free less macro halos)", row_area), ("standard cells, logic", area["cell"]),
                         ("standard cells, tap", area["tap"]), ("fill and decap (not counted)", area["fill"])):
        lines.append(f"{label:<44}{value:>10.1f}")
    lines.append("")
    lines.append(f"{'figure':<44}{'value':>10}{'bound':>10}")
    lines.append(f"{'cells over free area':<44}{cells / free_area:>10.1%}")
    lines.append(f"{'cells over core':<44}{cells / core_area:>10.1%}")
    lines.append(f"{'cells and macros over core':<44}{(cells + area['macro']) / core_area:>10.1%}"
                 f"{STARTING_UTILIZATION:>10.0%} at start")
    lines.append(f"{'cells over row area (checked)':<44}{density:>10.1%}{ROW_DENSITY_MAX:>10.0%} at most")
    lines.append("")
    lines.append("Cells are logic and tap cells, without fill and decap. The specification's starting utilization counts "
                 "cells and macros over the core, and is reported here as the layout has grown. Only the density "
                 "over the rows is checked, against the placement's target density.")

    failure = None
    if density > ROW_DENSITY_MAX:
        failure = f"cells cover {density:.1%} of the row area, over the routable bound of {ROW_DENSITY_MAX:.0%}"
    finish(NAME, lines, args.out, failure)


if __name__ == "__main__":
    main()
