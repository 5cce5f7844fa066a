#!/usr/bin/env python3
# ============================================================================
# check_power_ratio.py : idle against full-load standard-cell power
# ============================================================================

import argparse
import json
import os
import re
import sys

from check_report import Unreadable, run

RATIO_LIMIT_PCT = 15.0
ANNOTATION_LEAST_PCT = 95.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")


def read_window(folder, window):
    power = json.load(open(os.path.join(folder, f"{window}.power.json")))
    missing = [group for group in CELL_GROUPS + OTHER_GROUPS if group not in power]
    if missing:
        raise Unreadable(f"{window}.power.json has no {', '.join(missing)} group")
    cells = sum(power[group]["total"] for group in CELL_GROUPS)
    others = sum(power[group]["total"] for group in OTHER_GROUPS)

    text = open(os.path.join(folder, f"{window}.activity.rpt")).read()
    counts = dict((source, int(count)) for source, count in re.findall(r"^(\S+)\s+(\d+)$", text, re.M))
    if "unannotated" not in counts:
        raise Unreadable(f"{window}.activity.rpt has no count of unannotated pins")
    total_pins = sum(counts.values())
    annotated = 100.0 * counts.get("vcd", 0) / total_pins if total_pins else 0.0

    words = open(os.path.join(folder, f"{window}.window.txt")).read().split()
    if len(words) != 3 or words[0] != window:
        raise Unreadable(f"{window}.window.txt is unreadable")
    return {"cells": cells, "others": others, "groups": {group: power[group]["total"] for group in CELL_GROUPS},
            "annotated": annotated, "pins": total_pins, "span": (float(words[1]), float(words[2]))}


def check(report, arguments):
    for path in arguments.data:
        report.note(f"data: {open(path).read().strip()}")
    report.note(f"activity: {arguments.activity}; Liberty at the typical corner (TT)")

    log = open(arguments.workload_log, errors="replace").read()
    passed = re.search(r"^BENCH PASS$", log, re.M) is not None
    report.item(passed, f"the workload run on the netlists {'passed' if passed else 'did not pass'} "
                        f"({arguments.workload_log})")
    if not passed:
        report.miss("own_power_ratio", "the workload run on the netlists did not pass, so its activity is not the workload's")

    windows = {}
    for window in ("load", "idle"):
        figures = read_window(arguments.reports, window)
        windows[window] = figures
        start, end = figures["span"]
        groups = ", ".join(f"{group.lower()} {value * 1e3:.2f}" for group, value in figures["groups"].items())
        aside = f", {figures['others'] * 1e3:.2f} mW of macros and pads left out" if figures["others"] > 0 else ""
        report.note(f"{window}: {start:.3f} to {end:.3f} ns, {figures['cells'] * 1e3:.2f} mW ({groups} mW){aside}")
        passed = figures["annotated"] >= ANNOTATION_LEAST_PCT
        report.item(passed, f"{window}: {figures['annotated']:.1f}% of {figures['pins']} pins take their activity "
                            f"from the dump, at least {ANNOTATION_LEAST_PCT:.0f}%")
        if not passed:
            report.miss("own_power_ratio", f"only {figures['annotated']:.1f}% of pins have activity of the {window} window")

    if windows["load"]["cells"] <= 0.0:
        raise Unreadable("the full-load window has no power")
    ratio = 100.0 * windows["idle"]["cells"] / windows["load"]["cells"]
    passed = ratio <= RATIO_LIMIT_PCT
    report.item(passed, f"idle {windows['idle']['cells'] * 1e3:.2f} mW against full-load FP8 "
                        f"{windows['load']['cells'] * 1e3:.2f} mW: {ratio:.1f}%, limit {RATIO_LIMIT_PCT:.0f}%")
    if not passed:
        report.miss("own_power_ratio", f"idle power is {ratio:.1f}% of full-load FP8 power, over the "
                                       f"{RATIO_LIMIT_PCT:.0f}% limit")


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load FP8 standard-cell power.")
    parser.add_argument("--reports", required=True, help="folder of the power reports of both windows")
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--activity", required=True, help="what the activity rests on")
    parser.add_argument("--data", action="append", default=[], help="what a level's netlist and parasitics rest on")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_power_ratio", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
