#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_number(path, pattern):
    if not path.exists():
        raise SystemExit(f"FAIL check_route: {path} is missing")
    text = path.read_text()
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"FAIL check_route: no figure in {path} ({pattern})")
    return float(match.group(1))


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, wanted):
    return any(key == wanted or (key.endswith("*") and wanted.startswith(key[:-1])) for key in keys)


parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--design", default="sopt_tracker")
args = parser.parse_args()
reports = Path(args.reports)
keys = pending_keys(args.pending)

# ROUTER DRC
drc_path = reports / "5_route_drc.rpt"
if not drc_path.exists():
    raise SystemExit(f"FAIL check_route: {drc_path} is missing")
drc = sum(1 for line in drc_path.read_text().splitlines() if line.startswith("violation type"))
check(drc == 0 or listed(keys, f"{args.design}:routing"),
      f"{drc} router DRC violations, and signoff/pending has no routing row")

# OPEN NETS
unrouted = int(read_number(reports / "routed_nets.txt", r"^unrouted nets (\d+)"))
check(unrouted == 0, f"{unrouted} signal nets without wires")

# SLACK
# The worst of both corners in each mode, on the routed parasitics.
slack = {}
for mode, prefix in (("func", "routed"), ("shift", "routed_shift")):
    setup = read_number(reports / f"{prefix}_wns.txt", r"worst slack max (-?[\d.]+)")
    hold = read_number(reports / f"{prefix}_hold_wns.txt", r"worst slack min (-?[\d.]+)")
    slack[mode] = (setup, hold)
    slack_listed = listed(keys, f"{args.design}:slack:{mode}") or listed(keys, f"{args.design}:slack")
    check(setup >= 0 or slack_listed, f"{mode} setup WNS {setup:.1f} ps, and signoff/pending has no slack row")
    check(hold >= 0 or slack_listed, f"{mode} hold WNS {hold:.1f} ps, and signoff/pending has no slack row")

print(f"router DRC violations {drc}")
print(f"unrouted nets         {unrouted}")
for mode, (setup, hold) in slack.items():
    print(f"{mode + ' setup WNS (ps)':22}{setup:.1f}")
    print(f"{mode + ' hold WNS (ps)':22}{hold:.1f}")
for message in failures:
    print(f"FAIL check_route: {message}")
if failures:
    sys.exit(1)
print("PASS check_route")
