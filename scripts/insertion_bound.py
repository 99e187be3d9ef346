#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys

import numpy as np


class Failure(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """Returns (group body, next position) for the body that starts after its opening brace."""
    body = []
    while position < len(items):
        token = items[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            body.append((name, value.strip('"'), None))
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if items[position] != "(":
            raise Failure(f"unexpected token {items[position]!r} after {name!r}")
        close = items.index(")", position)
        arguments = [item.strip('"') for item in items[position + 1:close] if item != ","]
        position = close + 1
        if position < len(items) and items[position] == "{":
            child, position = parse_group(items, position + 1)
            body.append((name, arguments, child))
        else:
            body.append((name, arguments, None))
            if position < len(items) and items[position] == ";":
                position += 1
    return body, position


def numbers(arguments):
    return np.array([float(value) for item in arguments for value in item.replace(",", " ").split()])


class Table:
    def __init__(self, template, group):
        variables = dict(template)
        fields = {name: value for name, value, _ in group}
        self.index_1 = numbers(fields["index_1"]) if "index_1" in fields else numbers(variables["index_1"])
        self.index_2 = numbers(fields["index_2"]) if "index_2" in fields else numbers(variables["index_2"])
        self.values = numbers(fields["values"]).reshape(len(self.index_1), len(self.index_2))
        self.slew_first = variables.get("variable_1") == "input_net_transition"

    def __call__(self, slew, load):
        first, second = (slew, load) if self.slew_first else (load, slew)
        return bilinear(self.index_1, self.index_2, self.values, first, second)


def bracket(axis, value):
    """Lower index and weight; outside the axis the end segment is extended, as the timer does."""
    position = int(np.clip(np.searchsorted(axis, value) - 1, 0, len(axis) - 2))
    return position, (value - axis[position]) / (axis[position + 1] - axis[position])


def bilinear(axis_1, axis_2, values, first, second):
    i, u = bracket(axis_1, first)
    j, v = bracket(axis_2, second)
    return ((1 - u) * (1 - v) * values[i, j] + u * (1 - v) * values[i + 1, j]
            + (1 - u) * v * values[i, j + 1] + u * v * values[i + 1, j + 1])


class Cell:
    def __init__(self, name):
        self.name = name
        self.capacitance = {}
        self.arcs = {}

    def arc(self, source, sink):
        if (source, sink) not in self.arcs:
            raise Failure(f"{self.name} has no rising arc from {source} to {sink}")
        return self.arcs[(source, sink)]


def read_library(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    # Only the wanted cells are parsed, since a whole sequential library takes long.
    for name in wanted:
        found = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not found:
            continue
        end = text.find("\n  cell (", found.end())
        items = tokens(text[found.end():end if end > 0 else len(text)])
        body, _ = parse_group(items, 0)
        cells[name] = cell_from(name, body, templates(text))
    return cells


def templates(text):
    head = text[:text.find("\n  cell")]
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", head, flags=re.S):
        body, _ = parse_group(tokens(match.group(2)) + ["}"], 0)
        found[match.group(1)] = [(name, value) for name, value, _ in body]
    return found


def cell_from(name, body, library_templates):
    cell = Cell(name)
    for kind, arguments, pin_body in body:
        if kind != "pin" or pin_body is None:
            continue
        pin = arguments[0]
        for field, value, child in pin_body:
            if field in ("capacitance", "rise_capacitance") and child is None:
                cell.capacitance[pin] = max(cell.capacitance.get(pin, 0.0), float(value))
            if field != "timing" or child is None:
                continue
            attributes = {key: val for key, val, sub in child if sub is None}
            tables = {key: Table(library_templates[val[0]], sub) for key, val, sub in child
                      if key in ("cell_rise", "rise_transition")}
            if attributes.get("timing_type", "combinational") not in ("combinational", "combinational_rise"):
                continue
            if attributes.get("timing_sense") != "positive_unate" or "cell_rise" not in tables:
                continue
            cell.arcs[(attributes["related_pin"].strip('"'), pin)] = (tables["cell_rise"], tables["rise_transition"])
    return cell


def load_cells(platform, corner, names):
    directory = os.path.join(platform, "lib", "NLDM")
    paths = [os.path.join(directory, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz") for vt in ("SLVT", "RVT")]
    paths += [os.path.join(directory, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib") for vt in ("SLVT", "RVT")]
    paths.append(os.path.join(directory, "fakeram_256x128.lib"))
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failure(f"no Liberty file {path}")
        cells.update(read_library(path, [name for name in names if name not in cells]))
    missing = [name for name in names if name not in cells]
    if missing:
        raise Failure(f"no cell {', '.join(missing)} in the {corner} Liberty files")
    return cells


# WIRES
# Cuts from a cell pin on M1 up to M6 (V1 to V3 at 17.2 ohm, V4 and V5 at 11.8 ohm), one stack at
# the driver and one at each load.
VIA_STACK = 3 * 17.2 + 2 * 11.8


class Layer:
    def __init__(self, name, ohm_per_um, ff_per_um):
        self.name = name
        self.resistance = ohm_per_um
        self.capacitance = ff_per_um


# Least width at double spacing. The resistance is the extraction rules' sheet resistance over
# 0.032 um. The capacitance is that of the release 1.2 trunk nets (0.129 to 0.141 fF per um in the
# flow's extraction, 0.137 to 0.154 in sign-off's), below the per-layer fit over all nets, which
# are mostly at single spacing. M7 keeps the fit.
LAYERS = {"M6": Layer("M6", 11.88, 0.150), "M7": Layer("M7", 12.51, 0.120)}
# Local nets mix M2 to M5, with one stack of cuts at each end.
LOCAL = Layer("M2-M5", 25.0, 0.190)
VIA_LOCAL = 2 * 17.2


def pi_model(resistance, capacitance, load, via=0.0, sections=40):
    """Near capacitance, resistance and far capacitance with the line's first three admittance moments."""
    moments = np.array([load, 0.0, 0.0])

    def series(moments, r):
        y1, y2, y3 = moments
        return np.array([y1, y2 - r * y1 * y1, y3 - 2 * r * y1 * y2 + r * r * y1 ** 3])

    moments = series(moments, via)
    for _ in range(sections):
        moments = series(moments, resistance / sections)
        moments[0] += capacitance / sections
    moments = series(moments, via)
    y1, y2, y3 = moments
    if abs(y2) < 1e-30 or abs(y3) < 1e-30:
        return y1, 0.0, 0.0
    far = y2 * y2 / y3
    return y1 - far, -y3 * y3 / y2 ** 3, far


def line_moments(resistance, capacitance, load, via, sections=40):
    """First two moments of the step response at the far end of a line with its load and cuts."""
    series = np.array([via] + [resistance / sections] * sections + [via])
    shunt = np.array([0.0] + [capacitance / sections] * sections + [load])
    upstream = np.cumsum(series)
    first = upstream @ shunt
    each = np.array([np.minimum(upstream, upstream[i]) @ shunt for i in range(len(shunt))])
    second = upstream @ (shunt * each)
    return first * 1e-3, second * 1e-6


def wire_delay_slew(driver_slew, first, second):
    """Two-moment (D2M) delay and the slew from the spread of the impulse response, for a step."""
    if first <= 0.0:
        return 0.0, driver_slew
    delay = math.log(2.0) * first * first / math.sqrt(second)
    spread = math.sqrt(max(2.0 * second - first * first, 0.0))
    return delay, math.hypot(driver_slew, math.log(9.0) * spread)


def effective_capacitance(near, resistance, far, ramp):
    """Charge that a linear ramp of this length puts into the pi model, per volt."""
    if far <= 0.0 or resistance <= 0.0:
        return near + far
    tau = resistance * far * 1e-3
    return near + far * (1.0 - tau / ramp * (1.0 - math.exp(-ramp / tau)))


class Stage:
    """A driver, count cells in parallel, on branches equal wires, each to a lumped load at its end."""

    def __init__(self, cell, count, source, sink, length, layer, load, branches=1, via=None):
        self.cell, self.count, self.source, self.sink = cell, count, source, sink
        self.length, self.layer, self.load, self.branches = length, layer, load, branches
        self.via = VIA_STACK if via is None else via

    def run(self, slew):
        delay_table, slew_table = self.cell.arc(self.source, self.sink)
        wire_r = self.layer.resistance * self.length
        wire_c = self.layer.capacitance * self.length
        near, resistance, far = pi_model(wire_r, wire_c, self.load, self.via)
        near, resistance, far = near * self.branches, resistance / self.branches, far * self.branches
        capacitance = (wire_c + self.load) * self.branches
        for _ in range(30):
            out = slew_table(slew, capacitance / self.count)
            capacitance = effective_capacitance(near, resistance, far, max(out, 1.0) / 0.8)
        delay = delay_table(slew, capacitance / self.count)
        out = slew_table(slew, capacitance / self.count)
        wire, far_slew = wire_delay_slew(out, *line_moments(wire_r, wire_c, self.load, self.via))
        return delay, wire, out, far_slew


# REPEATED WIRE
def repeated(cell, count, layer, length):
    stage = Stage(cell, count, "A", "Y", length, layer, count * cell.capacitance["A"])
    slew = 20.0
    for _ in range(50):
        delay, elmore, _, far_slew = stage.run(slew)
        if abs(far_slew - slew) < 0.01:
            break
        slew = far_slew
    else:
        raise Failure(f"slew along {count} x {cell.name} at {length} um on {layer.name} does not converge")
    return (delay + elmore) / length, delay, elmore, slew


def port(cell, layer, load):
    """The driving cell of the constraints adds only its delay beyond that at no load."""
    delay, wire, _, slew = Stage(cell, 1, "A", "Y", 3.0, layer, load, via=0.0).run(0.0)
    return delay - cell.arc("A", "Y")[0](0.0, 0.0) + wire, slew


def trunk(cells, buffer, count, layer, distance, stages, port_cell, tap_load):
    """Port driver, then equal segments of repeaters; the arrival and slew at the far end."""
    cell = cells[buffer]
    first = count * cell.capacitance["A"]
    arrival, slew = port(cells[port_cell], layer, first)
    worst = slew
    segment = distance / stages
    for index in range(stages):
        load = tap_load if index == stages - 1 else first
        delay, elmore, _, slew = Stage(cell, count, "A", "Y", segment, layer, load).run(slew)
        arrival += delay + elmore
        worst = max(worst, slew)
    return arrival, slew, worst


def built_trunk(cells, layer, port_cell):
    """The release 1.2 trunk by the same model: pin buffer, feed repeater, centre, quarter and eighth
    nodes (BUFx16f), to the output pin of an eighth node that drives four tap branches."""
    node = cells["BUFx16f_ASAP7_75t_SL"]
    tap = cells["BUFx16f_ASAP7_75t_SL"].capacitance["A"]
    pin = node.capacitance["A"]
    arrival, slew = port(cells[port_cell], layer, pin)
    for length, branches in ((191.0, 1), (191.0, 1), (168.0, 2), (84.0, 2)):
        delay, elmore, _, slew = Stage(node, 1, "A", "Y", length, layer, pin, branches).run(slew)
        arrival += delay + elmore
    delay, _, _, _ = Stage(node, 1, "A", "Y", 57.0, layer, tap, 4).run(slew)
    return arrival + delay


class Level:
    def __init__(self, name, cell, source, sink, fanout, length, layer, load):
        self.name, self.cell, self.source, self.sink = name, cell, source, sink
        self.fanout, self.length, self.layer, self.load = fanout, length, layer, load


def net_length(fanout, area_per_load):
    """Steiner length of fanout loads spread evenly over their area, and the reach to the farthest."""
    side = math.sqrt(fanout * area_per_load)
    return 0.7 * math.sqrt(fanout) * side + side, side


def local_tree(levels, slew):
    """Arrival below the first level's input, the worst slew at any pin, and each level's delay."""
    arrival = 0.0
    worst = slew
    parts = []
    for level in levels:
        wiring, reach = level.length
        wire_c = level.layer.capacitance * wiring
        delay_table, slew_table = level.cell.arc(level.source, level.sink)
        total = wire_c + level.load
        delay = delay_table(slew, total)
        out = slew_table(slew, total)
        elmore = (level.layer.resistance * reach * (wire_c / 2 + level.load / level.fanout)
                  + VIA_LOCAL * (total + level.load / level.fanout)) * 1e-3
        slew = math.hypot(out, math.log(9.0) * elmore)
        arrival += delay + elmore
        worst = max(worst, slew)
        parts.append((level.name, delay + elmore))
    return arrival, worst, parts


def short(name):
    return name.split("_")[0]


def main():
    parser = argparse.ArgumentParser(description="Lower bound of core_clk insertion from the kit's Liberty and wire data.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--distance", type=float, default=650.0, help="trunk length from the west pin to the east taps, um")
    parser.add_argument("--sinks", type=int, default=19100, help="core_clk register clock pins below the taps")
    parser.add_argument("--slices", type=int, default=16)
    parser.add_argument("--logic-area", type=float, default=49700.0, help="core area outside the SRAMs, um2")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="clock slew limit at TT, ps")
    arguments = parser.parse_args()

    buffers = ["BUFx24_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL", "BUFx12f_ASAP7_75t_SL"]
    leaves = ["BUFx4f_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL", "BUFx12f_ASAP7_75t_SL"]
    gates = ["ICGx4_ASAP7_75t_SL", "ICGx5_ASAP7_75t_SL", "ICGx6p67DC_ASAP7_75t_SL", "ICGx8DC_ASAP7_75t_SL"]
    sink_cell = "SDFHx1_ASAP7_75t_R"
    port_cell = "BUFx4_ASAP7_75t_R"
    names = sorted(set(buffers + leaves + gates + [sink_cell, port_cell]))
    corners = {corner: load_cells(arguments.platform, corner, names) for corner in ("SS", "TT")}
    slow = corners["SS"]
    out = sys.stdout

    # REPEATED WIRE
    out.write("Repeated least-width wire at SS, rising edge, slew converged along the chain (ps per um)\n")
    lengths = [50, 75, 100, 125, 150, 200, 250]
    out.write(f"{'layer':<6}{'driver':<15}" + "".join(f"{length:>7}" for length in lengths)
              + f"{'best um':>9}{'ps/um':>7}{'slew SS':>8}\n")
    for layer in LAYERS.values():
        for buffer in buffers:
            for count in (1, 2):
                row = [repeated(slow[buffer], count, layer, length)[0] for length in lengths]
                sweep = np.arange(40.0, 320.0, 5.0)
                per_um = [repeated(slow[buffer], count, layer, length)[0] for length in sweep]
                optimum = sweep[int(np.argmin(per_um))]
                slew = repeated(slow[buffer], count, layer, optimum)[3]
                out.write(f"{layer.name:<6}{f'{count} x {short(buffer)}':<15}" + "".join(f"{value:>7.3f}" for value in row)
                          + f"{optimum:>9.0f}{min(per_um):>7.3f}{slew:>8.1f}\n")

    # TRUNK AND LOCAL TREE
    # Each choice of tap cell and taps a slice loads the trunk's last segment, so the two are
    # searched together.
    per_slice = arguments.sinks / arguments.slices
    area_per_sink = arguments.logic_area / arguments.sinks
    results = []
    for tap_cell in ("BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL", "BUFx24_ASAP7_75t_SL"):
        for taps in (1, 2, 3, 4, 6):
            tap_load = {corner: taps * cells[tap_cell].capacitance["A"] for corner, cells in corners.items()}
            best_trunk = None
            for buffer in buffers:
                for count in (1, 2):
                    for stages in range(2, 10):
                        arrival, slew, worst = trunk(slow, buffer, count, LAYERS["M6"], arguments.distance,
                                                     stages, port_cell, tap_load["SS"])
                        slew_tt = trunk(corners["TT"], buffer, count, LAYERS["M6"], arguments.distance,
                                        stages, port_cell, tap_load["TT"])[1:]
                        if max(slew_tt) > arguments.slew_limit:
                            continue
                        if best_trunk is None or arrival < best_trunk[0]:
                            best_trunk = (arrival, slew, slew_tt[0], buffer, count, stages)
            if best_trunk is None:
                continue
            for gate in gates:
                for leaf in leaves + [None]:
                    for leaf_fanout in (range(4, 41, 2) if leaf else [1]):
                        for gate_fanout in range(2, 81, 2):
                            per_gate = gate_fanout * leaf_fanout
                            tap_fanout = math.ceil(math.ceil(per_slice / per_gate) / taps)
                            result = {}
                            for corner, cells in corners.items():
                                sink_c = cells[sink_cell].capacitance["CLK"]
                                gate_load = cells[leaf].capacitance["A"] if leaf else sink_c
                                levels = [
                                    Level("tap", cells[tap_cell], "A", "Y", tap_fanout,
                                          net_length(tap_fanout, area_per_sink * per_gate), LOCAL,
                                          tap_fanout * cells[gate].capacitance["CLK"]),
                                    Level("gate", cells[gate], "CLK", "GCLK", gate_fanout,
                                          net_length(gate_fanout, area_per_sink * leaf_fanout), LOCAL,
                                          gate_fanout * gate_load)]
                                if leaf:
                                    levels.append(Level("leaf", cells[leaf], "A", "Y", leaf_fanout,
                                                        net_length(leaf_fanout, area_per_sink), LOCAL,
                                                        leaf_fanout * sink_c))
                                slew_in = best_trunk[1] if corner == "SS" else best_trunk[2]
                                result[corner] = local_tree(levels, slew_in)
                            if result["TT"][1] > arguments.slew_limit:
                                continue
                            results.append((best_trunk[0] + result["SS"][0], best_trunk, result["SS"], result["TT"][1],
                                            tap_cell, taps, tap_fanout, gate, gate_fanout, leaf, leaf_fanout))
    if not results:
        raise Failure("no trunk and local tree keep the clock slew limit")
    results.sort(key=lambda item: item[0])

    out.write(f"\nLeast insertion at SS over {arguments.distance:.0f} um of M6 and {per_slice:.0f} registers a slice, "
              f"slew within {arguments.slew_limit:.0f} ps at TT\n")
    out.write(f"{'trunk':<22}{'to tap':>7}  {'taps':<20}{'gate':>24}{'leaf':>24}{'local':>7}{'total':>7}  stages below the tap input\n")
    shown = set()
    for total, best_trunk, local, slew_tt, tap_cell, taps, tap_fanout, gate, gate_fanout, leaf, leaf_fanout in results:
        key = (tap_cell, leaf is None)
        if key in shown or len(shown) >= 6:
            continue
        shown.add(key)
        arrival, _, _, buffer, count, stages = best_trunk
        trunk_label = f"{stages} x {count} {short(buffer)}, {arguments.distance / stages:.0f} um"
        leaf_label = f"{short(leaf)} for {leaf_fanout}" if leaf else "registers on the gate"
        out.write(f"{trunk_label:<22}{arrival:>7.1f}  {f'{taps} {short(tap_cell)} a slice':<20}"
                  f"{f'{short(gate)} for {gate_fanout}':>22}{leaf_label:>24}{local[0]:>7.1f}{total:>7.1f}  "
                  + ", ".join(f"{name} {value:.1f}" for name, value in local[2]) + "\n")
    bound = results[0][0]
    built = built_trunk(slow, LAYERS["M6"], port_cell)
    out.write(f"\nRelease 1.2 trunk by the same model: {built:.1f} ps to the eighth-node outputs\n")
    out.write(f"Bound at SS: {bound:.1f} ps (trunk {results[0][1][0]:.1f}, local tree {results[0][2][0]:.1f}), "
              f"{380 - bound:.1f} ps under the 380 ps limit\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        sys.stderr.write(f"insertion_bound: {failure}\n")
        sys.exit(1)
