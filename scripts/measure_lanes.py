#!/usr/bin/env python3
import argparse
import statistics

from measure_common import MeasureError, corner_dumps, finish

NAME = "lane_spread"
CORNERS = ["SS", "FF"]
LANES = range(4)
SPREAD_MAX = 40.0


def lane_ports(lane):
    return ([f"lane{lane}_sym[{bit}]" for bit in range(32)] + [f"lane{lane}_sc[{bit}]" for bit in range(2)]
            + [f"lane{lane}_valid", f"lane{lane}_start"])


def spread(values):
    values = list(values)
    return max(values) - min(values)


def measure_lane(dump, corner, lane, clock_latency):
    ports = lane_ports(lane)
    captures = [entry for entry in dump["capture"] if entry["lane"] == lane]
    slacks = [entry for entry in dump["slack"] if entry["lane"] == lane]
    for port in ports:
        if not any(entry["port"] == port and entry["pin"] for entry in captures):
            raise MeasureError(f"{corner}: {port} reaches no capture flop")
        if not any(entry["port"] == port for entry in slacks):
            raise MeasureError(f"{corner}: {port} has no window slack")
    strays = sorted({entry["port"] for entry in captures} - set(ports))
    if strays:
        raise MeasureError(f"{corner}: lane {lane} has unexpected ports such as {strays[0]}")

    clock = f"lane_clk{lane}"
    flops = sorted({entry["clock_pin"] for entry in captures})
    for pin in flops:
        if (pin, clock) not in clock_latency:
            raise MeasureError(f"{corner}: capture flop {pin} of lane {lane} is not clocked by {clock}")

    # Each spread is taken within one analysis, late or early, and the larger of the two is kept.
    data = max(spread(entry[side] for entry in captures) for side in ("late", "early"))
    clock_spread = max(spread(clock_latency[pin, clock][index] for pin in flops) for index in (0, 1))
    median = statistics.median(entry["late"] for entry in captures)
    outlier = max(captures, key=lambda entry: abs(entry["late"] - median))
    setup = min(slacks, key=lambda entry: entry["setup"])
    hold = min(slacks, key=lambda entry: entry["hold"])
    return {
        "bits": len(ports), "flops": len(flops),
        "early": min(entry["early"] for entry in captures), "late": max(entry["late"] for entry in captures),
        "data": data, "clock": clock_spread, "median": median, "outlier": outlier,
        "setup": setup, "hold": hold,
    }


def main():
    parser = argparse.ArgumentParser(description="Per-lane capture spread and window slack from the timing dumps.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--dump", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="run and commit that the report is made for")
    args = parser.parse_args()

    results = {}
    try:
        dumps = corner_dumps(args.dump, CORNERS, args.netlist, args.spef)
        for corner in CORNERS:
            clock_latency = {(register["pin"], register["clock"]): (register["late"], register["early"])
                             for register in dumps[corner]["registers"] if register["clock"]}
            for lane in LANES:
                results[corner, lane] = measure_lane(dumps[corner], corner, lane, clock_latency)
    except MeasureError as error:
        finish(NAME, [], args.out, str(error))

    lines = [args.label] if args.label else []
    lines += [f"Lane capture from {dumps['SS']['netlist']}", f"and {dumps['SS']['spef']}", ""]
    lines.append(f"{'corner':<8}{'lane':>5}{'bits':>6}{'flops':>7}{'data min':>10}{'data max':>10}{'data':>7}"
                 f"{'clock':>7}{'sum':>7}{'margin':>8}{'setup':>8}{'hold':>8}")
    misses = []
    for corner in CORNERS:
        for lane in LANES:
            result = results[corner, lane]
            total = result["data"] + result["clock"]
            lines.append(f"{corner:<8}{lane:>5}{result['bits']:>6}{result['flops']:>7}{result['early']:>10.1f}"
                         f"{result['late']:>10.1f}{result['data']:>7.1f}{result['clock']:>7.1f}{total:>7.1f}"
                         f"{SPREAD_MAX - total:>8.1f}"
                         f"{result['setup']['setup']:>8.1f}{result['hold']['hold']:>8.1f}")
            if total > SPREAD_MAX:
                outlier = result["outlier"]
                misses.append(f"{corner} lane {lane} spread {result['data']:.1f} + {result['clock']:.1f} ps over "
                              f"{SPREAD_MAX:.0f} ({outlier['port']} {outlier['late']:.1f} against a median of "
                              f"{result['median']:.1f})")
            for check in ("setup", "hold"):
                worst = result[check]
                if worst[check] < 0:
                    misses.append(f"{corner} lane {lane} {check} slack {worst[check]:.1f} ps at {worst['port']}")
    lines.append("")
    lines.append("Delays in ps from each lane input pin to its capture flop, and the lane clock's latency from its pin "
                 "to the capture flops, nominal (no on-chip variation derate), over the parasitics of the SPEF. A spread "
                 "is the latest less the earliest arrival over the lane, within the late or the early analysis, "
                 "whichever is larger. Data min and max span both analyses. "
                 f"The limit is {SPREAD_MAX:.0f} ps on data plus clock spread, and the margin is what is left of it. "
                 "Setup and hold are the worst window slack of the lane's inputs under the functional constraints, "
                 "derates included.")
    finish(NAME, lines, args.out, "; ".join(misses) if misses else None)


if __name__ == "__main__":
    main()
