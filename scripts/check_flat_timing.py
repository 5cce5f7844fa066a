#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat slack of every mode and the stall paths
# ============================================================================

import argparse
import json
import os
import sys

from check_report import Unreadable, run

CORNERS = ("SS", "FF")
TILE_COUNT = 16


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


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check_mode(report, folder):
    summary = read_summary(folder)
    mode = summary["mode"]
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
        check_mode(report, folder)


def main():
    parser = argparse.ArgumentParser(description="Flat slack in every mode and corner, and the stall paths.")
    parser.add_argument("--reports", action="append", required=True, help="report folder of one mode")
    parser.add_argument("--data", action="append", default=[], help="what a level's netlist and parasitics rest on")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_flat_timing", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
