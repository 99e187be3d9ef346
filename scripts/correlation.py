#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys

SIDES = {"max": "setup", "min": "hold"}


class CorrelationError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SIGN-OFF DUMP
def read_signoff(path):
    """Sign-off's slack of every endpoint, in ps, by side."""
    slacks = {"max": {}, "min": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise CorrelationError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, _, _, slack, pin = fields[1:6]
            slack = float(slack) * 1000.0
            if pin not in slacks[side] or slack < slacks[side][pin]["slack"]:
                slacks[side][pin] = {"slack": slack}
    if not slacks["max"] or not slacks["min"]:
        raise CorrelationError(f"{path} holds no setup or no hold slack")
    return slacks


def family(endpoint):
    """The kind of pin that an endpoint is, for margins that differ by path family."""
    if "/" not in endpoint:
        return "port"
    instance, pin = plain(endpoint).rsplit("/", 1)
    if instance.endswith(".u_macro"):
        return "sram"
    if instance.startswith("scan_lockup"):
        return "latch"
    if pin == "SI":
        return "scan hop"
    if pin in ("SE", "ENA"):
        return "enable"
    if ".meta" in instance:
        return "synchronizer"
    return "register"


def worst(slacks, count, family_count):
    """The worst endpoints by slack, and the worst of each family of pins."""
    ranked = sorted(slacks, key=lambda pin: slacks[pin]["slack"])
    families = {}
    for pin in ranked:
        families.setdefault(family(pin), []).append(pin)
    chosen = ranked[:count]
    for pins in families.values():
        chosen += pins[:family_count]
    return list(dict.fromkeys(chosen))


def select(args):
    slacks = read_signoff(args.signoff)
    timed = read_paths(args.paths) if args.paths else {"max": {}, "min": {}}
    lines = []
    for side in SIDES:
        ranked = worst(slacks[side], args.count, args.family_count)
        ranked += sorted(timed[side], key=lambda pin: timed[side][pin]["slack"])[:args.count]
        lines += [f"{side} {{{pin}}}" for pin in dict.fromkeys(ranked)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# TIMER PATHS
def read_paths(paths):
    """The worst path of each endpoint from the timer's JSON reports, by side."""
    found = {"max": {}, "min": {}}
    for path in paths:
        try:
            checks = json.load(open(path))["checks"]
        except (OSError, ValueError, KeyError) as error:
            raise CorrelationError(f"cannot read the path report {path}: {error}")
        for check in checks:
            side = check["path_type"]
            data = check["source_path"]
            start = data[0]["arrival"] * 1e12
            record = {
                "slack": check["slack"] * 1e12,
                "group": check["path_group"],
                "start": check["startpoint"],
                "launch_clock": check.get("source_clock", ""),
                "capture_clock": check.get("target_clock", ""),
                "launch": start,
                "capture": (check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0),
                "data": check["data_arrival_time"] * 1e12 - start,
                "crpr": check["crpr"] * 1e12,
                "margin": check["margin"] * 1e12,
                "nets": [plain(point["net"]) for point in data if "net" in point],
                "cells": [point["cell"] for point in data if point.get("instance")],
                "launch_nets": [plain(point["net"]) for point in check.get("source_clock_path", []) if "net" in point],
                "capture_nets": [plain(point["net"]) for point in check.get("target_clock_path", []) if "net" in point],
            }
            endpoint = check["endpoint"]
            if endpoint not in found[side] or record["slack"] < found[side][endpoint]["slack"]:
                found[side][endpoint] = record
    return found


# ROUTED WIRES
def read_default_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
            widths.setdefault(layer, float(words[1]))
    return widths


def read_wires(path, wanted, default_widths, wide_factor):
    """Routed length per layer, vias and wide length (a rule width over wide_factor times the
    layer's default) of the wanted nets, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    section = text[text.find("\nNONDEFAULTRULES"):text.find("\nEND NONDEFAULTRULES")] if "\nNONDEFAULTRULES" in text else ""
    for match in re.finditer(r"^\s*- (\S+)\s*\n(.*?)^\s*;", section, re.M | re.S):
        rules[match.group(1)] = {layer: float(width) / scale
                                 for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    wires = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = plain(block.split(None, 1)[0])
        if wanted is not None and name not in wanted:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        record = {"length": {}, "vias": 0, "wide": 0.0}
        routed = block.find("+ ROUTED")
        if routed >= 0:
            tokens = block[routed + len("+ ROUTED"):].replace(";", " ").split()
            layer = None
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "NEW":
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if layer is None:
                    layer = token
                    index += 1
                    continue
                if token == "RECT":
                    index += 7
                    continue
                if token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                    continue
                if token in ("TAPER", "VIRTUAL", "+"):
                    index += 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else float(x) / scale
                    y = last[1] if y == "*" else float(y) / scale
                    if last is not None:
                        step = abs(x - last[0]) + abs(y - last[1])
                        record["length"][layer] = record["length"].get(layer, 0.0) + step
                        if rule_widths.get(layer, 0.0) > wide_factor * default_widths.get(layer, math.inf):
                            record["wide"] += step
                    last = (x, y)
                    index = close + 1
                    continue
                record["vias"] += 1
                index += 1
        wires[name] = record
    return wires


# EXTRACTED NETS
def read_spef_totals(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets in a SPEF file."""
    names = {}
    totals = {}
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise CorrelationError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = plain(names.get(key, key))
                if wanted is None or current in wanted:
                    totals[current] = {"cap": float(total) * 1000.0, "res": 0.0}
                else:
                    current = None
                section = None
            elif current is None and section != "map":
                if line.startswith("*NAME_MAP"):
                    section = "map"
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words:
                    section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    totals[current]["res"] += float(words[3])
    if not totals:
        raise CorrelationError(f"{path} holds none of the nets of the paths")
    return totals


# TABLE
def kind(record, endpoint):
    if "/" not in record["start"]:
        return "input"
    if "/" not in endpoint:
        return "output"
    if any(cell.startswith("fakeram") for cell in record["cells"]):
        return "sram"
    if record["launch_clock"] != record["capture_clock"] or record["group"] == "path delay":
        return "crossing"
    return "register"


def extracted(nets, spefs, key):
    if len(spefs) != 2:
        return None
    flow, signoff = spefs["flow"], spefs["signoff"]
    return sum(signoff[net][key] - flow[net][key] for net in nets if net in flow and net in signoff)


def quantities(record, wires, upper_layers, spefs):
    data_nets = [wires.get(net) for net in record["nets"]]
    length = sum(sum(wire["length"].values()) for wire in data_nets if wire)
    upper = sum(sum(value for layer, value in wire["length"].items() if layer in upper_layers) for wire in data_nets if wire)
    unshared = set(record["launch_nets"]) ^ set(record["capture_nets"])
    return {
        "wire": length,
        "vias": sum(wire["vias"] for wire in data_nets if wire),
        "upper": 100.0 * upper / length if length else 0.0,
        "stages": len(record["cells"]) // 2,
        "clock_wire": sum(sum(wires[net]["length"].values()) for net in unshared if net in wires),
        "wide": sum(wires[net]["wide"] for net in unshared if net in wires),
        "latency": record["launch"],
        "d_cap": extracted(record["nets"], spefs, "cap"),
        "d_res": extracted(unshared, spefs, "res"),
    }


def pearson(xs, ys):
    if len(xs) < 3 or statistics.pstdev(xs) == 0 or statistics.pstdev(ys) == 0:
        return float("nan")
    return statistics.correlation(xs, ys)


def table(args):
    signoff = read_signoff(args.signoff)
    runs = {}
    for item in args.run:
        label, _, files = item.partition("=")
        runs[label] = read_paths(files.split(","))
    if "flow" not in runs:
        raise CorrelationError("no run is labelled flow")
    for label, found in runs.items():
        if not found["max"] or not found["min"]:
            raise CorrelationError(f"run {label} reports no setup or no hold path")

    chosen = {}
    for side in SIDES:
        by_signoff = worst(signoff[side], args.count, args.family_count)
        by_flow = sorted(runs["flow"][side], key=lambda pin: runs["flow"][side][pin]["slack"])[:args.count]
        chosen[side] = [pin for pin in dict.fromkeys(by_signoff + by_flow)]

    wanted = set()
    for side in SIDES:
        for pin in chosen[side]:
            record = runs["flow"][side].get(pin)
            if record:
                wanted.update(record["nets"], record["launch_nets"], record["capture_nets"])
    wires = read_wires(args.def_file, wanted, read_default_widths(args.lef), args.wide_factor)
    upper_layers = set(args.upper_layers.split(","))
    spefs = {}
    for item in args.spef:
        label, _, path = item.partition("=")
        spefs[label] = read_spef_totals(path, wanted)

    rows = []
    missing = {side: 0 for side in SIDES}
    for side in SIDES:
        for pin in chosen[side]:
            flow = runs["flow"][side].get(pin)
            if flow is None or pin not in signoff[side]:
                missing[side] += 1
                continue
            row = {"side": side, "endpoint": pin, "kind": kind(flow, pin), "flow": flow["slack"],
                   "signoff": signoff[side][pin]["slack"]}
            row["gap"] = row["flow"] - row["signoff"]
            swap = runs.get("swap", {}).get(side, {}).get(pin)
            if swap:
                # The required time is capture latency + CRPR - check margin, plus constants.
                sign = 1.0 if side == "max" else -1.0
                change = {name: flow[name] - swap[name] for name in ("launch", "capture", "crpr", "margin", "data")}
                row["spef"] = flow["slack"] - swap["slack"]
                row["timer"] = swap["slack"] - row["signoff"]
                row["d_clock"] = sign * (change["capture"] + change["crpr"] - change["launch"])
                row["d_data"] = -sign * change["data"]
                row["d_check"] = -sign * change["margin"]
                row["same"] = "y" if swap["start"] == flow["start"] else "n"
            for label in ("estimate", "committed"):
                other = runs.get(label, {}).get(side, {}).get(pin)
                if other:
                    row[label] = other["slack"]
            row.update(quantities(flow, wires, upper_layers, spefs))
            rows.append(row)

    lines = [f"Flow against sign-off, {args.title}", "",
             "Slack and its parts in ps, wire in um. gap = flow - sign-off (over 0: the flow is optimistic).",
             "spef = flow - the same timing on sign-off's parasitics, timer = that - sign-off. clock (latencies and",
             "CRPR), data and check (setup or hold time) are the parts of spef, signed as they move slack; same is y",
             "where both parasitics give the same startpoint. estimate = placement estimate on the same layout,",
             "commit = sign-off's parasitics with the committed constraints, whose port budgets are measured afresh,",
             "and the inputs of a gate that carry one signal timed one by one, as sign-off's timer does.",
             "clk_um and wide are the clock wire that launch and capture do not share, and its wide-rule part;",
             "start is the arrival at the startpoint. d_fF is sign-off's capacitance less the flow's on the data",
             "nets, d_ohm sign-off's resistance less the flow's on the unshared clock nets.", ""]
    columns = [("kind", "<9", "s"), ("flow", ">8", ".1f"), ("signoff", ">8", ".1f"), ("gap", ">7", ".1f"),
               ("spef", ">7", ".1f"), ("timer", ">7", ".1f"), ("d_clock", ">7", ".1f"), ("d_data", ">7", ".1f"),
               ("d_check", ">7", ".1f"), ("same", ">5", "s"), ("estimate", ">8", ".1f"), ("committed", ">8", ".1f"),
               ("wire", ">7", ".0f"),
               ("vias", ">5", "d"), ("upper", ">6", ".0f"), ("stages", ">6", "d"), ("clock_wire", ">7", ".0f"),
               ("wide", ">6", ".0f"), ("latency", ">7", ".0f"), ("d_cap", ">7", ".1f"), ("d_res", ">7", ".0f")]
    headers = {"d_clock": "clock", "d_data": "data", "d_check": "check", "committed": "commit",
               "clock_wire": "clk_um", "estimate": "estim", "latency": "start", "d_cap": "d_fF", "d_res": "d_ohm"}
    for side in SIDES:
        side_rows = sorted((row for row in rows if row["side"] == side), key=lambda row: row["signoff"])
        lines.append(f"{SIDES[side].upper()} ({len(side_rows)} endpoints, {missing[side]} without a path in both)")
        lines.append("".join(f"{headers.get(name, name):{align}}" for name, align, _ in columns) + "  endpoint")
        for row in side_rows[:args.rows]:
            cells = []
            for name, align, form in columns:
                value = row.get(name)
                cells.append(f"{'-' if value is None else format(value, form):{align}}")
            lines.append("".join(cells) + "  " + row["endpoint"])
        lines.append("")

    lines.append("SUMMARY")
    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        if not side_rows:
            continue
        gaps = [row["gap"] for row in side_rows]
        lines.append(f"{SIDES[side]}: {len(gaps)} endpoints, gap mean {statistics.mean(gaps):.1f}, "
                     f"median {statistics.median(gaps):.1f}, least {min(gaps):.1f}, most {max(gaps):.1f} ps")
        for part in ("spef", "timer", "d_clock", "d_data", "d_check"):
            values = [row[part] for row in side_rows if part in row and (part in ("spef", "timer") or row["same"] == "y")]
            if values:
                lines.append(f"  {part:<10} mean {statistics.mean(values):7.1f}  least {min(values):7.1f}  "
                             f"most {max(values):7.1f}  ({len(values)} endpoints)")
        for label in ("estimate", "committed"):
            values = [row[label] - row["signoff"] for row in side_rows if label in row]
            if values:
                lines.append(f"  {label} - sign-off: mean {statistics.mean(values):.1f}, least {min(values):.1f}, "
                             f"most {max(values):.1f}")
        for name in sorted({family(row["endpoint"]) for row in side_rows}):
            values = [row["gap"] for row in side_rows if family(row["endpoint"]) == name]
            lines.append(f"  family {name:<13} {len(values):4d} endpoints, gap mean {statistics.mean(values):7.1f}, "
                         f"least {min(values):7.1f}, most {max(values):7.1f}")
        for name in sorted({row["kind"] for row in side_rows}):
            values = [row["gap"] for row in side_rows if row["kind"] == name]
            lines.append(f"  kind {name:<9} {len(values):4d} endpoints, gap mean {statistics.mean(values):7.1f}, "
                         f"least {min(values):7.1f}, most {max(values):7.1f}")
        correlations = []
        for name in ("wire", "vias", "upper", "stages", "clock_wire", "wide", "latency", "d_cap", "d_res"):
            pairs = [(row[name], row["gap"]) for row in side_rows if row.get(name) is not None]
            if pairs:
                correlations.append(f"{name} {pearson(*zip(*pairs)):+.2f}")
        lines.append("  correlation of gap with " + ", ".join(correlations))
        same = [row for row in side_rows if row.get("same") == "y" and row.get("d_cap") is not None]
        if same:
            lines.append(f"  correlation of the data part with d_fF {pearson([row['d_cap'] for row in same], [row['d_data'] for row in same]):+.2f}, "
                         f"of the clock part with d_ohm {pearson([row['d_res'] for row in same], [row['d_clock'] for row in same]):+.2f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        with open(args.out + ".tsv", "w") as handle:
            names = ["side", "endpoint", "kind"] + [name for name, _, _ in columns if name != "kind"]
            handle.write("\t".join(names) + "\n")
            for row in rows:
                handle.write("\t".join(str(row.get(name, "")) for name in names) + "\n")


# NETS
def nets(args):
    """Both extractions of every routed net, by layer, length and rule width."""
    import numpy

    flow = read_spef_totals(args.flow_spef, None)
    signoff = read_spef_totals(args.signoff_spef, None)
    wires = read_wires(args.def_file, set(flow) & set(signoff), read_default_widths(args.lef), args.wide_factor)
    names = sorted(name for name in wires if flow[name]["cap"] > 0 and signoff[name]["cap"] > 0)
    layers = sorted({layer for name in names for layer in wires[name]["length"]})
    narrow = [name for name in names if wires[name]["wide"] == 0]
    wide = [name for name in names if wires[name]["wide"] > 0]

    def total(source, chosen, key):
        return sum(source[name][key] for name in chosen)

    lines = [f"Extraction of {len(names)} routed nets, sign-off ({args.signoff_spef}) against the flow ({args.flow_spef})", "",
             f"capacitance: sign-off {total(signoff, names, 'cap') / 1000:.1f} pF, flow {total(flow, names, 'cap') / 1000:.1f} pF, "
             f"ratio {total(signoff, names, 'cap') / total(flow, names, 'cap'):.3f}",
             f"resistance of nets at the default width: ratio {total(signoff, narrow, 'res') / total(flow, narrow, 'res'):.3f}", ""]

    # Least-squares fit of each net's totals to its length per layer, its vias and a constant.
    matrix = numpy.array([[wires[name]["length"].get(layer, 0.0) for layer in layers] + [wires[name]["vias"], 1.0]
                          for name in narrow])
    lines.append("Fit over the nets at the default width, per um of each layer, per via and per net:")
    lines.append(f"{'':<22}" + "".join(f"{layer:>8}" for layer in layers) + f"{'via':>8}{'net':>8}")
    for label, source, key, scale in (("flow aF", flow, "cap", 1000.0), ("sign-off aF", signoff, "cap", 1000.0),
                                      ("flow ohm", flow, "res", 1.0), ("sign-off ohm", signoff, "res", 1.0)):
        values = numpy.array([source[name][key] for name in narrow])
        fit = numpy.linalg.lstsq(matrix, values, rcond=None)[0] * scale
        lines.append(f"{label:<22}" + "".join(f"{value:>8.1f}" for value in fit))
    lines.append("")

    lines.append("Capacitance ratio sign-off / flow by routed length:")
    bounds = [0.0, 5.0, 20.0, 50.0, 150.0, math.inf]
    for low, high in zip(bounds, bounds[1:]):
        chosen = [name for name in narrow if low <= sum(wires[name]["length"].values()) < high]
        if chosen:
            lines.append(f"  {low:>5.0f} to {high:<5.0f} um {len(chosen):>7d} nets  {total(signoff, chosen, 'cap') / total(flow, chosen, 'cap'):.3f}")
    lines.append("")

    lines.append(f"Nets with a rule wider than {args.wide_factor:g} times the default width:")
    lines.append(f"{'net':<28}{'wide um':>9}{'flow ohm':>10}{'sign-off':>10}{'ratio':>7}{'flow fF':>9}{'sign-off':>10}{'ratio':>7}")
    for name in wide:
        lines.append(f"{name:<28}{wires[name]['wide']:>9.1f}{flow[name]['res']:>10.0f}{signoff[name]['res']:>10.0f}"
                     f"{signoff[name]['res'] / flow[name]['res']:>7.2f}{flow[name]['cap']:>9.1f}{signoff[name]['cap']:>10.1f}"
                     f"{signoff[name]['cap'] / flow[name]['cap']:>7.2f}")
    if wide:
        lines.append(f"{'all':<28}{sum(wires[name]['wide'] for name in wide):>9.1f}{total(flow, wide, 'res'):>10.0f}"
                     f"{total(signoff, wide, 'res'):>10.0f}{total(signoff, wide, 'res') / total(flow, wide, 'res'):>7.2f}"
                     f"{total(flow, wide, 'cap'):>9.1f}{total(signoff, wide, 'cap'):>10.1f}"
                     f"{total(signoff, wide, 'cap') / total(flow, wide, 'cap'):>7.2f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Flow and sign-off slack on the same endpoints.")
    commands = parser.add_subparsers(dest="command", required=True)
    chosen = commands.add_parser("select", help="list sign-off's worst endpoints for the timer")
    chosen.add_argument("--signoff", required=True, help="sign-off's timing dump of one mode and corner")
    chosen.add_argument("--count", type=int, default=300)
    chosen.add_argument("--family-count", type=int, default=0, help="the worst endpoints of each family of pins as well")
    chosen.add_argument("--paths", nargs="*", default=[], help="the flow's path reports, whose worst endpoints join")
    chosen.add_argument("--out", required=True)
    compared = commands.add_parser("table", help="compare the timer's paths with sign-off's slack")
    compared.add_argument("--signoff", required=True)
    compared.add_argument("--run", action="append", default=[], metavar="LABEL=JSON[,JSON]",
                          help="flow, swap (sign-off's parasitics), estimate, committed (the committed constraints)")
    compared.add_argument("--def", dest="def_file", required=True)
    compared.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    compared.add_argument("--spef", action="append", default=[], metavar="LABEL=SPEF",
                          help="flow and signoff, for the capacitance and resistance of the path nets")
    compared.add_argument("--wide-factor", type=float, default=2.0)
    compared.add_argument("--upper-layers", default="M5,M6,M7")
    compared.add_argument("--count", type=int, default=300)
    compared.add_argument("--family-count", type=int, default=0)
    compared.add_argument("--rows", type=int, default=1000000)
    compared.add_argument("--title", default="")
    compared.add_argument("--out")
    extracted_nets = commands.add_parser("nets", help="compare the two extractions net by net")
    extracted_nets.add_argument("--flow-spef", required=True)
    extracted_nets.add_argument("--signoff-spef", required=True)
    extracted_nets.add_argument("--def", dest="def_file", required=True)
    extracted_nets.add_argument("--lef", required=True)
    extracted_nets.add_argument("--wide-factor", type=float, default=2.0)
    extracted_nets.add_argument("--out")
    args = parser.parse_args()
    try:
        {"select": select, "table": table, "nets": nets}[args.command](args)
    except CorrelationError as error:
        sys.stdout.write(f"ERROR: {error}\n")
        sys.exit(1)


if __name__ == "__main__":
    main()
