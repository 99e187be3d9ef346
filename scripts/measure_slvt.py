#!/usr/bin/env python3
import argparse
from collections import Counter

from measure_common import MeasureError, finish, physical_kind, read_def, read_lef

NAME = "slvt_share"
SLVT_SHARE_MAX = 0.32
THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
COLUMNS = ["SLVT", "LVT", "RVT"]


def threshold(name, master):
    for suffix, vt in THRESHOLDS.items():
        if master.endswith(suffix):
            return vt
    raise MeasureError(f"{name}: master {master} has no threshold suffix")


def count_cells(def_file, lef_files):
    masters, _ = read_lef(lef_files)
    counts = Counter()
    for component in read_def(def_file)["components"]:
        master = component["master"]
        if master not in masters:
            raise MeasureError(f"{component['name']}: master {master} is in no LEF")
        kind = physical_kind(masters[master])
        if kind != "macro":
            counts[kind == "cell", threshold(component["name"], master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        counts = count_cells(args.def_file, args.lef)
    except MeasureError as error:
        finish(NAME, [], args.out, str(error))

    logic = {vt: counts[True, vt] for vt in COLUMNS}
    physical = {vt: counts[False, vt] for vt in COLUMNS}
    logic_total = sum(logic.values())
    every_total = logic_total + sum(physical.values())
    if not logic_total:
        finish(NAME, [], args.out, f"{args.def_file} holds no standard cells")
    share = logic["SLVT"] / logic_total
    share_every = (logic["SLVT"] + physical["SLVT"]) / every_total

    lines = [f"SLVT share of the standard cells in {args.def_file}", ""]
    lines.append(f"{'cells':<22}" + "".join(f"{vt:>8}" for vt in COLUMNS) + f"{'total':>9}{'SLVT':>8}")
    lines.append(f"{'logic':<22}" + "".join(f"{logic[vt]:>8}" for vt in COLUMNS) + f"{logic_total:>9}{share:>8.1%}")
    lines.append(f"{'fill, decap and tap':<22}" + "".join(f"{physical[vt]:>8}" for vt in COLUMNS) + f"{every_total - logic_total:>9}")
    lines.append(f"{'all (information)':<22}{'':>24}{every_total:>9}{share_every:>8.1%}")
    lines.append("")
    lines.append(f"The share counts logic cells only, without fill, decap and tap cells and macros. "
                 f"The limit is {SLVT_SHARE_MAX:.0%}.")

    failure = None
    if share > SLVT_SHARE_MAX:
        failure = f"{logic['SLVT']} of {logic_total} logic cells are SLVT ({share:.1%}), over {SLVT_SHARE_MAX:.0%}"
    finish(NAME, lines, args.out, failure)


if __name__ == "__main__":
    main()
