#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys

# OUTLINE AND GRID
# The die is the outline fixed at RTL freeze (specification, RTL freeze): the frozen netlist at
# 62% starting utilization and a 6:1 aspect. Later netlists keep it, and the utilization that they
# give at it is reported (and judged by the floorplan check).
FROZEN_DIE = (672.30, 112.05)
UTILIZATION = 0.62
ASPECT = 6.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08
TAP_DISTANCE = 25.0
ROW_HALO = 2.0

# MACROS
BUFFER_MASTER = "fakeram_256x128"
COVARIANCE_MASTER = "fakeram7_64x256"
CHANNEL = 18.0
# Backs of neighbouring pairs stand apart: abutted, their M4 edges break the spacing rule.
BACK_GAP = 0.48
WEST_STRIP_MIN = 16.0
NORTH_BAND_MIN = 14.0
SRAMS_PER_SIDE = 8
MACRO_GRID = 0.048

# PINS
NORTH_PITCH = 0.96
SOUTH_PITCH = 0.96
WEST_PITCH = 0.864
NORTH_LAYER = "M5"
SOUTH_LAYER = "M5"
WEST_LAYER = "M4"

# Units by region. buf_read_mux is shared by the two SRAM sides
# (group sequencers and first mux stage) and the centre (root of the mux).
REGION_OF_MODULE = {
    "lane_rx": "north band",
    "apb_regs": "west end",
    "sopt_tracker": "west end",
}
SPLIT_MODULES = {
    "buf_read_mux": {"west SRAMs": 1 / 3, "east SRAMs": 1 / 3, "centre": 1 / 3},
}
REGIONS = ["west end", "west SRAMs", "centre", "east SRAMs", "north band"]


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_netlist_cells(path):
    """Instances of the flat netlist as (master, instance name)."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with opener(path, "rt") as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def read_top_instances(path):
    """Instance name to module name, for the instances in the top RTL file."""
    if not path or not os.path.exists(path):
        return {}
    text = re.sub(r"//.*", "", open(path).read())
    instances = {}
    pattern = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+([A-Za-z_]\w*)\s*(?:\[[^\]]*\])?\s*\(")
    skip = {"module", "if", "for", "case", "begin", "else", "assign", "always_ff", "always_comb", "function"}
    for match in pattern.finditer(text):
        if match.group(1) not in skip:
            instances[match.group(2)] = match.group(1)
    return instances


def module_of(instance, top_instances):
    for part in instance.split("."):
        base = re.sub(r"\[.*", "", part)
        if base in top_instances:
            return top_instances[base]
    return "sopt_tracker"


def scan_master(master):
    """The scan twin that a plain flop is swapped for after the floorplan."""
    return re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", re.sub(r"^DFFLQNx(\d)", r"SDFLx\1", master))


def size(args):
    sizes = read_lef_sizes(args.lef)
    cells = read_netlist_cells(args.netlist)
    top_instances = read_top_instances(args.top_rtl)

    modules = {}
    macro_area = 0.0
    macro_count = {}
    missing = set()
    for master, instance in cells:
        module = module_of(instance, top_instances)
        entry = modules.setdefault(module, {"cells": 0, "area": 0.0, "flops": 0, "macros": 0.0})
        swapped = scan_master(master)
        if swapped not in sizes:
            missing.add(master)
            continue
        width, height = sizes[swapped]
        if master in (BUFFER_MASTER, COVARIANCE_MASTER):
            macro_area += width * height
            macro_count[master] = macro_count.get(master, 0) + 1
            entry["macros"] += width * height
            continue
        entry["cells"] += 1
        entry["area"] += width * height
        if swapped != master:
            entry["flops"] += 1
    if missing:
        sys.exit("floorplan.py: no LEF size for " + ", ".join(sorted(missing)))
    if macro_count.get(BUFFER_MASTER, 0) != 16 or macro_count.get(COVARIANCE_MASTER, 0) != 2:
        sys.exit("floorplan.py: expected 16 %s and 2 %s, found %s" % (BUFFER_MASTER, COVARIANCE_MASTER, macro_count))

    cell_area = sum(entry["area"] for entry in modules.values())
    sram_width, sram_height = sizes[BUFFER_MASTER]
    cov_width, cov_height = sizes[COVARIANCE_MASTER]

    # The outline that this netlist would get at 62% and 6:1, for the report; the die is the
    # frozen one. The SRAM column and the lane band set the least core height.
    tap_area_per_um2 = sizes["TAPCELL_ASAP7_75t_R"][0] * ROW_HEIGHT / (TAP_DISTANCE * ROW_HEIGHT)
    core_area = (cell_area + macro_area) / (UTILIZATION - tap_area_per_um2)
    margin = 2 * CORE_MARGIN
    sized_height = (-(ASPECT * margin - margin) + math.sqrt((ASPECT * margin - margin) ** 2 + 4 * ASPECT * core_area)) / (2 * ASPECT)
    sized_height = math.ceil(sized_height / ROW_HEIGHT) * ROW_HEIGHT
    sized_die = (snap(ASPECT * (sized_height + margin), SITE_WIDTH), sized_height + margin)
    least_height = sram_height + ROW_HALO + NORTH_BAND_MIN
    die_width, die_height = FROZEN_DIE
    core_height = die_height - margin
    core_width = die_width - margin
    rows = core_height / ROW_HEIGHT
    sites = die_width / SITE_WIDTH
    if abs(rows - round(rows)) > 1e-6 or abs(sites - round(sites)) > 1e-6:
        sys.exit("floorplan.py: frozen die %.3f x %.3f is off the row or site grid" % FROZEN_DIE)
    if core_height < least_height:
        sys.exit("floorplan.py: core height %.3f is below the SRAM column and lane band (%.3f)" % (core_height, least_height))
    tap_area = tap_area_per_um2 * core_width * core_height
    utilization = (cell_area + macro_area + tap_area) / (core_width * core_height)

    # Regions
    west_area = modules.get("apb_regs", {}).get("area", 0.0) + modules.get("sopt_tracker", {}).get("area", 0.0)
    west_strip = max(WEST_STRIP_MIN, snap(west_area / (0.5 * core_height), SITE_WIDTH))
    side_width = SRAMS_PER_SIDE * sram_width + (SRAMS_PER_SIDE // 2) * CHANNEL + (SRAMS_PER_SIDE // 2 - 1) * BACK_GAP
    centre_width = core_width - west_strip - 2 * side_width
    sram_band = sram_height + ROW_HALO
    north_height = core_height - sram_band
    region_area = {
        "west end": west_strip * core_height,
        "west SRAMs": side_width * sram_band,
        "centre": centre_width * core_height,
        "east SRAMs": side_width * sram_band,
        "north band": 2 * side_width * north_height,
    }
    region_cells = {name: 0.0 for name in REGIONS}
    region_macros = {name: 0.0 for name in REGIONS}
    region_macros["west SRAMs"] = SRAMS_PER_SIDE * sram_width * sram_height
    region_macros["east SRAMs"] = SRAMS_PER_SIDE * sram_width * sram_height
    region_macros["centre"] = 2 * cov_width * cov_height
    for module, entry in modules.items():
        if module in SPLIT_MODULES:
            for region, share in SPLIT_MODULES[module].items():
                region_cells[region] += share * entry["area"]
        elif module == "buf_writer":
            region_cells["west SRAMs"] += entry["area"] / 2
            region_cells["east SRAMs"] += entry["area"] / 2
        else:
            region_cells[REGION_OF_MODULE.get(module, "centre")] += entry["area"]

    engine_area = modules.get("update_engine", {}).get("area", 0.0)
    engine_gap = min(max(40.0, engine_area / (0.6 * core_height)), centre_width - 2 * cov_width - 2 * CHANNEL)

    outline = {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3), round(CORE_MARGIN + core_height, 3)],
        "west_strip": west_strip,
        "channel": CHANNEL,
        "engine_gap": round(snap(engine_gap, SITE_WIDTH), 3),
        "utilization": round(utilization, 4),
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "tap_area_um2": round(tap_area, 1),
        "sized_die": [round(sized_die[0], 3), round(sized_die[1], 3)],
        "modules": modules,
        "regions": {name: {"area_um2": round(region_area[name], 1),
                           "cells_um2": round(region_cells[name], 1),
                           "macros_um2": round(region_macros[name], 1)} for name in REGIONS},
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.json"), "w") as out:
        json.dump(outline, out, indent=1, sort_keys=True)
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write("export DIE_AREA = %s\n" % " ".join("%.3f" % v for v in outline["die"]))
        out.write("export CORE_AREA = %s\n" % " ".join("%.3f" % v for v in outline["core"]))
    with open(os.path.join(args.out, "area_table.txt"), "w") as out:
        out.write(area_table(outline))
    with open(os.path.join(args.out, "module_cells.txt"), "w") as out:
        out.write("%-18s %8s %8s %12s\n" % ("module", "cells", "flops", "area_um2"))
        for module in sorted(modules):
            entry = modules[module]
            out.write("%-18s %8d %8d %12.1f\n" % (module, entry["cells"], entry["flops"], entry["area"]))
        out.write("%-18s %8d %8d %12.1f\n" % ("total", sum(e["cells"] for e in modules.values()),
                                               sum(e["flops"] for e in modules.values()), cell_area))
    print(area_table(outline))


def area_table(outline):
    lines = ["%-12s %10s %10s %10s %8s" % ("region", "area_um2", "macros", "cells", "util")]
    for name in REGIONS:
        region = outline["regions"][name]
        used = region["macros_um2"] + region["cells_um2"]
        lines.append("%-12s %10.0f %10.0f %10.0f %7.0f%%" % (name, region["area_um2"], region["macros_um2"],
                                                         region["cells_um2"], 100 * used / max(region["area_um2"], 1)))
    die = outline["die"]
    core = outline["core"]
    lines.append("die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2 (flops as scan flops), "
                 "taps %.0f um2, macros %.0f um2, utilization %.1f%%" % (
                     die[2], die[3], core[2] - core[0], core[3] - core[1], outline["cell_area_um2"],
                     outline["tap_area_um2"], outline["macro_area_um2"], 100 * outline["utilization"]))
    lines.append("die fixed at RTL freeze; this netlist at %.0f%% and %.0f:1 would give %.3f x %.3f um" % (
            100 * UTILIZATION, ASPECT, outline["sized_die"][0], outline["sized_die"][1]))
    return "\n".join(lines) + "\n"


def index_key(name):
    return tuple(int(number) for number in re.findall(r"\d+", name)), name


def read_design(path):
    design = {"macros": [], "ports": []}
    with open(path) as dump:
        for line in dump:
            words = line.rstrip("\n").split("\t")
            if words[0] == "die" or words[0] == "core":
                design[words[0]] = [float(v) for v in words[1:5]]
            elif words[0] == "macro":
                design["macros"].append({"name": words[1], "master": words[2],
                                         "width": float(words[3]), "height": float(words[4])})
            elif words[0] == "port":
                design["ports"].append(words[1])
    return design


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def west_order(ports):
    """West edge from south to north, with core_clk in the middle."""
    south_patterns = [r"apb_pwdata", r"apb_paddr", r"apb_pwrite$", r"apb_penable$", r"apb_psel$",
                      r"apb_clk$", r"apb_rst_n$", r"test_mode$", r"scan_en$"]
    north_patterns = [r"core_rst_n$", r"scan_in", r"scan_out", r"apb_prdata", r"apb_pready$", r"apb_pslverr$"]
    rest = [p for p in ports if p != "core_clk"]

    def take(patterns):
        chosen = []
        for pattern in patterns:
            group = sorted((p for p in rest if re.match(pattern, p) and p not in chosen), key=bus_key)
            chosen.extend(group)
        return chosen

    south = take(south_patterns)
    north = take(north_patterns)
    others = [p for p in rest if p not in south and p not in north]
    for port in sorted(others, key=bus_key):
        (south if len(south) <= len(north) else north).append(port)
    return south + (["core_clk"] if "core_clk" in ports else []) + north


def place(args):
    design = read_design(args.design)
    outline = json.load(open(args.outline))
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx, core_ly, core_ux, core_uy = design["core"]
    die_width = die_ux - die_lx
    commands = []

    # BUFFER SRAMS
    buffers = sorted((m for m in design["macros"] if m["master"] == BUFFER_MASTER), key=lambda m: index_key(m["name"]))
    covariance = sorted((m for m in design["macros"] if m["master"] == COVARIANCE_MASTER), key=lambda m: m["name"])
    if len(buffers) != 16 or len(covariance) != 2:
        sys.exit("floorplan.py: expected 16 %s and 2 %s" % (BUFFER_MASTER, COVARIANCE_MASTER))
    width = buffers[0]["width"]
    channel = outline["channel"]
    y = snap_up(core_ly, MACRO_GRID)
    west = []
    x = core_lx + outline["west_strip"]
    for position in range(8):
        x = snap_up(x, MACRO_GRID)
        west.append(x)
        x += width + (channel if position % 2 == 0 else BACK_GAP)
    east = []
    x = core_ux
    for position in reversed(range(8)):
        x = snap_down(x - width, MACRO_GRID)
        east.insert(0, x)
        x -= channel if position % 2 == 1 else BACK_GAP
    for index, macro in enumerate(buffers):
        position = index % 8
        x = west[position] if index < 8 else east[position]
        orientation = "MY" if position % 2 == 0 else "R0"
        commands.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact" % (
            macro["name"], x, y, orientation))

    # COVARIANCE SRAMS
    cov_width = covariance[0]["width"]
    middle = (die_lx + die_ux) / 2
    gap = outline["engine_gap"]
    west_x = snap_down(middle - gap / 2 - cov_width, MACRO_GRID)
    east_x = snap_up(middle + gap / 2, MACRO_GRID)
    commands.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation MY -exact" % (covariance[0]["name"], west_x, y))
    commands.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation R0 -exact" % (covariance[1]["name"], east_x, y))

    # PINS
    ports = design["ports"]
    placed = set()
    for lane in range(4):
        members = [p for p in ports if p.startswith("lane%d_" % lane)]
        clock = "lane_clk%d" % lane
        data = sorted(members, key=lambda p: (0 if "start" in p else 1 if "valid" in p else 2 if "_sc" in p else 3,
                                              -bus_key(p)[1]))
        half = len(data) // 2
        order = data[:half] + ([clock] if clock in ports else []) + data[half:]
        centre = die_lx + (2 * lane + 1) * die_width / 8
        for position, port in enumerate(order):
            x = centre + (position - (len(order) - 1) / 2) * NORTH_PITCH
            commands.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary" % (port, NORTH_LAYER, x, die_uy))
            placed.add(port)
    south = sorted((p for p in ports if p.startswith("coef_")), key=lambda p: (0 if "data" in p else 1 if "index" in p else 2, bus_key(p)[1]))
    for position, port in enumerate(south):
        x = middle + (position - (len(south) - 1) / 2) * SOUTH_PITCH
        commands.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary" % (port, SOUTH_LAYER, x, die_ly))
        placed.add(port)
    west = west_order([p for p in ports if p not in placed])
    centre_y = (die_ly + die_uy) / 2
    for position, port in enumerate(west):
        y = centre_y + (position - (len(west) - 1) / 2) * WEST_PITCH
        commands.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary" % (port, WEST_LAYER, die_lx, y))

    with open(args.out, "w") as out:
        out.write("\n".join(commands) + "\n")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    size_step = steps.add_parser("size")
    size_step.add_argument("--netlist", required=True)
    size_step.add_argument("--top-rtl")
    size_step.add_argument("--lef", nargs="+", required=True)
    size_step.add_argument("--out", required=True)
    place_step = steps.add_parser("place")
    place_step.add_argument("--design", required=True)
    place_step.add_argument("--outline", required=True)
    place_step.add_argument("--out", required=True)
    args = parser.parse_args()
    size(args) if args.step == "size" else place(args)


if __name__ == "__main__":
    main()
