#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat slack, stall paths and tile pin budget
# ============================================================================

import argparse
import json
import os
import sys

from check_report import Unreadable, run
from tile_view_budget import Unreadable as UnreadableSdc, read_budget

CORNERS = ("SS", "FF")
TILE_COUNT = 16
PIN_GROUPS = ("a_data", "b_data", "ctl")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_summary(folder):
    path = os.path.join(folder, "slack.txt")
    lines = [line.split() for line in open(path) if line.strip()]
    summary = {"slack": {}, "gates": {}}
    for words in lines:
        if words[0] == "mode":
            summary["mode"] = words[1]
            summary["tiles"] = int(words[3])
            summary["unannotated"] = int(words[5])
        elif words[0] == "slack":
            values = dict(zip(words[2::2], (float(value) for value in words[3::2])))
            summary["slack"][words[1]] = values
        elif words[0] == "stall_register":
            summary["stall_register"] = (int(words[1]), " ".join(words[2:]))
        elif words[0] == "stall_gates":
            summary["gates"][words[1]] = int(words[2])
        else:
            raise Unreadable(f"{path}: unknown line {' '.join(words)}")
    for key in ("mode", "stall_register"):
        if key not in summary:
            raise Unreadable(f"{path} has no {key} line")
    missing = [corner for corner in CORNERS if corner not in summary["slack"]]
    if missing:
        raise Unreadable(f"{path} has no slack of {', '.join(missing)}")
    return summary


def read_stall_path(folder, tile, side, corner):
    """Slack in ps and endpoint of the worst path, or None where none was found."""
    path = os.path.join(folder, f"stall_{tile}_{side}_{corner}.json")
    if not os.path.exists(path):
        return None
    checks = json.load(open(path)).get("checks", [])
    if not checks:
        return None
    worst = min(checks, key=lambda entry: entry["slack"])
    return worst["slack"] * 1e12, worst["endpoint"]


def read_tile_pins(folder, mode, corner):
    """{tile: {group: ps}}: earliest data at the tile's pins past the mean
    early clock arrival at its registers."""
    path = os.path.join(folder, f"tile_pins_{corner}.txt")
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0] != ["mode", mode, "corner", corner]:
        raise Unreadable(f"{path} is not headed 'mode {mode} corner {corner}'")
    pins = {}
    for words in lines[1:]:
        if words[0] == "#":
            continue
        if len(words) != 2 + len(PIN_GROUPS):
            raise Unreadable(f"{path}: unknown line {' '.join(words)}")
        values = [float(value) for value in words[2:]]
        if any(value != value or abs(value) == float("inf") for value in values):
            raise Unreadable(f"{path}: {words[0]} has a pin group without timed loads")
        pins[words[0]] = dict(zip(PIN_GROUPS, values))
    if len(pins) != TILE_COUNT:
        raise Unreadable(f"{path} lists {len(pins)} tiles, {TILE_COUNT} were expected")
    return pins


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check_tile_pins(report, folder, mode, budget):
    """The earliest data at every tile's operand and control pins must come at
    least the tile's minimum input delay past its reference."""
    for corner in CORNERS:
        pins = read_tile_pins(folder, mode, corner)
        short = []
        for group in PIN_GROUPS:
            tile, least = min(((tile, values[group]) for tile, values in pins.items()), key=lambda entry: entry[1])
            passed = least >= budget
            report.item(passed, f"{mode} {corner}: {group} at the tiles at least {least:.1f} ps past the tile's "
                                f"mean early clock arrival ({tile}), budget {budget:.0f} ps")
            short += [f"{tile} {group} {values[group]:.1f}" for tile, values in sorted(pins.items())
                      if values[group] < budget]
        if short:
            report.miss(f"own_flat_tile_pins_{mode}_{corner}",
                        f"{len(short)} tile pin groups inside the {budget:.0f} ps budget (tile_pins_{corner}.txt): "
                        f"{', '.join(short)} ps")


def check_mode(report, folder, tile_constraints):
    summary = read_summary(folder)
    mode = summary["mode"]
    try:
        budget = read_budget(os.path.join(tile_constraints, f"dpa_tile.{mode}.sdc"))
    except UnreadableSdc as error:
        raise Unreadable(str(error))
    check_tile_pins(report, folder, mode, budget)
    report.item(summary["tiles"] == TILE_COUNT, f"{mode}: {summary['tiles']} tiles linked from the tile's netlist")
    passed = summary["unannotated"] == 0
    report.item(passed, f"{mode}: {summary['unannotated']} timed drivers with loads have no parasitics"
                        f"{'' if passed else ' (annotation_loaded_CORNER.rpt)'}")
    if not passed:
        report.miss(f"own_flat_parasitics_{mode}", f"{summary['unannotated']} loaded nets have no parasitics")

    for corner in CORNERS:
        values = summary["slack"][corner]
        for side in ("setup", "hold"):
            wns = values[f"{side}_wns"]
            tns = values[f"{side}_tns"]
            passed = wns >= 0.0
            report.item(passed, f"{mode} {corner}: {side} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            if not passed:
                report.miss(f"own_flat_{side}_{mode}_{corner}",
                            f"flat {side} WNS {wns:.1f} ps, TNS {tns:.1f} ps ({side}_{corner}.rpt)")

    count, register = summary["stall_register"]
    report.item(count == 1, f"{mode}: stall register {register or 'not found'}"
                            f"{'' if count == 1 else f' ({count} cells match *stall_q*)'}")
    if count != 1:
        raise Unreadable(f"{count} cells match the stall register's name, one was expected")

    worst = {}
    missed = []
    for tile in sorted(summary["gates"]):
        gates = summary["gates"][tile]
        figures = []
        passed = gates > 0
        for side, name in (("max", "setup"), ("min", "hold")):
            for corner in CORNERS:
                found = read_stall_path(folder, tile, side, corner)
                if found is None:
                    passed = False
                    figures.append(f"{name} {corner} no path")
                    continue
                slack, endpoint = found
                passed = passed and slack >= 0.0
                figures.append(f"{name} {corner} {slack:+.1f}")
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, corner, endpoint)
        report.item(passed, f"{mode}: stall_q to {tile}, {gates} root gate enables: {', '.join(figures)} ps")
        if not passed:
            missed.append(tile)
    missing = TILE_COUNT - len(summary["gates"])
    if missing:
        report.item(False, f"{mode}: {missing} tiles have no stall paths listed")
        missed += ["tiles not found"] * missing
    summaries = [f"worst {name} {slack:+.1f} ps at {corner} to {endpoint}"
                 for name, (slack, corner, endpoint) in sorted(worst.items())]
    for text in summaries:
        report.note(f"{mode}: stall paths, {text}")
    if missed:
        report.miss(f"own_stall_paths_{mode}",
                    f"stall_q misses the root gates of {len(missed)} of {TILE_COUNT} tiles; {'; '.join(summaries)}")


def check(report, arguments):
    for path in arguments.data:
        report.note(f"data: {open(path).read().strip()}")
    for folder in arguments.reports:
        check_mode(report, folder, arguments.tile_constraints)


def main():
    parser = argparse.ArgumentParser(description="Flat slack in every mode and corner, the stall paths and the tile pins.")
    parser.add_argument("--reports", action="append", required=True, help="report folder of one mode")
    parser.add_argument("--tile-constraints", default="constraints",
                        help="folder of the tile SDC of each mode, which holds the pins' budget")
    parser.add_argument("--data", action="append", default=[], help="what a level's netlist and parasitics rest on")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_flat_timing", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
