#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys
from collections import defaultdict

from measure_common import MeasureError, read_timing

EDGES = ["north", "south", "west", "east"]
TABLES = ["pins", "clocks", "lanes", "chains", "power"]
REGISTER_MASTERS = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")


# LAYOUT
def read_def(path):
    """Die box, pins and the cells that drive a clock net, from the final DEF."""
    die = scale = None
    pins = {}
    clock_cells = {"Y": set(), "GCLK": set()}
    section = None
    pin = None
    header = None

    def clock_net(lines):
        text = " ".join(lines)
        if "+ USE CLOCK" in text:
            for instance, name in re.findall(r"\( (\S+) (\S+) \)", text):
                if name in clock_cells:
                    clock_cells[name].add(instance.replace("\\", ""))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) / scale for index in (2, 3, 6, 7)]
            elif words[0] in ("PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:] == [section]:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = pins.setdefault(words[1], {"direction": words[words.index("DIRECTION") + 1].lower()})
                elif words[:2] == ["+", "LAYER"]:
                    pin["layer"] = words[2]
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    pin["x"], pin["y"] = int(words[3]) / scale, int(words[4]) / scale
            elif section == "NETS":
                # A net's name, connections and attributes come before its wires.
                if words[0] == "-":
                    header = [line]
                elif header is None:
                    continue
                elif words[0] == "NEW" or words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
                    clock_net(header)
                    header = None
                    continue
                else:
                    header.append(line)
                if ";" in line:
                    clock_net(header)
                    header = None
    if die is None or not pins:
        raise MeasureError(f"{path}: no DIEAREA or no PINS")
    return die, pins, clock_cells


def edge_of(pin, die):
    left, bottom, right, top = die
    gaps = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(gaps, key=gaps.get)


# CONSTRAINTS
def read_sdc(path):
    """Port budgets, clocks, case values and port max delays of one mode's written constraints."""
    text = open(path).read().replace("\\\n", " ")
    budgets = defaultdict(list)
    clocks = {}
    held = {}
    bounded = {}
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line)
        if match:
            clocks[match.group(3)] = (match.group(1), float(match.group(2)))
        match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                         r"( -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]", line)
        if match:
            kind, value, clock, side, reference, port = match.groups()
            budgets[port].append((kind, clock, side, float(value), bool(reference)))
        match = re.match(r"set_case_analysis (\d) \[get_ports \{(\S+)\}\]", line)
        if match:
            held[match.group(2)] = match.group(1)
        match = re.match(r"set_max_delay( -ignore_clock_latency)?\s+-from (\[list .*\]|\[get_ports \{\S+\}\]) ([\d.]+)$",
                         line)
        if match:
            for port in re.findall(r"\[get_ports \{(\S+)\}\]", match.group(2)):
                bounded[port] = float(match.group(3))
    if not clocks:
        raise MeasureError(f"{path}: no clocks")
    return {"budgets": budgets, "clocks": clocks, "held": held, "bounded": bounded}


def budget(sdc, port):
    """(clock, text) of a port's budget in one mode."""
    if port in sdc["clocks"]:
        name, period = sdc["clocks"][port]
        return name, f"clock, {period:g} ps"
    if port in sdc["held"]:
        return "", f"held at {sdc['held'][port]}"
    if port in sdc["bounded"]:
        return "", f"asynchronous, at most {sdc['bounded'][port]:g} ps to its synchronizers"
    entries = sdc["budgets"].get(port)
    if not entries:
        return "", "none"
    clocks = {entry[1] for entry in entries}
    kinds = {entry[0] for entry in entries}
    if len(clocks) != 1 or len(kinds) != 1:
        raise MeasureError(f"{port} has budgets against {sorted(clocks)} as {sorted(kinds)}")
    values = {entry[2]: entry[3] for entry in entries}
    reference = "the mean tree arrival" if any(entry[4] for entry in entries) else "the clock pin"
    return clocks.pop(), f"{kinds.pop()} {values.get('min', 0):g} to {values.get('max', 0):g} ps from {reference}"


def bus_names(ports):
    """Port names with the bits of each bus joined, such as lane0_sym[31:0]."""
    bits = defaultdict(list)
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[port] = []
    names = []
    for base in sorted(bits):
        indexes = sorted(bits[base])
        if not indexes:
            names.append(base)
            continue
        start = previous = indexes[0]
        for index in indexes[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            names.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return names


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if str(cell) else f"   {'*' if index == 0 else ' '} -")
    return lines


def span(values, digits=2):
    low, high = round(min(values), digits), round(max(values), digits)
    return f"{low:.{digits}f}" if low == high else f"{low:.{digits}f} to {high:.{digits}f}"


def pin_table(die, pins, modes, source):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["direction"] == "inout":
            continue
        clock_func, text_func = budget(modes["func"], name)
        clock_shift, text_shift = budget(modes["shift"], name)
        key = (edge_of(pin, die), pin["direction"], clock_func or clock_shift, text_func, text_shift, pin.get("layer", ""))
        groups[key].append(name)
    rows = []
    order = sorted(groups, key=lambda key: (EDGES.index(key[0]),
                                            min(pins[name]["x" if key[0] in ("north", "south") else "y"]
                                                for name in groups[key])))
    for key in order:
        edge, direction, clock, text_func, text_shift, layer = key
        axis = "x" if edge in ("north", "south") else "y"
        names = groups[key]
        rows.append([edge, ", ".join(f"``{name}``" for name in bus_names(names)), direction, len(names),
                     f"``{clock}``" if clock else "", text_func, text_shift,
                     f"{axis} = {span([pins[name][axis] for name in names])}", layer])
    unplaced = sorted(edge for edge in EDGES if edge not in {key[0] for key in groups})
    return list_table(f"Pins by edge ({source})",
                      ["Edge", "Ports", "Direction", "Pins", "Clock", "Budget in func", "Budget in shift",
                       "Position (um)", "Layer"], rows, [6, 24, 6, 4, 8, 16, 16, 10, 4]), unplaced


def clock_table(dumps, pins, die, source):
    rows = []
    clocks = sorted({register["clock"] for register in dumps["SS"]["registers"] if register["clock"]},
                    key=lambda name: (name != "core_clk", name))
    for clock in clocks:
        pin = pins.get(clock)
        where = f"{edge_of(pin, die)}, {'x' if edge_of(pin, die) in ('north', 'south') else 'y'} = " \
                f"{pin['x'] if edge_of(pin, die) in ('north', 'south') else pin['y']:.2f}" if pin else "internal"
        row = [f"``{clock}``", where]
        for corner in ("SS", "TT", "FF"):
            late = [register["late"] for register in dumps[corner]["registers"] if register["clock"] == clock]
            if corner == "SS":
                row.append(len(late))
            row.append(f"{min(late):.1f} / {statistics.mean(late):.1f} / {max(late):.1f}")
        rows.append(row)
    return list_table(f"Clock insertion, earliest / mean / latest sink in ps ({source})",
                      ["Clock", "Pin", "Sinks", "SS", "TT", "FF"], rows)


def lane_table(dumps, source):
    rows = []
    for lane in range(4):
        for corner in ("SS", "FF"):
            dump = dumps[corner]
            latency = {register["pin"]: register["late"] for register in dump["registers"]
                       if register["clock"] == f"lane_clk{lane}"}
            captures = [entry for entry in dump["capture"] if entry["lane"] == lane and entry["pin"]]
            flops = {entry["clock_pin"] for entry in captures}
            if not captures or not flops <= set(latency):
                raise MeasureError(f"{corner}: lane {lane} capture flops without a lane_clk{lane} latency")
            slacks = [entry for entry in dump["slack"] if entry["lane"] == lane]
            rows.append([lane, corner, span([latency[pin] for pin in flops], 1),
                         span([entry["early"] for entry in captures] + [entry["late"] for entry in captures], 1),
                         f"{min(entry['setup'] for entry in slacks):.1f}",
                         f"{min(entry['hold'] for entry in slacks):.1f}"])
    return list_table(f"Lane capture in ps ({source})",
                      ["Lane", "Corner", "Capture clock latency", "Data, pin to capture flop", "Window setup slack",
                       "Window hold slack"], rows)


def chain_table(path, source):
    chains = defaultdict(lambda: {"flop": 0, "latch": 0, "trees": set()})
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = chains[int(row["chain"])]
            chain[row["kind"]] += 1
            chain["trees"].add(row["clock_tree"])
    if not chains:
        raise MeasureError(f"{path}: no chains")
    rows = [[f"``scan_in[{index}]`` to ``scan_out[{index}]``", chain["flop"], chain["latch"], len(chain["trees"])]
            for index, chain in sorted(chains.items())]
    rows.append(["all", sum(chain["flop"] for chain in chains.values()),
                 sum(chain["latch"] for chain in chains.values()), ""])
    return list_table(f"Scan chains ({source})", ["Chain", "Flops", "Lockup latches", "Clock trees"], rows)


def power_table(path, clock_cells, source):
    groups = ["buffer SRAMs", "covariance SRAMs", "registers and latches", "clock gates",
              "clock buffers and muxes", "other logic"]
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in groups}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            master, name = row["cell"], row["instance"]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            if master == "fakeram_256x128":
                group = "buffer SRAMs"
            elif master == "fakeram7_64x256":
                group = "covariance SRAMs"
            elif REGISTER_MASTERS.match(master):
                group = "registers and latches"
            elif name in clock_cells["GCLK"]:
                group = "clock gates"
            elif name in clock_cells["Y"]:
                group = "clock buffers and muxes"
            else:
                group = "other logic"
            entry = sums[group]
            entry[0] += 1
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
                entry[index] += float(row[key])
    total = [sum(sums[group][index] for group in groups) for index in range(5)]
    if not total[0]:
        raise MeasureError(f"{path}: no instances")
    rows = [[group] + [sums[group][0]] + [f"{value * 1e3:.2f}" for value in sums[group][1:]]
            for group in groups] + [["block"] + [total[0]] + [f"{value * 1e3:.2f}" for value in total[1:]]]
    return list_table(f"Block power in mW ({source})",
                      ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)


def replace(document, name, lines):
    start = f".. table {name}: written by scripts/integration_tables.py, do not edit"
    end = f".. end of table {name}"
    text = open(document).read()
    pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(start), re.escape(end)), re.M | re.S)
    if not pattern.search(text):
        raise MeasureError(f"{document}: no markers for table {name}")
    block = "\n".join([start, ""] + lines + ["", end])
    open(document, "w").write(pattern.sub(lambda match: block, text, count=1))


def main():
    parser = argparse.ArgumentParser(description="Write the layout's tables into the integration notes.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH")
    parser.add_argument("--dump", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--source", required=True, help="layout and run that the layout's tables come from")
    parser.add_argument("--power-source", required=True, help="sign-off run that the power table comes from")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    try:
        sdcs = dict(pair.split("=", 1) for pair in args.sdc)
        paths = dict(pair.split("=", 1) for pair in args.dump)
        if sorted(sdcs) != ["func", "shift"] or sorted(paths) != ["FF", "SS", "TT"]:
            raise MeasureError("give --sdc for func and shift, and --dump for SS, TT and FF")
        modes = {mode: read_sdc(path) for mode, path in sdcs.items()}
        dumps = {corner: read_timing(path, corner) for corner, path in paths.items()}
        netlists = {os.path.realpath(dump["netlist"]) for dump in dumps.values()}
        if len(netlists) != 1 or os.path.dirname(netlists.pop()) != os.path.dirname(os.path.realpath(args.def_path)):
            raise MeasureError(f"the timing dumps do not all come from the netlist beside {args.def_path}")
        die, pins, clock_cells = read_def(args.def_path)
        tables = {}
        tables["pins"], unplaced = pin_table(die, pins, modes, args.source)
        tables["clocks"] = clock_table(dumps, pins, die, args.source)
        tables["lanes"] = lane_table(dumps, args.source)
        tables["chains"] = chain_table(args.chains, args.source)
        tables["power"] = power_table(args.power, clock_cells, args.power_source)
        for name in TABLES:
            replace(args.doc, name, tables[name])
    except (MeasureError, OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL integration tables: {error}")
    print(f"PASS integration tables: {', '.join(TABLES)} written into {args.doc}; edges without pins: "
          f"{', '.join(unplaced) or 'none'}")


if __name__ == "__main__":
    main()
