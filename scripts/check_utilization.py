#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : placed and final utilization of each level
# ============================================================================

import argparse
import os
import re
import sys

from check_report import Unreadable, run

# The tile starts at its target; the top's margins are sized for theirs with
# the tree's and repair's share still to come, so it is a ceiling there
TILE_TOLERANCE_PCT = 3.0
FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_setting(path, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", open(path).read(), re.M)
    if not match:
        raise Unreadable(f"{path} sets no {name}")
    return float(match.group(1))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("the LEF files give no cell sizes")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not units or not section or not rows:
        raise Unreadable(f"{path} has no units, components or rows")
    scale = float(units.group(1))

    spans = []
    for site, x, y, count_x, count_y, step_x, _ in rows:
        if site not in sizes:
            raise Unreadable(f"site {site} of {path} has no size")
        _, height = sizes[site]
        if int(count_y) != 1:
            raise Unreadable(f"{path} has a row of {count_y} rows")
        spans.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, height))

    cells = []
    for master, x, y in re.findall(r"^\s*-\s+\S+\s+(\S+)(?:(?!;).)*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   section.group(1), re.M | re.S):
        if master not in sizes:
            raise Unreadable(f"{path} places {master}, which no LEF holds")
        cells.append((master, int(x) / scale, int(y) / scale) + sizes[master])
    unplaced = len(re.findall(r"^\s*-\s", section.group(1), re.M)) - len(cells)
    if unplaced:
        raise Unreadable(f"{path} has {unplaced} unplaced components")
    return spans, cells


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def level_figures(spans, cells, macro):
    """Cell and tap area over row area; with macros, for the margins outside
    the hull of the macros and for the channels inside it apart."""
    blocks = [(x, y, x + width, y + height) for master, x, y, width, height in cells if master == macro]
    hull = (min(b[0] for b in blocks), min(b[1] for b in blocks),
            max(b[2] for b in blocks), max(b[3] for b in blocks)) if blocks else None

    def region(x_low, x_high, y):
        """Row length of a span in the margins and in the channels."""
        if hull is None or y < hull[1] or y >= hull[3]:
            return x_high - x_low, 0.0
        inside = max(0.0, min(x_high, hull[2]) - max(x_low, hull[0]))
        return x_high - x_low - inside, inside

    rows = {"margins": 0.0, "channels": 0.0}
    for x, y, length, height in spans:
        margin, channel = region(x, x + length, y)
        rows["margins"] += margin * height
        rows["channels"] += channel * height

    used = {"margins": 0.0, "channels": 0.0}
    fill_count = 0
    for master, x, y, width, height in cells:
        if master == macro:
            continue
        if FILL.match(master):
            fill_count += 1
            continue
        centre_x = x + width / 2
        place = "channels" if hull and hull[0] <= centre_x <= hull[2] and hull[1] <= y < hull[3] else "margins"
        used[place] += width * height
    return rows, used, fill_count, len(blocks)


def check_level(report, name, stage, path, sizes, target, macro, judged):
    spans, cells = read_def(path, sizes)
    rows, used, fill_count, block_count = level_figures(spans, cells, macro)
    aside = f"{fill_count} fill and decap cells left out, taps counted"
    if block_count:
        margin = 100.0 * used["margins"] / rows["margins"]
        channel = 100.0 * used["channels"] / rows["channels"] if rows["channels"] else 0.0
        figure = margin
        text = (f"{name} {stage}: margins {margin:.1f}% of {rows['margins']:.1f} um2, channels {channel:.1f}% "
                f"of {rows['channels']:.1f} um2 beside {block_count} {macro}; {aside}")
        passed = margin <= target
        bar = f"margin target {target:.0f}% at most"
    else:
        figure = 100.0 * used["margins"] / rows["margins"]
        text = f"{name} {stage}: {figure:.1f}% of {rows['margins']:.1f} um2 of rows; {aside}"
        passed = abs(figure - target) <= TILE_TOLERANCE_PCT
        bar = f"target {target:.0f}% +- {TILE_TOLERANCE_PCT:.0f}"
    if not judged:
        report.item(True, f"{text} (reported, not judged)")
        return
    report.item(passed, f"{text}, {bar}")
    if not passed:
        report.miss(f"own_utilization_{name}", f"placed at {figure:.1f}% against the {bar}")


def check(report, arguments):
    sizes = read_sizes(arguments.lef)
    for name, settings, setting, placed, final in arguments.level:
        target = read_setting(settings, setting)
        check_level(report, name, "placed", placed, sizes, target, arguments.macro, True)
        if not os.path.exists(final):
            report.item(False, f"{name} final: {final} is not built yet")
            report.miss(f"own_utilization_{name}", "the final layout is not built yet, so its figure is missing")
            continue
        check_level(report, name, "final", final, sizes, target, arguments.macro, False)


def main():
    parser = argparse.ArgumentParser(description="Placed and final utilization of each level against its target.")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "SETTINGS", "SETTING", "PLACED_DEF", "FINAL_DEF"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="dpa_tile")
    parser.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()
    return run(lambda report: check(report, arguments), "own_utilization", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
