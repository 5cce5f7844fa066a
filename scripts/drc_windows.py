#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : windows and markers of sign-off's DRC draws
# ============================================================================
"""List, for each sign-off run folder given, the windows that its DRC deck ran
on (the centre of each window's clip, in um) and its markers, and count the
distinct windows over all the draws. With the die size, list the windows of
the grid that no draw covered; with the layout's DEF and the tile's LEF as
well, give for each of them the top-level signal nets routed through it, their
wire length, and the share of the window that tiles cover. Run with a Python
that has klayout."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def window_box(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() >= 3 and box.height() >= 3]
    if not boxes:
        raise SystemExit(f"drc_windows: {path} holds no shapes")
    return min(boxes, key=lambda box: box.area())


def overlap(a, b):
    """Area shared by two boxes (x0, y0, x1, y1)."""
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def read_lef_size(path, macro):
    text = path.read_text()
    found = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b(.*?)^END\s+" + re.escape(macro), text, re.M | re.S)
    size = found and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(1), re.M)
    if not size:
        raise SystemExit(f"drc_windows: {path} gives no SIZE of {macro}")
    return float(size.group(1)), float(size.group(2))


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_layout(def_path, lef_path, macro, cell_w, cell_h):
    """Tile boxes in um, and {(column, row): (nets, wire length in um)} of the
    routed signal nets, each straight segment split over the grid's cells."""
    tile_w, tile_h = read_lef_size(lef_path, macro)
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        raise SystemExit(f"drc_windows: {def_path} lacks UNITS, COMPONENTS or NETS")
    dbu = float(units.group(1))
    tiles = []
    for statement in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+" + re.escape(macro) + r"\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if found:
            x, y = int(found.group(2)) / dbu, int(found.group(3)) / dbu
            w, h = (tile_h, tile_w) if found.group(4) in ("E", "W", "FE", "FW") else (tile_w, tile_h)
            tiles.append((x, y, x + w, y + h))
    if not tiles:
        raise SystemExit(f"drc_windows: {def_path} places no {macro}")
    wires = {}

    def add(net, x0, y0, x1, y1):
        # an axis-parallel segment, split at the grid lines
        if x0 == x1:
            lo, hi = sorted((y0, y1))
            column = int(x0 / cell_w)
            row = int(lo / cell_h)
            while True:
                top = min(hi, (row + 1) * cell_h)
                entry = wires.setdefault((column, row), (set(), [0.0]))
                entry[0].add(net)
                entry[1][0] += top - max(lo, row * cell_h)
                if top >= hi:
                    break
                row += 1
        elif y0 == y1:
            lo, hi = sorted((x0, x1))
            row = int(y0 / cell_h)
            column = int(lo / cell_w)
            while True:
                right = min(hi, (column + 1) * cell_w)
                entry = wires.setdefault((column, row), (set(), [0.0]))
                entry[0].add(net)
                entry[1][0] += right - max(lo, column * cell_w)
                if right >= hi:
                    break
                column += 1
        else:
            raise SystemExit(f"drc_windows: net {net} has a diagonal segment")

    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or "ROUTED" not in statement:
            continue
        net = head.group(1)
        for piece in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            previous = None
            for x, y in POINT.findall(piece.split("RECT")[0]):
                if previous is None:
                    point = (int(x) / dbu, int(y) / dbu)
                else:
                    point = (previous[0] if x == "*" else int(x) / dbu, previous[1] if y == "*" else int(y) / dbu)
                    add(net, previous[0], previous[1], point[0], point[1])
                if previous is None:
                    add(net, point[0], point[1], point[0], point[1])
                previous = point
    return tiles, {cell: (names, length[0]) for cell, (names, length) in wires.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs, NAME=FOLDER")
    parser.add_argument("--output", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um: list the windows of the grid that no draw covered")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the wires of each window never drawn")
    parser.add_argument("--tile-lef", help="the tile's LEF, for the tile cover of each window never drawn")
    parser.add_argument("--tile-macro", default="dpa_tile")
    parser.add_argument("--changed", help="an ECO's list of the windows that hold its new wire: which draws took each")
    args = parser.parse_args()
    if args.changed and not args.die:
        raise SystemExit("drc_windows: --changed needs --die")
    if bool(args.def_file) != bool(args.tile_lef) or (args.def_file and not args.die):
        raise SystemExit("drc_windows: --def and --tile-lef go together, and need --die")

    lines = ["# Generated by scripts/drc_windows.py from the sign-off runs' drc folders",
             "# A window is named by the centre of its clip, rounded to 1 um"]
    seen = set()
    total = None
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        folder = Path(folder)
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"].get("drc")
        if check is None:
            raise SystemExit(f"drc_windows: {folder} has no drc check")
        notes = " ".join(check.get("notes", []))
        found = NOTE.search(notes)
        if not found:
            raise SystemExit(f"drc_windows: {folder}: no window count among the notes")
        ran, total = int(found.group(1)), int(found.group(2))
        windows = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if len(windows) != ran:
            raise SystemExit(f"drc_windows: {folder}: {len(windows)} window files, the note says {ran}")
        centres = []
        for path in windows:
            box = window_box(path)
            centres.append((round(box.center().x), round(box.center().y)))
        new = set(centres) - seen
        seen |= set(centres)
        figures = check.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        lines.append(f"{name}: {check['status']}, {ran} of {total} windows, {judged} judged markers, "
                     f"{stock} markers in rules that stock blocks break; {len(new)} windows not drawn before")
        lines.append("  " + " ".join(f"({x},{y})" for x, y in sorted(centres)))
    lines.append(f"all draws: {len(seen)} distinct windows of {total}")

    # The windows are taken as a grid of cells of at most 10 um over the die,
    # each clip in the cell that holds its centre; two clips in one cell, or
    # a grid of another count, fail
    if args.die:
        width, height = args.die
        columns, rows = -(-int(width * 1000) // 10000), -(-int(height * 1000) // 10000)
        if columns * rows != total:
            raise SystemExit(f"drc_windows: a grid of {columns} x {rows} is not the {total} windows")
        cells = {}
        for x, y in seen:
            cell = (min(columns - 1, int(x / (width / columns))), min(rows - 1, int(y / (height / rows))))
            if cell in cells:
                raise SystemExit(f"drc_windows: windows at {cells[cell]} and {(x, y)} fall in one grid cell {cell}")
            cells[cell] = (x, y)
        missing = sorted({(c, r) for c in range(columns) for r in range(rows)} - set(cells))
        if args.changed:
            wanted = []
            for line in open(args.changed):
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    wanted.append((int(fields[0]), int(fields[1])))
            if not wanted:
                raise SystemExit(f"drc_windows: {args.changed} lists no window")
            drawn = [cell for cell in wanted if cell in cells]
            lines.append(f"windows with the ECO's new wire: {len(drawn)} of {len(wanted)} drawn")
            lines.append("  drawn: " + " ".join(f"[{c},{r}]" for c, r in drawn))
            lines.append("  not drawn: " + " ".join(f"[{c},{r}]" for c, r in wanted if (c, r) not in cells))
        lines.append(f"grid of {columns} x {rows} cells of {width / columns:.2f} x {height / rows:.2f} um, "
                     f"column and row from the lower left: {len(missing)} not drawn")
        lines.append("  " + " ".join(f"[{c},{r}]" for c, r in missing))
        if args.def_file:
            cell_w, cell_h = width / columns, height / rows
            tiles, wires = read_layout(Path(args.def_file), Path(args.tile_lef), args.tile_macro, cell_w, cell_h)
            lines.append("windows not drawn: top-level signal nets routed through each, their wire length in it, "
                         "and the share of it that tiles cover (the tile's own draws cover their inside)")
            over = 0
            for c, r in missing:
                box = (c * cell_w, r * cell_h, (c + 1) * cell_w, (r + 1) * cell_h)
                cover = sum(overlap(box, tile) for tile in tiles) / (cell_w * cell_h)
                nets, length = wires.get((c, r), (set(), 0.0))
                over += cover >= 0.5
                lines.append(f"  [{c},{r}] {len(nets)} nets, {length:.1f} um of wire, tile cover {100 * cover:.0f}%")
            lines.append(f"windows not drawn: {over} of {len(missing)} at least half over a tile")
    Path(args.output).write_text("\n".join(lines) + "\n", encoding="utf-8")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
