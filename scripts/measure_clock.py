#!/usr/bin/env python3
import argparse

from measure_common import MeasureError, corner_dumps, finish, percentile

NAME = "core_clk"
CORNERS = ["SS", "TT", "FF"]
SKEW_MAX = 60.0
INSERTION_MAX = 380.0
SRAMS = {"fakeram_256x128": 16, "fakeram7_64x256": 2}


def core_sinks(dump, corner):
    unclocked = [register["pin"] for register in dump["registers"] if register["clock"] is None]
    if unclocked:
        raise MeasureError(f"{corner}: {len(unclocked)} register clock pins see no clock, such as {unclocked[0]}")
    sinks = [register for register in dump["registers"] if register["clock"] == "core_clk"]
    for master, count in SRAMS.items():
        found = sum(1 for sink in sinks if sink["master"] == master)
        if found != count:
            raise MeasureError(f"{corner}: core_clk reaches {found} {master} clock pins, not {count}")
    if not any(not sink["master"].startswith("fakeram") for sink in sinks):
        raise MeasureError(f"{corner}: core_clk reaches no flop")
    return sinks


def main():
    parser = argparse.ArgumentParser(description="core_clk skew and insertion from the timing dumps.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="PATH or CORNER=PATH",
                        help="one SPEF for every corner, or one for each corner")
    parser.add_argument("--dump", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if len(args.spef) == 1 and "=" not in args.spef[0]:
            spef = args.spef[0]
        else:
            spef = dict(pair.partition("=")[::2] for pair in args.spef)
            if len(spef) != len(args.spef) or not all(spef.values()):
                raise MeasureError("--spef: give one PATH, or each corner once as CORNER=PATH")
        dumps = corner_dumps(args.dump, CORNERS, args.netlist, spef)
        sinks = {corner: core_sinks(dumps[corner], corner) for corner in CORNERS}
    except MeasureError as error:
        finish(NAME, [], args.out, str(error))

    lines = [f"core_clk tree from {dumps['SS']['netlist']}"]
    lines += [f"and {dumps[corner]['spef']} at {corner}" for corner in CORNERS] if isinstance(spef, dict) \
        else [f"and {dumps['SS']['spef']}"]
    lines.append("")
    lines.append(f"{'corner':<8}{'flops':>7}{'SRAMs':>7}{'min':>9}{'max':>9}{'skew':>8}"
                 f"{'p1-p99':>8}{'SRAM min':>10}{'SRAM max':>10}")
    misses = []
    for corner in CORNERS:
        latency = {sink["pin"]: sink["late"] for sink in sinks[corner]}
        sram = [sink["late"] for sink in sinks[corner] if sink["master"] in SRAMS]
        earliest = min(latency, key=latency.get)
        latest = max(latency, key=latency.get)
        skew = latency[latest] - latency[earliest]
        spread = percentile(latency.values(), 0.99) - percentile(latency.values(), 0.01)
        lines.append(f"{corner:<8}{len(latency) - len(sram):>7}{len(sram):>7}{latency[earliest]:>9.1f}"
                     f"{latency[latest]:>9.1f}{skew:>8.1f}{spread:>8.1f}{min(sram):>10.1f}{max(sram):>10.1f}")
        if skew > SKEW_MAX:
            misses.append(f"{corner} skew {skew:.1f} ps over {SKEW_MAX:.0f} (latest {latest} {latency[latest]:.1f}, "
                          f"earliest {earliest} {latency[earliest]:.1f})")
        if latency[latest] > INSERTION_MAX:
            misses.append(f"{corner} insertion {latency[latest]:.1f} ps over {INSERTION_MAX:.0f} at {latest}")
    lines.append("")
    lines.append("Latency in ps of the rising edge from the core_clk port to every core_clk flop and SRAM clock pin, "
                 "propagated over the parasitics of the SPEF, nominal (no on-chip variation derate), late paths. "
                 f"Skew is the latest less the earliest sink (limit {SKEW_MAX:.0f} ps) and insertion is the latest "
                 f"(limit {INSERTION_MAX:.0f} ps). The spread from the 1st to the 99th percentile is information. "
                 "The SRAM views are typical only, so their clock pin loads are estimates at SS and FF.")
    finish(NAME, lines, args.out, "; ".join(misses) if misses else None)


if __name__ == "__main__":
    main()
