#!/usr/bin/env python3
"""Hold the routed flow's timing and router results to signoff/pending."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def worst(text, kind):
    values = [float(value) for value in re.findall(r"worst slack %s\s+(-?[\d.]+)" % kind, text)]
    if not values:
        return None
    return min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="final timing report of the flow")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failures = []
    passes = 0

    # TIMING
    text = Path(args.report).read_text()
    for kind, key in (("max", "sopt_tracker:slack:setup/func/*"), ("min", "sopt_tracker:slack:hold/func/*")):
        value = worst(text, kind)
        if value is None:
            failures.append("no 'worst slack %s' line in %s" % (kind, args.report))
        elif value < 0 and not listed(keys, key.replace("*", "SS")):
            failures.append("worst slack %s %.2f is negative and %s is not pending" % (kind, value, key))
        else:
            passes += 1
            print("worst slack %s %.2f%s" % (kind, value, " (pending)" if value < 0 else ""))

    # ROUTER
    drc_text = Path(args.drc).read_text()
    markers = len(re.findall(r"^\s*violation type", drc_text, re.MULTILINE | re.IGNORECASE))
    if markers and not listed(keys, "sopt_tracker:routing:rules/*"):
        failures.append("%d router violations and sopt_tracker:routing is not pending" % markers)
    else:
        passes += 1
        print("router violations %d" % markers)

    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
