import os
import re
import sys


class MeasureError(Exception):
    pass


def finish(name, lines, path, failure=None):
    """Print the report and write it to path, ending with PASS or FAIL, and exit."""
    lines = lines + ([f"FAIL {name}: {failure}"] if failure else [f"PASS {name}"])
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(path, "w") as handle:
            handle.write(text)
    except OSError as error:
        sys.stdout.write(f"FAIL {name}: cannot write {path}: {error.strerror}\n")
        sys.exit(1)
    sys.exit(1 if failure else 0)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise MeasureError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            if not size or not kind:
                raise MeasureError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
            }
    if not masters:
        raise MeasureError("no macros in the LEF files")
    return masters, sites


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise MeasureError(f"{path}: no {name} section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(items) != int(match.group(1)):
        raise MeasureError(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
    return items


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise MeasureError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count_x": int(count_x), "count_y": int(count_y),
                     "step_x": int(step_x) / scale, "step_y": int(step_y) / scale})
    if not rows:
        raise MeasureError(f"{path}: no ROW statements")

    components = []
    for item in section(text, "COMPONENTS", path):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            raise MeasureError(f"{path}: component not understood: {item[:80]}")
        components.append({"name": words[1], "master": words[2]})

    return {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": rows,
        "components": components,
    }


def physical_kind(master):
    """fill, tap, macro or cell, from the LEF class."""
    kind = master["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP":
        return "tap"
    return "cell"


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise MeasureError(f"{where}: '{text}' is not a number")


def read_timing(path, corner):
    """Read the timing dump of one corner, in ps."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    dump = {"registers": [], "slack": [], "capture": []}
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        fields = line.split("\t")
        record, values = fields[0], fields[1:]
        if record in ("corner", "netlist", "spef") and len(values) == 1:
            dump[record] = values[0]
        elif record == "annotation" and len(values) == 2:
            dump["nets"], dump["unannotated"] = int(number(values[0], where)), int(number(values[1], where))
        elif record == "register" and len(values) == 3 and values[2] == "none":
            dump["registers"].append({"master": values[0], "pin": values[1], "clock": None})
        elif record == "register" and len(values) == 5:
            dump["registers"].append({"master": values[0], "pin": values[1], "clock": values[2],
                                      "late": number(values[3], where), "early": number(values[4], where)})
        elif record == "slack" and len(values) == 5:
            dump["slack"].append({"lane": int(values[0]), "port": values[1], "pin": values[2],
                                  "setup": number(values[3], where), "hold": number(values[4], where)})
        elif record == "capture" and len(values) == 3 and values[2] == "none":
            dump["capture"].append({"lane": int(values[0]), "port": values[1], "pin": None})
        elif record == "capture" and len(values) == 6:
            dump["capture"].append({"lane": int(values[0]), "port": values[1], "pin": values[2],
                                    "late": number(values[3], where), "early": number(values[4], where),
                                    "clock_pin": values[5]})
        elif record == "end" and not values and index == len(lines):
            dump["end"] = True
        else:
            raise MeasureError(f"{where} not understood: {line[:100]}")
    if not dump.get("end"):
        raise MeasureError(f"{path} is cut short (no end line)")
    if dump.get("corner") != corner:
        raise MeasureError(f"{path} holds corner {dump.get('corner')}, not {corner}")
    if "nets" not in dump:
        raise MeasureError(f"{path} has no annotation line")
    # A SPEF of another layout leaves most nets without parasitics.
    if dump["unannotated"] > 0.01 * dump["nets"]:
        raise MeasureError(f"{path}: {dump['unannotated']} of {dump['nets']} nets have no parasitics")
    return dump


def corner_dumps(pairs, corners, netlist, spef):
    """The dumps named as CORNER=PATH, exactly one for each of corners, all of netlist and of spef,
    which is one path for every corner or a dict of one path for each corner."""
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in corners or not path or corner in found:
            raise MeasureError(f"--dump {pair}: give each of {', '.join(corners)} once, as CORNER=PATH")
        found[corner] = path
    missing = [corner for corner in corners if corner not in found]
    if missing:
        raise MeasureError(f"no dump for {', '.join(missing)}")
    spefs = spef if isinstance(spef, dict) else {corner: spef for corner in corners}
    missing = [corner for corner in corners if corner not in spefs]
    if missing:
        raise MeasureError(f"no SPEF for {', '.join(missing)}")
    for path in [netlist, *spefs.values()]:
        if not os.path.isfile(path):
            raise MeasureError(f"cannot read {path}")
    dumps = {corner: read_timing(found[corner], corner) for corner in corners}
    for corner, dump in dumps.items():
        for key, path in (("netlist", netlist), ("spef", spefs[corner])):
            if os.path.realpath(dump.get(key, "")) != os.path.realpath(path):
                raise MeasureError(f"{found[corner]} was measured on {dump.get(key)}, not on {path}")
            if os.path.getmtime(path) > os.path.getmtime(found[corner]):
                raise MeasureError(f"{found[corner]} is older than {path}")
    return dumps


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)
