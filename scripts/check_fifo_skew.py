#!/usr/bin/env python3
# ============================================================================
# check_fifo_skew.py : entry to issue register clock skew per FIFO
# ============================================================================

import argparse
import sys

from check_report import Unreadable, run

FIFOS = tuple(f"u_fifo_{side}{index}" for side in "ab" for index in range(4))
GROUPS = ("issue", "entry_0", "entry_1", "entry_2", "entry_3", "read_pointer")
MODE, CORNER = "func", "FF"

# Means and skews are written to 0.01 ps, so a skew may differ from the
# difference of its rounded means by up to 0.01 ps
ROUNDING_PS = 0.011


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def number(text, path, number_of_line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path} line {number_of_line} holds '{text}' where a number belongs") from None


def read_report(path):
    """Groups by FIFO and name, and the worst register pair of each FIFO."""
    groups = {}
    pairs = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["mode", MODE, "corner", CORNER]:
        raise Unreadable(f"{path} does not begin with 'mode {MODE} corner {CORNER}'")
    for index, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        fifo = words[0]
        if len(words) == 7 and words[1] == "pair":
            if fifo in pairs:
                raise Unreadable(f"{path} line {index}: a second pair of {fifo}")
            pairs[fifo] = (words[2], number(words[3], path, index), words[4],
                           number(words[5], path, index), number(words[6], path, index))
            continue
        if len(words) != 9:
            raise Unreadable(f"{path} line {index} reads '{line.strip()}'")
        _, group, source, count, unclocked, mean, earliest, latest, skew = words
        if (fifo, group) in groups:
            raise Unreadable(f"{path} line {index}: a second {group} group of {fifo}")
        entry = {"source": source, "count": int(number(count, path, index)),
                 "unclocked": int(number(unclocked, path, index))}
        if entry["count"] > 0:
            entry.update(mean=number(mean, path, index), min=number(earliest, path, index),
                         max=number(latest, path, index), skew=number(skew, path, index))
            if not entry["min"] <= entry["mean"] <= entry["max"]:
                raise Unreadable(f"{path} line {index}: mean {mean} outside {earliest} to {latest}")
        groups[fifo, group] = entry
    return groups, pairs


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------

def check(report, arguments):
    for path in arguments.data:
        report.note(f"data: {open(path).read().strip()}")
    report.note(f"early arrival of the rising clk edge at each register's clock pin at {CORNER}, propagated clocks, "
                "on-chip variation derates taken off")
    report.note("figure: largest |mean arrival of an entry group - mean arrival of the issue register group| of "
                "each FIFO, and the read pointer group's lead on the issue register group, limit "
                f"{arguments.limit:.1f} ps")
    groups, pairs = read_report(arguments.report)

    missing = [fifo for fifo in FIFOS if not any(key[0] == fifo for key in groups)]
    if missing:
        raise Unreadable(f"{arguments.report} lacks {', '.join(missing)}")
    strays = sorted({key[0] for key in groups if key[0] not in FIFOS} | {key[1] for key in groups if key[1] not in GROUPS})
    if strays:
        raise Unreadable(f"{arguments.report} names {', '.join(strays)}, which the design does not have")
    for fifo in FIFOS:
        for group in GROUPS:
            entry = groups.get((fifo, group))
            if entry is None:
                raise Unreadable(f"{arguments.report} lacks the {group} group of {fifo}")
            if entry["count"] == 0:
                raise Unreadable(f"the {group} group of {fifo} is empty (source {entry['source']})")
        if fifo not in pairs:
            raise Unreadable(f"{arguments.report} lacks the worst pair of {fifo}")

    columns = GROUPS[1:]
    report.note(f"{'fifo':<10} {'issue':>8} " + " ".join(f"{group:>12}" for group in columns)
                + f" {'figure':>8}  group")
    for fifo in FIFOS:
        issue = groups[fifo, "issue"]
        skews = {}
        for group in columns:
            entry = groups[fifo, group]
            skews[group] = entry["mean"] - issue["mean"]
            if abs(skews[group] - entry["skew"]) > ROUNDING_PS:
                raise Unreadable(f"{fifo} {group}: skew {entry['skew']:.2f} ps written, means give {skews[group]:.2f} ps")
        # A read pointer clocked after the issue register costs no hold
        # delay, so only its lead counts
        judged = {group: -skew if group == "read_pointer" else abs(skew) for group, skew in skews.items()}
        worst = max(columns, key=lambda group: judged[group])
        figure = max(judged[worst], 0.0)
        unclocked = sum(groups[fifo, group]["unclocked"] for group in GROUPS)
        passed = figure <= arguments.limit and unclocked == 0
        report.item(passed, f"{fifo:<10} {issue['mean']:>8.1f} " + " ".join(f"{skews[group]:>12.1f}" for group in columns)
                            + f" {figure:>8.2f}  {worst}"
                            + (f", {unclocked} registers without a clock arrival" if unclocked else ""))
        if not passed:
            report.miss(f"own_fifo_skew_{fifo}",
                        f"{fifo} {worst} {skews[worst]:+.2f} ps against its issue register group at {CORNER}, "
                        f"limit {arguments.limit:.1f} ps" + (f", {unclocked} registers unclocked" if unclocked else ""))

    for fifo in FIFOS:
        register, arrival, issue_register, issue_arrival, skew = pairs[fifo]
        report.note(f"{fifo} worst pair {skew:+.1f} ps: {register} {arrival:.1f} ps, {issue_register} {issue_arrival:.1f} ps")
    for fifo in FIFOS:
        spans = ", ".join(f"{group} {groups[fifo, group]['min']:.1f} to {groups[fifo, group]['max']:.1f}"
                          for group in GROUPS)
        report.note(f"{fifo} spans (ps): {spans}")


def main():
    parser = argparse.ArgumentParser(description="Clock skew of each operand FIFO's entries and read pointer "
                                                 "against its issue register at FF.")
    parser.add_argument("--report", required=True, help="the flat check's fifo_skew report at FF")
    parser.add_argument("--limit", type=float, required=True, help="largest skew allowed, ps")
    parser.add_argument("--data", action="append", default=[], help="what a level's netlist and parasitics rest on")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_fifo_skew", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
