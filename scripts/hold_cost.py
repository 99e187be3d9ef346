import argparse
import json
import collections
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
DELAY_CELL = re.compile(r"^HB[1-4]x")
BUFFER_LIKE = re.compile(r"^(BUF|HB[1-4]x|INV)")
HOLD_NAME = re.compile(r"^hold(\d+)$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LAYOUT DUMPS

def read_instances(path):
    masters = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                masters[plain(fields[1])] = fields[2]
    if not masters:
        raise Failure(f"no instances in {path}")
    return masters


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.kind = {}
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    name = plain(fields[1])
                    self.master[name] = fields[2]
                    self.kind[name] = cell_kind(fields[2], fields[3])
                elif fields[0] == "pin":
                    name, pin, direction, net = plain(fields[1]), fields[2], fields[3], plain(fields[4])
                    if direction == "OUTPUT":
                        self.outputs[name][pin] = net
                        self.driver[net] = (name, pin)
                    else:
                        self.inputs[name][pin] = net
                        self.loads[net].append((name, pin))
                elif fields[0] == "port":
                    name, direction, net = plain(fields[1]), fields[2], plain(fields[3])
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
        if not self.inputs:
            raise Failure(f"{path} holds no connections; dump the final layout with its connections")

    def source(self, inst, pin):
        net = self.inputs[inst].get(pin)
        return self.driver.get(net) if net else None


def cell_kind(master, master_type):
    if master_type == "BLOCK":
        return "sram"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "latch"
    if master.startswith(("SDF", "DFF", "ASYNC_DFF")):
        return "flop"
    if DELAY_CELL.match(master):
        return "delay"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


# CLOCK TREE
# Each sink's clock is traced up from its clock pin through buffers, inverters and gates. At a
# clock mux the test view takes the core_clk feed (B1) and the functional view the own clock (A1).

CLOCK_PINS = ("CLK", "clk")


def clock_pin(netlist, inst):
    for pin in CLOCK_PINS:
        if pin in netlist.inputs[inst]:
            return pin
    return None


def clock_chain(netlist, inst, view, cache):
    key = (inst, view)
    if key in cache:
        return cache[key]
    chain = []
    current = netlist.source(inst, clock_pin(netlist, inst))
    while current is not None and current[0] != "port":
        cell = current[0]
        chain.append(cell)
        master = netlist.master[cell]
        pins = netlist.inputs[cell]
        if master.startswith("ICG"):
            next_pin = "CLK"
        elif master.startswith("AO22") and "clock_mux" in cell:
            next_pin = "B1" if view == "test" else "A1"
        elif BUFFER_LIKE.match(master) and "A" in pins:
            next_pin = "A"
        else:
            raise Failure(f"clock path of {inst} passes {cell} ({master}), which is not a buffer, gate or clock mux")
        current = netlist.source(cell, next_pin)
        if len(chain) > 64:
            raise Failure(f"clock path of {inst} loops")
    root = current[1] if current else None
    cache[key] = (tuple(chain), root)
    return cache[key]


def tap_slice(name):
    match = re.match(r"^clk_tap_(\d+)", name)
    return int(match.group(1)) if match else None


def trunk_node(name):
    match = re.match(r"^clk_trunk_(\d)_", name)
    if match:
        return ("eighth", "quarter", "centre")[int(match.group(1))] + " node"
    return "the feed"


def gate_family(name):
    return re.sub(r"_copy\d+$", "", name)


def parting_class(netlist, launch, capture, cache):
    launch_chain, launch_root = clock_chain(netlist, launch, "test", cache)
    capture_chain, capture_root = clock_chain(netlist, capture, "test", cache)
    if launch_root != "core_clk" or capture_root != "core_clk":
        return "clock not traced to core_clk"
    if not launch_chain or not capture_chain:
        return "clock pin on the port net"
    if launch_chain[0] == capture_chain[0]:
        return "same leaf net"
    lanes = [any("clock_mux" in cell for cell in chain) for chain in (launch_chain, capture_chain)]
    launch_set = set(launch_chain)
    common = next(cell for cell in capture_chain if cell in launch_set)
    if any(lanes):
        below_mux = all(lanes) and not common.startswith(("clk_trunk", "clk_feed", "clk_tap"))
        return "within one lane or APB tree" if below_mux else "lane or APB tree to core tree"
    capture_index = capture_chain.index(common)
    launch_index = launch_chain.index(common)
    if common.startswith("clk_tap_"):
        launch_level_one = launch_chain[launch_index - 1]
        capture_level_one = capture_chain[capture_index - 1]
        if (netlist.kind[launch_level_one] == "gate" and netlist.kind[capture_level_one] == "gate"
                and gate_family(launch_level_one) == gate_family(capture_level_one)):
            return "copies of one gate under one tap"
        return "different level-1 cells under one tap"
    if common.startswith(("clk_trunk_", "clk_feed")):
        launch_tap = next((cell for cell in launch_chain if cell.startswith("clk_tap_")), "")
        capture_tap = next((cell for cell in capture_chain if cell.startswith("clk_tap_")), "")
        if tap_slice(launch_tap) is not None and tap_slice(launch_tap) == tap_slice(capture_tap):
            return "different taps of one slice"
        return "different slices, joined at " + trunk_node(common)
    above = capture_chain[capture_index + 1] if capture_index + 1 < len(capture_chain) else ""
    if above.startswith("clk_tap_"):
        return "different leaves of one level-1 cell"
    return "same leaf, below a repair buffer"


# SCAN HOPS
# The scan input of a flop is traced back through buffers, delay cells and inverters to the flop,
# lockup latch or port that launches it.

def trace_back(netlist, inst, pin):
    delays = []
    current = netlist.source(inst, pin)
    while current is not None and current[0] != "port":
        cell = current[0]
        kind = netlist.kind[cell]
        if kind in ("flop", "latch", "sram", "gate"):
            break
        master = netlist.master[cell]
        if not (BUFFER_LIKE.match(master) and list(netlist.inputs[cell]) == ["A"]):
            break
        if kind == "delay":
            delays.append(cell)
        current = netlist.source(cell, "A")
    return current, delays


def hop_class(netlist, capture, source, cache):
    if source is None:
        return "undriven scan input"
    if source[0] == "port":
        return "from a scan input port"
    kind = netlist.kind[source[0]]
    if kind == "latch":
        return "lockup latch to flop"
    if kind != "flop":
        return "scan input from logic"
    return "scan hop: " + parting_class(netlist, source[0], capture, cache)


def scan_hops(netlist, cache):
    hops = []
    for inst, kind in netlist.kind.items():
        if kind == "latch" and inst.startswith("scan_lockup"):
            source, delays = trace_back(netlist, inst, "D")
            label = "flop to lockup latch" if source and source[0] != "port" and netlist.kind[source[0]] == "flop" else "lockup latch from other"
            hops.append((f"{inst}/D", label, delays))
        if kind != "flop" or "SI" not in netlist.inputs[inst]:
            continue
        source, delays = trace_back(netlist, inst, "SI")
        hops.append((f"{inst}/SI", hop_class(netlist, inst, source, cache), delays))
    return hops


# TIMING

def read_hold_slack(signoff):
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                raise Failure(f"missing timing dump {path}")
            view = {}
            with open(path) as lines:
                for line in lines:
                    if not line.startswith("slack\tmin\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    view[fields[5]] = float(fields[4]) * 1000.0
            if not view:
                raise Failure(f"no hold slack in {path}")
            slack[(mode, corner)] = view
    return slack


def endpoints_fed(netlist, cell, limit=4000):
    found = set()
    seen = {cell}
    queue = collections.deque([cell])
    while queue:
        inst = queue.popleft()
        for net in netlist.outputs[inst].values():
            for load, pin in netlist.loads.get(net, ()):
                if load == "port":
                    found.add(pin)
                    continue
                if netlist.kind[load] in ("flop", "latch", "sram", "gate"):
                    found.add(f"{load}/{pin}")
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
                    if len(seen) > limit:
                        return found, False
    return found, True


def binding(endpoints, slack):
    best = None
    for endpoint in endpoints:
        for view, values in slack.items():
            if endpoint in values and (best is None or values[endpoint] < best[0]):
                best = (values[endpoint], endpoint, view)
    return best


# Modes whose slack at the binding corner lies within TIE_PS of the least are named together,
# because func and shift time most scan inputs on the same clock paths.
TIE_PS = 1.0


def binding_label(slack, endpoint, view):
    least = slack[view][endpoint]
    modes = [mode for mode in MODES if endpoint in slack[(mode, view[1])] and slack[(mode, view[1])][endpoint] - least <= TIE_PS]
    return f"{' = '.join(modes)} {view[1]}"


def endpoint_class(netlist, endpoint, view, hop_of, cache):
    if "/" not in endpoint:
        return "output port"
    inst, pin = endpoint.rsplit("/", 1)
    kind = netlist.kind.get(inst)
    if kind == "sram":
        return "SRAM pins"
    if kind == "gate":
        return "clock gate enable"
    if endpoint in hop_of:
        return hop_of[endpoint]
    if pin == "SE":
        return "scan enable"
    if view[0] == "shift":
        return "shift-mode crossing"
    chain, root = clock_chain(netlist, inst, "func", cache)
    if root and root.startswith("lane_clk"):
        return "lane clock domain"
    if root == "apb_clk":
        return "functional hold, APB domain"
    return "functional hold, core domain"


# REPAIRS

def repair_runs(log_path):
    runs = []
    mode = "func"
    with open(log_path) as lines:
        for line in lines:
            if "shift.sdc" in line:
                mode = "shift"
            elif "func.sdc" in line:
                mode = "func"
            match = re.search(r"Inserted (\d+) hold buffers", line)
            if match:
                runs.append((mode, int(match.group(1))))
    return runs


def first_stages(stages, final_masters):
    present = [(name, read_instances(path)) for name, path in stages]
    first = {}
    new_holds = collections.defaultdict(list)
    for cell in final_masters:
        for name, masters in present:
            if cell in masters:
                first[cell] = name
                break
        else:
            first[cell] = "final only"
    previous = set()
    for name, masters in present:
        for cell in masters:
            match = HOLD_NAME.match(cell)
            if match and cell not in previous:
                new_holds[name].append(int(match.group(1)))
        previous |= set(masters)
    return first, new_holds


def split_runs(new_holds, logs):
    run_of = {}
    notes = []
    for stage, path in logs:
        numbers = sorted(new_holds.get(stage, []))
        runs = repair_runs(path)
        total = sum(count for mode, count in runs)
        if total != len(numbers):
            notes.append(f"{stage}: the log inserts {total} hold cells, the layout has {len(numbers)} new hold names; not split")
            continue
        start = 0
        for index, (mode, count) in enumerate(runs):
            for number in numbers[start:start + count]:
                run_of[f"hold{number}"] = f"{stage} {mode} {index + 1}"
            start += count
        notes.append(f"{stage}: " + ", ".join(f"run {index + 1} {mode} {count}" for index, (mode, count) in enumerate(runs)))
    return run_of, notes


# POWER

def power_group(netlist, cell, clock_cells):
    if cell in clock_cells:
        return clock_cells[cell]
    kind = netlist.kind.get(cell)
    if kind is None:
        return None
    if kind == "latch" and cell.startswith("scan_lockup"):
        return "scan lockup latches"
    if kind == "delay":
        return "delay cells"
    if kind == "sram":
        return "SRAMs"
    if kind in ("flop", "latch"):
        return "flops"
    if kind == "physical":
        return "taps and fill"
    return "other logic"


def clock_groups(netlist, cache):
    groups = {}
    for inst, kind in netlist.kind.items():
        if kind not in ("flop", "latch", "sram", "gate") or clock_pin(netlist, inst) is None:
            continue
        for view in ("func", "test"):
            chain, root = clock_chain(netlist, inst, view, cache)
            if kind == "gate":
                chain = (inst,) + chain
            if root == "apb_clk" or (root or "").startswith("lane_clk"):
                for cell in chain:
                    groups.setdefault(cell, "clock: lane and APB trees")
                continue
            mux = max((position for position, cell in enumerate(chain) if "clock_mux" in cell), default=-1)
            for position, cell in enumerate(chain):
                if position <= mux:
                    groups.setdefault(cell, "clock: lane and APB trees")
                    continue
                if cell.startswith("clk_trunk_") or cell.startswith("clk_feed"):
                    group = "clock: trunk and test feeds"
                elif cell.startswith("clk_tap_"):
                    group = "clock: taps"
                elif position + 1 < len(chain) and chain[position + 1].startswith("clk_tap_"):
                    group = "clock: level-1 gates" if netlist.kind[cell] == "gate" else "clock: level-1 stand-ins"
                elif any(above.startswith("clk_tap_") for above in chain[position + 1:]):
                    group = "clock: leaves"
                else:
                    group = "clock: other"
                groups.setdefault(cell, group)
    return groups


def read_power(path, netlist, clock_cells):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    missing = 0
    listed = set()
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            cell = plain(fields[0])
            listed.add(cell)
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}: {cell} total {total} is not the sum of its parts")
            group = power_group(netlist, cell, clock_cells)
            if group is None:
                group = "not in the layout"
                missing += 1
            entry = sums[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
    unlisted = len(set(netlist.kind) - listed)
    return sums, missing, unlisted


# TABLES

def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="dump of the final layout with connections")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DUMP, in flow order")
    parser.add_argument("--log", action="append", default=[], help="NAME=LOG of a stage whose hold runs are split")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--power-total", type=float, help="sign-off's total power, mW (default: power_mw of its report.json)")
    parser.add_argument("--macro-power", action="append", default=[], help="MASTER=mW that sign-off adds to each macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        return run(args)
    except Failure as failure:
        print(f"ERROR: {failure}", file=sys.stderr)
        return 1


def run(args):
    for path in [args.final] + [item.split("=", 1)[-1] for item in args.stage + args.log]:
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.final)
    stages = [item.split("=", 1) for item in args.stage]
    logs = [item.split("=", 1) for item in args.log]
    stage_names = [name for name, path in stages]
    cache = {}

    delay_cells = sorted(cell for cell, kind in netlist.kind.items() if kind == "delay")
    if not delay_cells:
        raise Failure("no delay cells in the final layout")
    first, new_holds = first_stages(stages, set(delay_cells))
    run_of, run_notes = split_runs(new_holds, logs)
    slack = read_hold_slack(args.signoff)

    hops = scan_hops(netlist, cache)
    hop_of = {endpoint: label for endpoint, label, delays in hops}

    # DELAY CELLS
    rows = []
    failures = []
    for cell in delay_cells:
        endpoints, complete = endpoints_fed(netlist, cell)
        best = binding(endpoints, slack)
        if best is None:
            if not endpoints or not complete:
                failures.append(f"{cell} feeds no endpoint that could be judged ({len(endpoints)} found, search {'complete' if complete else 'cut'})")
                label = "unclassified"
            else:
                label = "no hold check at the endpoint"
            rows.append((cell, netlist.master[cell], first[cell], run_of.get(cell, ""), " ".join(sorted(endpoints)), "none", "", label))
            continue
        value, endpoint, view = best
        label = endpoint_class(netlist, endpoint, view, hop_of, cache)
        rows.append((cell, netlist.master[cell], first[cell], run_of.get(cell, ""), endpoint, binding_label(slack, endpoint, view), f"{value:.1f}", label))
    write_tsv(os.path.join(args.out, "delay_cells.tsv"),
              ("cell", "master", "first_stage", "repair_run", "endpoint", "binding", "hold_slack_ps", "class"), rows)

    stage_columns = stage_names + ["final only"]
    views = sorted({row[5] for row in rows}, key=lambda view: (CORNERS.index(view.split()[-1]) if view != "none" else 9, view))
    by_class = collections.defaultdict(collections.Counter)
    for cell, master, stage, repair, endpoint, view, value, label in rows:
        by_class[label][stage] += 1
        by_class[label][view] += 1
        by_class[label]["cells"] += 1
        by_class[label]["named hold" if HOLD_NAME.match(cell) else "other names"] += 1
        if repair:
            by_class[label][repair] += 1

    # SCAN HOPS BY CLASS
    hop_counts = collections.defaultdict(lambda: [0, 0, 0])
    for endpoint, label, delays in hops:
        entry = hop_counts[label]
        entry[0] += 1
        entry[1] += bool(delays)
        entry[2] += len(delays)

    labels = sorted(by_class, key=lambda label: -by_class[label]["cells"])
    for label in sorted(hop_counts, key=lambda label: -hop_counts[label][0]):
        if label not in by_class:
            labels.append(label)
    runs = sorted({repair for row in rows for repair in [row[3]] if repair})
    header = ["class", "delay cells", "named hold", "other names"] + stage_columns + runs + views + ["scan hops", "hops with delay cells", "delay cells on hops"]
    table = []
    for label in labels:
        counts = by_class[label]
        hop = hop_counts.get(label, ["", "", ""])
        table.append([label, counts["cells"], counts["named hold"], counts["other names"]] + [counts[name] for name in stage_columns] + [counts[name] for name in runs]
                     + [counts[view] for view in views] + hop)
    totals = ["total", len(rows)] + [sum(by_class[label][name] for label in by_class) for name in ["named hold", "other names"] + stage_columns + runs + views] \
        + [sum(entry[column] for entry in hop_counts.values()) for column in range(3)]
    table.append(totals)
    write_tsv(os.path.join(args.out, "delay_cells_by_class.tsv"), header, table)

    # POWER BY GROUP
    clock_cells = clock_groups(netlist, cache)
    sums, missing, unlisted = read_power(os.path.join(args.signoff, "power", "instances.tsv"), netlist, clock_cells)
    order = ["clock: trunk and test feeds", "clock: taps", "clock: level-1 gates", "clock: level-1 stand-ins",
             "clock: leaves", "clock: lane and APB trees", "clock: other", "scan lockup latches", "delay cells",
             "SRAMs", "flops", "other logic", "taps and fill", "not in the layout"]
    power_rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for group in order + sorted(set(sums) - set(order)):
        if group not in sums:
            continue
        count, internal, switching, leakage, group_total = sums[group]
        power_rows.append([group, count, f"{(internal + switching) * 1e3:.3f}", f"{leakage * 1e3:.3f}", f"{group_total * 1e3:.3f}"])
        for column, value in enumerate(sums[group]):
            total[column] += value
    instances_mw = total[4] * 1e3
    power_rows.append(["instances", total[0], f"{(total[1] + total[2]) * 1e3:.3f}", f"{total[3] * 1e3:.3f}", f"{instances_mw:.3f}"])
    added = {}
    for item in args.macro_power:
        master, value = item.split("=", 1)
        added[master] = float(value)
    macro_count = collections.Counter(netlist.master[cell] for cell, kind in netlist.kind.items() if kind == "sram")
    added_mw = 0.0
    for master, value in sorted(added.items()):
        if not macro_count[master]:
            raise Failure(f"no macro {master} in the layout")
        added_mw += value * macro_count[master]
        power_rows.append([f"added per {master} ({value} mW)", macro_count[master], "", "", f"{value * macro_count[master]:.3f}"])
    power_rows.append(["total", "", "", "", f"{instances_mw + added_mw:.3f}"])
    write_tsv(os.path.join(args.out, "power_by_group.tsv"), ("group", "instances", "internal_switching_mw", "leakage_mw", "total_mw"), power_rows)

    # CHECKS
    total_mw = instances_mw + added_mw
    if args.power_total is None:
        try:
            args.power_total = json.load(open(os.path.join(args.signoff, "report.json")))["figures"]["power_mw"]
        except (OSError, KeyError, ValueError) as error:
            raise SystemExit(f"no total power given and none read from the sign-off report: {error}")
    if abs(total_mw - args.power_total) > 0.01:
        failures.append(f"power sums to {total_mw:.3f} mW, sign-off gives {args.power_total:.2f} mW")
    if missing:
        failures.append(f"{missing} instances of the power table are not in the layout")
    if unlisted:
        failures.append(f"{unlisted} instances of the layout have no row in the power table")
    classified = sum(row[1] for row in table[:-1])
    if classified != len(delay_cells):
        failures.append(f"{classified} of {len(delay_cells)} delay cells counted in the class table")

    with open(os.path.join(args.out, "tables.rst"), "w") as out:
        repair_columns = ["class", "delay cells", "named hold", "other names"] + stage_columns + runs
        binding_columns = ["class", "delay cells"] + views + ["scan hops", "hops with delay cells", "delay cells on hops"]
        for columns in (repair_columns, binding_columns):
            picks = [header.index(column) for column in columns]
            out.write(rst_table(columns, [[row[pick] for pick in picks] for row in table]) + "\n\n")
        out.write(rst_table(["group", "instances", "internal + switching (mW)", "leakage (mW)", "total (mW)"], power_rows) + "\n\n")
        for note in run_notes:
            out.write(f"{note}\n")
    for note in run_notes:
        print(note)
    print(f"{len(delay_cells)} delay cells, {len(hops)} scan hops, power {instances_mw:.3f} mW in instances, {total_mw:.3f} mW in all")
    for failure in failures[:20]:
        print(f"ERROR: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
