#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, deque

# TARGETS
# The outline fixed at RTL freeze (specification, RTL freeze)
FROZEN_DIE = (672.30, 112.05)
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.75
ASPECT_RANGE = (5.95, 6.05)
CHANNEL_MIN = 18.0
BACK_GAP_MIN = 0.4
LANE_PITCH = 0.96
LANE_PINS = 37
CHAIN_COUNT = 8
MAX_FANOUT = 24
FLUSH = 0.05
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4"}
BUFFER_MASTER = "fakeram_256x128"
COVARIANCE_MASTER = "fakeram7_64x256"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                masters[words[1]] = macro
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "CLASS" and not macro["class"]:
                macro["class"] = words[1]
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def def_sections(path):
    sections = {}
    name = None
    lines = []
    header = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            name = words[0]
            lines = []
        elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            sections[name] = " ".join(lines)
            name = None
        elif name is not None:
            lines.append(line.strip())
        elif words[0] in ("UNITS", "DIEAREA"):
            header[words[0]] = words
    return header, sections


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip().startswith("-")]


def read_def(path):
    header, sections = def_sections(path)
    units = float(header["UNITS"][3])
    die = [float(header["DIEAREA"][i]) / units for i in (2, 3, 6, 7)]
    components = {}
    for statement in statements(sections.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(sections.get("PINS", "")):
        words = statement.split()
        if "SPECIAL" in words:
            continue
        layer = re.search(r"\+ LAYER (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else "INPUT",
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    nets = {}
    routed_layers = set()
    for statement in statements(sections.get("NETS", "")):
        words = statement.split()
        connections = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[unescape(words[1])] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    return die, components, pins, nets, routed_layers


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_top_layer(path):
    section = None
    for line in open(path):
        header = re.match(r"\s*\[(\w+)\]", line)
        if header:
            section = header.group(1)
        match = re.match(r'\s*top_layer\s*=\s*"(\w+)"', line)
        if match and section == "routing":
            return match.group(1)
    return None


def index_key(name):
    return tuple(int(number) for number in re.findall(r"\d+", name)), name


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components, pins, nets, routed_layers = read_def(args.def_file)
    settings = read_config(args.config)
    outline = json.load(open(args.outline))
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core = outline["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if not check(not unknown, "masters without LEF: %s" % ", ".join(unknown[:5])):
        report()

    # OUTLINE AND UTILIZATION
    check(abs(outline["die"][2] - die_width) < 0.01 and abs(outline["die"][3] - die_height) < 0.01,
          "die %.3f x %.3f differs from the floorplan outline" % (die_width, die_height))
    check(abs(die_width - FROZEN_DIE[0]) < 0.001 and abs(die_height - FROZEN_DIE[1]) < 0.001,
          "die %.3f x %.3f differs from the outline fixed at RTL freeze, %.2f x %.2f" % ((die_width, die_height) + FROZEN_DIE))
    aspect = die_width / die_height
    check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "die aspect %.3f outside %s" % (aspect, ASPECT_RANGE))
    check(abs(outline["utilization"] - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "starting utilization %.3f, target %.2f" % (outline["utilization"], UTILIZATION))
    used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components.values())
    placed_utilization = used / core_area
    check(placed_utilization <= PLACED_UTILIZATION_MAX,
          "placed utilization %.3f over %.2f" % (placed_utilization, PLACED_UTILIZATION_MAX))
    unplaced = [n for n, c in components.items() if c["place"] is None]
    check(not unplaced, "%d instances unplaced, such as %s" % (len(unplaced), unplaced[:3]))

    # MACROS
    def box(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"]
        return (x, y, x + width, y + height)

    buffers = sorted((n for n, c in components.items() if c["master"] == BUFFER_MASTER), key=index_key)
    covariance = sorted((n for n, c in components.items() if c["master"] == COVARIANCE_MASTER),
                        key=lambda n: components[n]["place"][0])
    check(len(buffers) == 16, "%d buffer SRAMs, not 16" % len(buffers))
    check(len(covariance) == 2, "%d covariance SRAMs, not 2" % len(covariance))
    middle = die_width / 2
    boxes = [box(components[n]) for n in buffers]
    for index, name in enumerate(buffers):
        component = components[name]
        left, bottom, right, top = boxes[index]
        wanted = "FN" if index % 2 == 0 else "N"
        check(component["orient"] == wanted, "%s is %s, not %s (MY and R0 pairs face their channel)" % (name, component["orient"], wanted))
        check(abs(bottom - core[1]) <= FLUSH, "%s stands %.3f um off the south core edge" % (name, bottom - core[1]))
        check((right <= middle) if index < 8 else (left >= middle), "%s on the wrong side of the centre" % name)
        if index % 2 == 1:
            channel = left - boxes[index - 1][2]
            check(channel >= CHANNEL_MIN, "channel of %.2f um between %s and %s" % (channel, buffers[index - 1], name))
        elif index % 8:
            back_gap = left - boxes[index - 1][2]
            check(back_gap >= BACK_GAP_MIN, "%.3f um between the backs of %s and %s" % (back_gap, buffers[index - 1], name))
    if len(covariance) == 2:
        west, east = (box(components[n]) for n in covariance)
        check(components[covariance[0]]["orient"] == "FN" and components[covariance[1]]["orient"] == "N",
              "covariance SRAMs do not face each other")
        check(west[2] < middle < east[0], "the update engine gap does not hold the centre")
        for name, edges in zip(covariance, (west, east)):
            check(abs(edges[1] - core[1]) <= FLUSH, "%s stands off the south core edge" % name)
        if len(buffers) == 16:
            check(boxes[7][2] < west[0] and east[2] < boxes[8][0], "covariance SRAMs outside the centre")

    # KEEP-OUTS
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [(l - halo_x, b - halo_y, r + halo_x, t + halo_y) for l, b, r, t in
                (box(components[n]) for n in buffers + covariance)]
    intruders = []
    for name, component in components.items():
        if masters[component["master"]]["class"] == "BLOCK" or component["place"] is None:
            continue
        left, bottom, right, top = box(component)
        for k_left, k_bottom, k_right, k_top in keepouts:
            if left < k_right - 1e-6 and right > k_left + 1e-6 and bottom < k_top - 1e-6 and top > k_bottom + 1e-6:
                intruders.append(name)
                break
    check(not intruders, "%d cells inside macro keep-outs, such as %s" % (len(intruders), intruders[:3]))

    # PINS
    def side(place):
        x, y = place
        if abs(y - die[3]) < 0.5:
            return "north"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(x - die[0]) < 0.5:
            return "west"
        return "east" if abs(x - die[2]) < 0.5 else "inside"

    for name, pin in pins.items():
        if not check(pin["place"] is not None, "port %s unplaced" % name):
            continue
        lane = re.match(r"lane(\d)_|lane_clk(\d)$", name)
        wanted = "north" if lane else "south" if name.startswith("coef_") else "west"
        where = side(pin["place"])
        check(where == wanted, "port %s on the %s edge, not the %s" % (name, where, wanted))
        check(pin["layer"] == PIN_LAYERS[wanted], "port %s on %s, not %s" % (name, pin["layer"], PIN_LAYERS[wanted]))
        if lane:
            number = int(lane.group(1) or lane.group(2))
            centre = die[0] + (2 * number + 1) * die_width / 8
            reach = 0.5 if name.startswith("lane_clk") else (LANE_PINS / 2) * LANE_PITCH + 0.5
            check(abs(pin["place"][0] - centre) <= reach,
                  "port %s at x = %.2f, %.2f um from its lane centre" % (name, pin["place"][0], pin["place"][0] - centre))
    for lane in range(4):
        members = [n for n in pins if n.startswith("lane%d_" % lane) or n == "lane_clk%d" % lane]
        check(len(members) == LANE_PINS, "lane %d has %d pins, not %d" % (lane, len(members), LANE_PINS))
    coefficient = [pins[n]["place"][0] for n in pins if n.startswith("coef_") and pins[n]["place"]]
    if coefficient:
        check(abs(sum(coefficient) / len(coefficient) - middle) <= 2.0, "coefficient pins not centred on the south edge")
    if "core_clk" in pins and pins["core_clk"]["place"]:
        check(abs(pins["core_clk"]["place"][1] - (die[1] + die[3]) / 2) <= 1.0, "core_clk not at the middle of the west edge")

    # ROUTING LAYERS
    top_layer = read_top_layer(args.limits)
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          "MAX_ROUTING_LAYER %s, the limits' top layer %s" % (settings.get("MAX_ROUTING_LAYER"), top_layer))
    check(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER %s, not M2" % settings.get("MIN_ROUTING_LAYER"))
    if top_layer in LAYER_ORDER:
        high = [layer for layer in routed_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
        check(not high, "signal wires on %s" % ", ".join(sorted(high)))
        high_pins = [n for n, p in pins.items() if p["layer"] in LAYER_ORDER and
                     LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index(top_layer)]
        check(not high_pins, "ports above %s: %s" % (top_layer, high_pins[:3]))

    # NETLIST
    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin, {}).get("direction", "INPUT") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            net_of[(inst, pin)] = net
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return components[inst]["master"] if inst in components else ""

    def is_buffer(inst):
        return re.match(r"(BUF|HB|INV|CKINV)", master_of(inst)) is not None

    def clock_root(inst, pin):
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in driver:
                return net
            source, source_pin = driver[net]
            if source == "PIN":
                return source_pin
            master = master_of(source)
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = net_of.get((source, "A"))
            else:
                return source
        return net

    # SCAN CHAINS
    flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"]) and not n.startswith("scan_lockup")]
    check(not plain, "%d flops or latches without scan, such as %s" % (len(plain), plain[:3]))
    seen = set()
    lengths = []
    ends = []
    # The scan ports sit near the middle of the west edge, and the nearest flops stand in the
    # first SRAM channel. An end may lie as far in as that channel's east side (52 um) and half the
    # die height (56 um) above or below its port, 108 um in all. An unbuffered wire of that length
    # takes about 33 ps at the platform's signal wire RC, a small part of the 0.72 ns that the
    # 0.2 ns input budget and the 30 ps uncertainty leave scan_in of a core cycle.
    end_reach = die_height / 2 + (boxes[1][0] if len(boxes) > 1 else 0.0)
    for chain in range(CHAIN_COUNT):
        port = "scan_in[%d]" % chain
        start = [n for n, d in driver.items() if d == ("PIN", port)]
        if not check(len(start) == 1, "%s drives no net" % port):
            continue
        net = start[0]
        elements = []
        while True:
            candidates = []
            queue = deque([net])
            visited = set()
            while queue:
                current = queue.popleft()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads[current]:
                    if inst in flops and pin == "SI":
                        candidates.append((inst, "QN"))
                    elif master_of(inst).startswith("DLL") and pin == "D":
                        candidates.append((inst, "Q"))
                    elif is_buffer(inst) and pin == "A" and (inst, "Y") in net_of:
                        queue.append(net_of[(inst, "Y")])
            if not candidates:
                break
            if not check(len(candidates) == 1, "chain %d forks after %d elements" % (chain, len(elements))):
                break
            inst, output = candidates[0]
            if not check(inst not in seen, "chain %d loops at %s" % (chain, inst)):
                break
            seen.add(inst)
            elements.append(inst)
            net = net_of.get((inst, output))
            if net is None:
                break
        # The chain ends at the test_mode gate in front of its scan output, through buffers.
        reach = set()
        queue = deque([(net, 0)])
        visited = set()
        while queue:
            current, gates = queue.popleft()
            if (current, gates) in visited:
                continue
            visited.add((current, gates))
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    reach.add(pin)
                elif (inst, "Y") in net_of and (is_buffer(inst) or gates == 0):
                    queue.append((net_of[(inst, "Y")], gates + (0 if is_buffer(inst) else 1)))
        check("scan_out[%d]" % chain in reach, "chain %d does not end at scan_out[%d]" % (chain, chain))
        chain_flops = [e for e in elements if e in flops]
        lengths.append(len(chain_flops))
        if chain_flops:
            distances = []
            for verb, end, end_port in (("starts", chain_flops[0], port), ("ends", chain_flops[-1], "scan_out[%d]" % chain)):
                check(".meta" not in end, "chain %d %s on the synchronizer stage %s" % (chain, verb, end))
                check("u_rx.capture_" not in end, "chain %d %s on the lane capture flop %s" % (chain, verb, end))
                check(clock_root(end, "CLK") == "core_clk", "chain %d %s on %s, outside the core_clk tree" % (chain, verb, end))
                if end_port in pins and pins[end_port]["place"]:
                    x, y = components[end]["place"]
                    distance = abs(x - pins[end_port]["place"][0]) + abs(y - pins[end_port]["place"][1])
                    check(distance <= end_reach, "chain %d %s %.1f um from %s, over %.1f um" % (chain, verb, distance, end_port, end_reach))
                    distances.append(distance)
            ends.append("%d: %s" % (chain, "/".join("%.1f" % d for d in distances)))
        for before, after in zip(elements, elements[1:]):
            if master_of(after).startswith("DLL"):
                check(".meta" not in before, "chain %d feeds the lockup latch %s from the synchronizer stage %s"
                      % (chain, after, before))
        previous = None
        for element in elements:
            if element in flops:
                root = clock_root(element, "CLK")
                if previous is not None:
                    check(previous[1] == root or master_of(previous[0]).startswith("DLL"),
                          "chain %d passes from %s to %s without a lockup latch at %s" % (chain, previous[1], root, element))
                previous = (element, root)
            else:
                previous = (element, previous[1] if previous else None)
    missing = flops - seen
    check(not missing, "%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    if lengths:
        check(max(lengths) <= 1.1 * min(lengths) + 20, "chains unbalanced: %s" % lengths)

    # SCAN ENABLE TREE
    enable_nets = [n for n, d in driver.items() if d == ("PIN", "scan_en")]
    reached = set()
    queue = deque(enable_nets)
    while queue:
        net = queue.popleft()
        check(len(loads[net]) <= MAX_FANOUT, "scan_en net %s drives %d pins" % (net, len(loads[net])))
        for inst, pin in loads[net]:
            if is_buffer(inst):
                queue.append(net_of[(inst, "Y")])
            else:
                reached.add((inst, pin))
    enables = {(n, "SE") for n in flops}
    check(enables <= reached, "%d scan enables outside the scan_en tree" % len(enables - reached))

    print("utilization: start %.3f, placed %.3f; die %.2f x %.2f um (%.3f:1)" % (
        outline["utilization"], placed_utilization, die_width, die_height, aspect))
    print("chains: %s flops, %d lockup latches" % (lengths, sum(1 for n in components if n.startswith("scan_lockup"))))
    print("chain ends, um from scan_in and scan_out (at most %.1f): %s" % (end_reach, ", ".join(ends)))
    report()


def report():
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (0 if failures else 1, 1 if failures else 0))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
