#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

CHAIN_CELL = "BUFx2_ASAP7_75t_R"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"instance {name}: {len(matches)} matches in the netlist")
    return matches[0]


def chain(label, count, start, end):
    """Wire declarations and buffer instances from net start to net end."""
    nets = [start] + [f"{label}_{index}" for index in range(1, count)] + [end]
    wires = [f"  wire {net};" for net in nets[1:]]
    cells = [f"  {CHAIN_CELL} {label}_buffer_{index} (.A({nets[index]}), .Y({nets[index + 1]}));"
             for index in range(count)]
    return wires, cells


def delay_pin(text, target, count, label):
    name, _, pin = target.rpartition("/")
    instance = find_instance(text, name)
    body = instance.group(1)
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if not connection or not connection.group(1).strip():
        sys.exit(f"{target} is not connected")
    old_net = connection.group(1).strip()
    new_net = f"{label}_end"
    body = body[:connection.start(1)] + new_net + body[connection.end(1):]
    text = text[:instance.start(1)] + body + text[instance.end(1):]
    print(f"{target}: {count} x {CHAIN_CELL} between {old_net} and the pin")
    return text, chain(label, count, old_net, new_net)


def delay_port(text, port, count, label):
    new_net = f"{label}_end"
    pattern = re.compile(r"(\.\w+\s*\(\s*)" + re.escape(port) + r"(\s*\))")
    text, loads = pattern.subn(lambda match: match.group(1) + new_net + match.group(2), text)
    if not loads:
        sys.exit(f"port {port} drives no pin in the netlist")
    print(f"{port}: {count} x {CHAIN_CELL} between the port and its {loads} loads")
    return text, chain(label, count, port, new_net)


def plant_chains(args):
    text = open(args.netlist).read()
    header = re.search(r"^module \S+\s*\(.*?\);\n", text, re.M | re.S)
    if not header or text.count("\nendmodule") != 1:
        sys.exit(f"{args.netlist} is not one flat module")
    wires, cells = [], []
    for index, (target, count) in enumerate(args.pin or []):
        text, (more_wires, more_cells) = delay_pin(text, target, int(count), f"fault_pin{index}")
        wires += more_wires
        cells += more_cells
    for index, (port, count) in enumerate(args.port or []):
        text, (more_wires, more_cells) = delay_port(text, port, int(count), f"fault_port{index}")
        wires += more_wires
        cells += more_cells
    header = re.search(r"^module \S+\s*\(.*?\);\n", text, re.M | re.S)
    text = text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():]
    text = text.replace("\nendmodule", "\n" + "\n".join(cells) + "\nendmodule")
    open(args.out, "w").write(text)


def components(text, path):
    match = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"{path} has no COMPONENTS section")
    return match


def rename_slvt(args):
    text = open(args.def_file).read()
    section = components(text, args.def_file)
    renamed, count = re.subn(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(?:L|R)(?=\s)", r"\1SL",
                             section.group(2), flags=re.M)
    text = text[:section.start(2)] + renamed + text[section.end(2):]
    open(args.out, "w").write(text)
    print(f"{count} LVT and RVT logic cells renamed to their SLVT twins")


def crowd_cells(args):
    text = open(args.def_file).read()
    section = components(text, args.def_file)
    copies = []
    for item in section.group(2).split(";"):
        words = item.split()
        if len(words) >= 3 and words[0] == "-" and re.search(r"_ASAP7_75t_(L|R|SL)$", words[2]) \
                and not re.match(r"TAPCELL|FILLER|DECAP", words[2]):
            copies.append(f"    - {words[1]}_copy {' '.join(words[2:])} ;")
    total = int(section.group(1)) + len(copies)
    body = section.group(2).rstrip("\n") + "\n" + "\n".join(copies) + "\n"
    text = text[:section.start(1)] + str(total) + text[section.end(1):section.start(2)] + body + text[section.end(2):]
    open(args.out, "w").write(text)
    print(f"{len(copies)} logic cells placed twice")


def expect_failure(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else ""
    failed = result.returncode != 0 and last.startswith(f"FAIL {args.name}:") and args.reason in last
    print(f"{'failed as it should' if failed else 'DID NOT FAIL AS IT SHOULD'}: {args.name} (exit {result.returncode})")
    print(f"  {last}")
    if not failed:
        sys.stdout.write(result.stderr[-2000:])
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the measurement scripts.")
    commands = parser.add_subparsers(dest="command_name", required=True)

    chains = commands.add_parser("chain", help="copy a flat netlist with buffer chains planted in it")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--out", required=True)
    chains.add_argument("--pin", nargs=2, action="append", metavar=("INSTANCE/PIN", "BUFFERS"))
    chains.add_argument("--port", nargs=2, action="append", metavar=("PORT", "BUFFERS"))
    chains.set_defaults(run=plant_chains)

    slvt = commands.add_parser("slvt", help="copy a DEF with every LVT and RVT logic cell renamed to SLVT")
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.add_argument("--out", required=True)
    slvt.set_defaults(run=rename_slvt)

    crowd = commands.add_parser("crowd", help="copy a DEF with every logic cell placed twice")
    crowd.add_argument("--def", dest="def_file", required=True)
    crowd.add_argument("--out", required=True)
    crowd.set_defaults(run=crowd_cells)

    expect = commands.add_parser("expect", help="run a check and pass only if it fails with the reason given")
    expect.add_argument("--name", required=True)
    expect.add_argument("--reason", required=True)
    expect.add_argument("command", nargs=argparse.REMAINDER)
    expect.set_defaults(run=expect_failure)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
