#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


class Failure(Exception):
    pass


# KIT DATA
def layer_map(lyt_path):
    text = open(lyt_path).read()
    maps = [body for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text) if body]
    if not maps:
        raise Failure(f"{lyt_path} holds no layer map")
    layers = {}
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, number = (part.strip() for part in entry.split(":"))
        if "." not in name:
            layer, datatype = number.split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def wire_resistance(rules_path):
    """Kilo-ohm per um at the width of each layer's RESOVER table."""
    lines = open(rules_path).read().splitlines()
    table = {}
    for index, line in enumerate(lines):
        found = re.match(r"Metal (\d+) RESOVER 0$", line)
        if found:
            width = float(lines[index + 1].split("width")[1])
            resistance = float(lines[index + 2].split()[3])
            table[f"M{found.group(1)}"] = (width, resistance)
    return table


def via_resistance(setrc_path):
    """Kilo-ohm per cut."""
    table = {}
    for line in open(setrc_path):
        found = re.match(r"\s*set_layer_rc -via (\S+) -resistance (\S+)", line)
        if found:
            table[found.group(1)] = float(found.group(2))
    return table


def lef_vias(lef_path):
    vias = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = {"layers": [], "cuts": 0}
        elif name and words[0] == "LAYER":
            vias[name]["layers"].append(words[1])
        elif name and words[0] == "RECT" and vias[name]["layers"][-1].startswith("V"):
            vias[name]["cuts"] += 1
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    return vias


# DEF
def def_net(def_path, net_name):
    vias = {}
    rules = {}
    units = None
    statement = None
    section = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                section = words[0]
                rule = None
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "NETS":
                    break
                section = None
            elif section == "VIAS" and words[0] == "-":
                text = " ".join(words)
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if layers:
                    cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                    vias[words[1]] = {"layers": list(layers.groups()), "cuts": cuts}
            elif section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = rules.setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rule[words[2]] = int(words[words.index("WIDTH") + 1]) / units
            elif section == "NETS":
                if statement is None and words[0] == "-" and words[1] == net_name:
                    statement = []
                if statement is not None:
                    statement.extend(words)
                    if words[-1] == ";":
                        break
    if statement is None:
        raise Failure(f"net {net_name} is not in {def_path}")
    text = " ".join(statement)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    return {
        "units": units,
        "rule": rule.group(1) if rule else None,
        "rule_widths": rules.get(rule.group(1), {}) if rule else {},
        "def_vias": vias,
        "paths": routed_paths(statement, units),
    }


def routed_paths(words, units):
    """Wire segments and vias of a net, from its ROUTED statement."""
    segments = []
    vias = []
    index = 0
    while index < len(words) and words[index] != "ROUTED":
        index += 1
    index += 1
    while index < len(words):
        layer = words[index]
        index += 1
        taper = False
        point = None
        while index < len(words) and words[index] not in ("NEW", ";", "+"):
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
            elif word == "(":
                end = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = point[0] if x == "*" else int(x) / units
                y = point[1] if y == "*" else int(y) / units
                if point is not None:
                    segments.append({"layer": layer, "taper": taper, "from": point, "to": (x, y)})
                point = (x, y)
                index = end + 1
            else:
                vias.append({"layer": layer, "name": word, "at": point})
                index += 1
        if index >= len(words) or words[index] != "NEW":
            break
        index += 1
    return segments, vias


# GDS
def drawn_width(top, layer_index, net_name, segment):
    (x1, y1), (x2, y2) = segment["from"], segment["to"]
    horizontal = abs(x2 - x1) >= abs(y2 - y1)
    length = abs(x2 - x1) + abs(y2 - y1)
    middle = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
    probe = db.DBox(middle, middle).enlarged(0.0005, 0.0005)
    candidates = []
    shapes = top.begin_shapes_rec_overlapping(layer_index, probe)
    while not shapes.at_end():
        shape = shapes.shape()
        if net_name in (shape.property(1), shape.property("#1")):
            if shape.is_path():
                candidates.append((shape.path_dwidth, length))
            else:
                box = shape.dbbox().transformed(shapes.dtrans())
                across = box.height() if horizontal else box.width()
                along = box.width() if horizontal else box.height()
                candidates.append((across, along))
        shapes.next()
    covering = [across for across, along in candidates if along >= length - 1e-6]
    if covering:
        return min(covering)
    if candidates:
        return min(across for across, along in candidates)
    return None


# SPEF
def spef_net(spef_path, net_name):
    scale = {"R": 1.0, "C": 1.0}
    factor = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0, "NF": 1e6}
    index_name = None
    found = False
    resistors = []
    ground = 0.0
    coupling = 0.0
    total = None
    section = None
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                words = line.split()
                scale["R"] = float(words[1]) * factor[words[2].upper()]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale["C"] = float(words[1]) * factor[words[2].upper()]
            elif index_name is None and line.startswith("*") and line.rstrip().endswith(" " + net_name):
                words = line.split()
                if len(words) == 2 and words[1] == net_name:
                    index_name = words[0]
            elif line.startswith("*D_NET "):
                words = line.split()
                if words[1] in (index_name, net_name):
                    found = True
                    total = float(words[2]) * scale["C"]
            elif found:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif words[0] == "*END":
                    break
                elif section == "*CAP" and len(words) == 3:
                    ground += float(words[2]) * scale["C"]
                elif section == "*CAP" and len(words) == 4:
                    coupling += float(words[3]) * scale["C"]
                elif section == "*RES":
                    resistors.append(float(words[3]) * scale["R"])
    if not found:
        raise Failure(f"net {net_name} is not in {spef_path}")
    return {"total_c": total, "ground_c": ground, "coupling_c": coupling, "resistors": resistors}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--segments", action="store_true", help="print every wire segment and resistor")
    arguments = parser.parse_args()

    platform = arguments.platform
    layers = layer_map(os.path.join(platform, "KLayout/asap7.lyt"))
    wires = wire_resistance(os.path.join(platform, "rcx_patterns.rules"))
    cuts = via_resistance(os.path.join(platform, "setRC.tcl"))
    tech_lef = [name for name in os.listdir(os.path.join(platform, "lef")) if "tech" in name]
    if len(tech_lef) != 1:
        raise Failure(f"no single technology LEF in {platform}/lef")
    vias = lef_vias(os.path.join(platform, "lef", tech_lef[0]))

    net = def_net(arguments.def_path, arguments.net)
    segments, placed_vias = net["paths"]
    if not segments:
        raise Failure(f"net {arguments.net} has no routed wire in {arguments.def_path}")
    vias.update(net["def_vias"])

    # DRAWN WIRES
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    per_layer = {}
    for segment in segments:
        name = segment["layer"]
        if name not in layers or name not in wires:
            raise Failure(f"layer {name} has no GDS number or no resistance in the kit's files")
        index = layout.find_layer(*layers[name])
        if index is None:
            raise Failure(f"layer {name} {layers[name]} is not in {arguments.gds}")
        width = drawn_width(top, index, arguments.net, segment)
        if width is None:
            raise Failure(f"no drawn {name} shape of {arguments.net} at {segment['from']} {segment['to']}")
        least, per_um = wires[name]
        sheet = per_um * least * 1e3
        (x1, y1), (x2, y2) = segment["from"], segment["to"]
        length = abs(x2 - x1) + abs(y2 - y1)
        segment.update(width=width, length=length, ohms=sheet * length / width, least_ohms=sheet * length / least)
        summary = per_layer.setdefault(name, {"length": 0.0, "ohms": 0.0, "least_ohms": 0.0, "widths": set(), "sheet": sheet})
        summary["length"] += length
        summary["ohms"] += segment["ohms"]
        summary["least_ohms"] += segment["least_ohms"]
        summary["widths"].add(round(width, 4))

    # VIAS
    via_ohms = 0.0
    via_count = {}
    for via in placed_vias:
        if via["name"] not in vias:
            raise Failure(f"via {via['name']} is defined neither in the technology LEF nor in the DEF")
        cut = [name for name in vias[via["name"]]["layers"] if name.startswith("V")]
        if len(cut) != 1 or cut[0] not in cuts:
            raise Failure(f"via {via['name']} has no cut resistance in setRC.tcl")
        count = max(vias[via["name"]]["cuts"], 1)
        via_ohms += cuts[cut[0]] * 1e3 / count
        via_count[cut[0]] = via_count.get(cut[0], 0) + 1

    wire_ohms = sum(summary["ohms"] for summary in per_layer.values())
    least_ohms = sum(summary["least_ohms"] for summary in per_layer.values())
    print(f"net {arguments.net}, rule {net['rule'] or 'default'}")
    print(f"{'layer':6} {'length um':>10} {'drawn um':>14} {'rule um':>8} {'ohm/sq':>7} {'R drawn':>9} {'R least':>9}")
    for name in sorted(per_layer):
        summary = per_layer[name]
        widths = ",".join(f"{width:.3f}" for width in sorted(summary["widths"]))
        rule = net["rule_widths"].get(name)
        rule_text = f"{rule:.3f}" if rule else "-"
        print(f"{name:6} {summary['length']:10.3f} {widths:>14} {rule_text:>8} {summary['sheet']:7.4f} {summary['ohms']:9.1f} {summary['least_ohms']:9.1f}")
    print("vias   " + ", ".join(f"{name} x{count}" for name, count in sorted(via_count.items())) + f", {via_ohms:.1f} ohm")
    print(f"geometric R: {wire_ohms + via_ohms:.1f} ohm at the drawn width ({wire_ohms:.1f} wire + {via_ohms:.1f} via), "
          f"{least_ohms + via_ohms:.1f} ohm if every wire had its layer's least width")

    # EXTRACTED
    results = {}
    for label, path in (("flow", arguments.flow_spef), ("sign-off", arguments.signoff_spef)):
        results[label] = spef_net(path, arguments.net)
    for label, result in results.items():
        ohms = sum(result["resistors"])
        print(f"{label:9} SPEF: R {ohms:8.1f} ohm in {len(result['resistors'])} resistors ({ohms / (wire_ohms + via_ohms):.2f} of geometric), "
              f"C {result['total_c']:.2f} fF ({result['ground_c']:.2f} ground, {result['coupling_c']:.2f} coupling)")

    if arguments.segments:
        for segment in segments:
            print(f"  {segment['layer']:3} {'taper' if segment['taper'] else '     '} {segment['from'][0]:9.3f} {segment['from'][1]:8.3f} "
                  f"{segment['to'][0]:9.3f} {segment['to'][1]:8.3f}  L {segment['length']:8.3f}  W {segment['width']:.3f}  R {segment['ohms']:7.2f}")
        for label, result in results.items():
            print(f"  {label} resistors: " + " ".join(f"{ohms:.2f}" for ohms in result["resistors"]))


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"trunk_extraction: {error}", file=sys.stderr)
        sys.exit(1)
