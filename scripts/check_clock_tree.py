#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py : clk insertion delay and skew across both levels
# ============================================================================

import argparse
import re
import sys

from check_report import Unreadable, run

INSERTION_LIMIT_PS = 650.0
SKEW_LIMIT_PS = 120.0
CORNERS = ("SS", "FF")
TILE_PIN = re.compile(r"^(u_tile_r\d+_c\d+)/")


def read_arrivals(path):
    """Late arrival in ps of the rising clk edge at each flop, by corner."""
    arrivals = {corner: {} for corner in CORNERS}
    unclocked = {corner: [] for corner in CORNERS}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or words[0] not in arrivals:
            raise Unreadable(f"{path} line {number} reads '{line.strip()}'")
        corner, pin, _, late = words
        if late == "none":
            unclocked[corner].append(pin)
        else:
            arrivals[corner][pin] = float(late)
    for corner in CORNERS:
        if not arrivals[corner] and not unclocked[corner]:
            raise Unreadable(f"{path} holds no flop of corner {corner}")
    return arrivals, unclocked


def spread(pins):
    latest = max(pins, key=pins.get)
    earliest = min(pins, key=pins.get)
    return latest, earliest, pins[latest] - pins[earliest]


def check(report, arguments):
    for path in arguments.data:
        report.note(f"data: {open(path).read().strip()}")
    report.note("arrival of the rising clk edge at each flop's clock pin from the clk port, late, "
                "propagated clocks, on-chip variation derates taken off")
    arrivals, unclocked = read_arrivals(arguments.arrivals)
    for corner in CORNERS:
        pins = arrivals[corner]
        missing = unclocked[corner]
        report.item(not missing, f"{corner}: {len(pins)} flops reached by clk, {len(missing)} without an arrival"
                                 f"{': ' + ', '.join(missing[:3]) if missing else ''}")
        if missing:
            report.miss(f"own_clock_tree_{corner}", f"{len(missing)} flops have no clk arrival")
        if not pins:
            continue

        tiles = {pin: time for pin, time in pins.items() if TILE_PIN.match(pin)}
        top = {pin: time for pin, time in pins.items() if not TILE_PIN.match(pin)}
        for name, group in (("in the tiles", tiles), ("of the top", top)):
            if group:
                latest, earliest, skew = spread(group)
                report.note(f"{corner}: {len(group)} flops {name}, {group[earliest]:.1f} to {group[latest]:.1f} ps")

        latest, earliest, skew = spread(pins)
        passed = pins[latest] <= INSERTION_LIMIT_PS
        report.item(passed, f"{corner}: insertion delay {pins[latest]:.1f} ps at {latest}, "
                            f"limit {INSERTION_LIMIT_PS:.0f} ps")
        if not passed:
            report.miss(f"own_clock_insertion_{corner}",
                        f"clk insertion delay {pins[latest]:.1f} ps at {corner}, over the {INSERTION_LIMIT_PS:.0f} ps limit")
        passed = skew <= SKEW_LIMIT_PS
        report.item(passed, f"{corner}: skew {skew:.1f} ps, from {pins[earliest]:.1f} ps at {earliest}, "
                            f"limit {SKEW_LIMIT_PS:.0f} ps")
        if not passed:
            report.miss(f"own_clock_skew_{corner}",
                        f"clk skew {skew:.1f} ps across both levels at {corner}, over the {SKEW_LIMIT_PS:.0f} ps limit")


def main():
    parser = argparse.ArgumentParser(description="clk insertion delay and skew over every flop of both levels.")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--data", action="append", default=[], help="what a level's netlist and parasitics rest on")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_clock_tree", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
