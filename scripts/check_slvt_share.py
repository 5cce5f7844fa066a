#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py : SLVT share of each partition's standard cells
# ============================================================================

import argparse
import re
import sys

from check_report import Unreadable, run
from netlist import read_netlists

SLVT_LIMIT_PCT = 28.0

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_flavours(path, top, macros):
    modules = read_netlists([path])
    if top not in modules:
        raise Unreadable(f"{path} holds no module {top}")
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    left_out = {}
    for master, _, _ in modules[top].instances:
        if PHYSICAL.match(master) or master in macros:
            left_out[master] = left_out.get(master, 0) + 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            kind = "a module of the same file" if master in modules else "no kit cell and no named macro"
            raise Unreadable(f"{top} instantiates {master}, {kind}")
        counts[FLAVOURS[match.group(1)]] += 1
    if not sum(counts.values()):
        raise Unreadable(f"module {top} in {path} holds no standard cells")
    return counts, left_out


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(report, arguments):
    for name, stage, path in arguments.partition:
        counts, left_out = count_flavours(path, name, set(arguments.macro))
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        aside = ", ".join(f"{count} {master}" for master, count in sorted(left_out.items()))
        aside = aside or "nothing, the netlist holds no fill, decap or tap cells"
        report.note(f"{name}: {stage} netlist {path}; left out: {aside}")
        passed = share <= SLVT_LIMIT_PCT
        report.item(passed, f"{name}: {counts['SLVT']} of {total} standard cells SLVT, {share:.1f}% "
                            f"(LVT {counts['LVT']}, RVT {counts['RVT']}), limit {SLVT_LIMIT_PCT:.0f}%, {stage} netlist")
        if not passed:
            report.miss(f"own_slvt_share_{name}",
                        f"{share:.1f}% of cells are SLVT, over the {SLVT_LIMIT_PCT:.0f}% limit ({stage} netlist)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each partition.")
    parser.add_argument("--partition", nargs=3, action="append", required=True, metavar=("MODULE", "STAGE", "NETLIST"))
    parser.add_argument("--macro", action="append", default=[], help="hardened block left out of the count")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_slvt_share", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
