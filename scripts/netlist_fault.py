#!/usr/bin/env python3
import argparse
import re
import sys


def verilog_name(name):
    # Layout reports escape brackets; the netlist escapes the whole name instead
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def find_instance(text, name):
    pattern = re.compile(r"\s[A-Za-z0-9_]+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"instance {name}: {len(matches)} matches in the netlist")
    return matches[0]


def pin_connection(body, pin):
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", body)
    if not match:
        sys.exit(f"pin {pin} is not connected")
    return match


def replace_pin(text, name, pin, net):
    instance = find_instance(text, name)
    body = instance.group(1)
    connection = pin_connection(body, pin)
    new_body = body[:connection.start(1)] + net + body[connection.end(1):]
    start = instance.start(1)
    return text[:start] + new_body + text[instance.end(1):], connection.group(1).strip()


def chain_instance(chains_file, chain, position):
    with open(chains_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == str(chain) and fields[1] == str(position):
                return fields[2]
    sys.exit(f"chain {chain} has no position {position}")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat gate netlist with one fault in it.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--loop-register", metavar="INSTANCE",
                       help="feed the register's QN back to its D, so that no reset reaches it")
    fault.add_argument("--cut-chain", nargs=3, metavar=("CHAINS_FILE", "CHAIN", "POSITION"),
                       help="tie the SI pin of that scan flop to 0")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.loop_register:
        output_net = pin_connection(find_instance(text, args.loop_register).group(1), "QN").group(1).strip()
        text, old = replace_pin(text, args.loop_register, "D", output_net)
        print(f"{args.loop_register}: D was {old}, now {output_net}")
    else:
        chains_file, chain, position = args.cut_chain
        name = chain_instance(chains_file, chain, position)
        text, old = replace_pin(text, name, "SI", "1'b0")
        print(f"chain {chain} position {position} ({name}): SI was {old}, now 1'b0")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
