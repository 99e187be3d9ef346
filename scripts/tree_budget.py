#!/usr/bin/env python3
"""Nominal stage arrivals at SS of the core_clk structures of release 1.4, by the wire and cell model
of scripts/insertion_bound.py (Liberty tables, least-width M6 at double spacing, local nets on M2 to
M5). The budget of the specification's clock tree section is derived from this table."""
import argparse
import math
import os
import sys

import insertion_bound as bound

NODE = "BUFx12f_ASAP7_75t_SL"
TAP = "BUFx16f_ASAP7_75t_SL"
GATE = "ICGx5_ASAP7_75t_SL"
SINK = "SDFHx1_ASAP7_75t_R"
PORT = "BUFx4_ASAP7_75t_R"


def trunk(cells, segments):
    """Port driver, then BUFx12f stages; each segment is (name, length, loads at its end)."""
    node = cells[NODE]
    arrival, slew = bound.port(cells[PORT], bound.LAYERS["M6"], node.capacitance["A"])
    rows = [("port driver", arrival, slew)]
    for name, length, load in segments:
        delay, wire, _, slew = bound.Stage(node, 1, "A", "Y", length, bound.LAYERS["M6"], load).run(slew)
        arrival += delay + wire
        rows.append((name, arrival, slew))
    return rows, slew


def local(cells, slew, taps_per_net, gates_per_tap, registers_per_gate, area_per_register):
    levels = [
        bound.Level("tap", cells[TAP], "A", "Y", gates_per_tap,
                    bound.net_length(gates_per_tap, area_per_register * registers_per_gate), bound.LOCAL,
                    gates_per_tap * cells[GATE].capacitance["CLK"]),
        bound.Level("gate", cells[GATE], "CLK", "GCLK", registers_per_gate,
                    bound.net_length(registers_per_gate, area_per_register), bound.LOCAL,
                    registers_per_gate * cells[SINK].capacitance["CLK"])]
    return bound.local_tree(levels, slew)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--rise", type=float, default=48.0, help="pin to trunk height on M7, um")
    parser.add_argument("--centre", type=float, default=326.0, help="west root to the centre along the trunk, um")
    parser.add_argument("--tap-net", type=float, default=75.0, help="wire of an eighth-node branch to its taps, um")
    parser.add_argument("--taps", type=int, default=8, help="taps on an eighth-node branch")
    parser.add_argument("--gates", type=int, default=16, help="gate copies on a tap")
    parser.add_argument("--registers", type=int, default=22, help="registers on a gate copy")
    parser.add_argument("--area-per-register", type=float, default=2.6, help="um2 of logic for each core_clk register")
    arguments = parser.parse_args()
    cells = {corner: bound.load_cells(arguments.platform, corner, [NODE, TAP, GATE, SINK, PORT]) for corner in ("SS", "TT")}
    slow = cells["SS"]
    pin = slow[NODE].capacitance["A"]
    tap_load = arguments.taps * slow[TAP].capacitance["A"]
    feed = (arguments.rise + arguments.centre) / 3
    structures = {
        "binary": [("root", feed, pin), ("repeater 1", feed, pin), ("repeater 2", feed, 2 * pin),
                   ("centre pair", 165.0, 2 * pin), ("quarter pair", 82.0, 2 * pin),
                   ("eighth pair, tap net", arguments.tap_net, tap_load)],
        "spine": [("root", 108.0, pin)] + [(f"spine node {index}", 108.0, 2 * pin) for index in range(1, 6)]
                 + [("slice driver, tap net", arguments.tap_net, tap_load)],
    }
    out = sys.stdout
    for name, segments in structures.items():
        rows, slew = trunk(slow, segments)
        tt_slew = trunk(cells["TT"], segments)[1]
        arrival, worst, parts = local(slow, slew, arguments.taps, arguments.gates, arguments.registers,
                                      arguments.area_per_register)
        tt_worst = local(cells["TT"], tt_slew, arguments.taps, arguments.gates, arguments.registers,
                         arguments.area_per_register)[1]
        out.write(f"{name} structure, SS, nominal (ps)\n")
        out.write(f"  {'stage output':<26}{'arrival':>9}{'slew':>7}\n")
        for stage, time, stage_slew in rows:
            out.write(f"  {stage:<26}{time:>9.1f}{stage_slew:>7.1f}\n")
        total = rows[-1][1]
        for stage, delay in parts:
            total += delay
            out.write(f"  {stage:<26}{total:>9.1f}\n")
        out.write(f"  worst slew below the taps {worst:.1f} ps at SS, {tt_worst:.1f} ps at TT\n\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except bound.Failure as failure:
        sys.stderr.write(f"tree_budget: {failure}\n")
        sys.exit(1)
