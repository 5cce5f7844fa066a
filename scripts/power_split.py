#!/usr/bin/env python3
# ============================================================================
# power_split.py : block power split between tiles and top
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import check_report
from used_spares import read_used

TILE = re.compile(r"^(u_tile_r\d+_c\d+)/(.+)$")
AGREEMENT = 0.005

# Groups of cell classes (scripts/cell_classes.py) within a level
GROUPS = [
    ("clock", "clock tree and clock gates", {"clock_tree", "clock_gates"}),
    ("registers", "registers", {"registers"}),
    ("combinational", "combinational cells and their nets", None),
]
DETAILS = [
    ("hold", "hold buffers"),
    ("chains", "operand and result chains"),
    ("repeaters", "operand and result repeaters"),
    ("port_buffers", "port buffers"),
    ("broadcast", "broadcast trees"),
    ("scan", "scan-only cells"),
    ("repair", "other repair cells"),
    ("logic", "logic from synthesis"),
    ("spares", "spare cells"),
]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_classes(path):
    classes = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
        classes[plain(words[0])] = words[2]
    if not classes:
        raise Unreadable(f"{path} lists no cells")
    return classes


def read_cells(path):
    header = None
    cells = []
    for line in open(path):
        if line.startswith("#"):
            match = re.match(r"# window (\S+) (\S+) (\S+) ns", line)
            if match:
                header = f"{match.group(1)} window {match.group(2)} to {match.group(3)} ns"
            continue
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path}: unparsed line {line.strip()!r}")
        cells.append((plain(words[0]), float(words[4])))
    if header is None or not cells:
        raise Unreadable(f"{path} has no header or no cells")
    return header, cells


def read_total(path):
    for line in open(path):
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            return float(words[4])
    raise Unreadable(f"{path} gives no total power")


def group_of(cell_class):
    for key, _, members in GROUPS:
        if members is not None and cell_class in members:
            return key
    return "combinational"


def split(cells, top_classes, tile_classes, used=()):
    """Power in W by (level, group) and by (level, class), and of the top's
    spares that an ECO connected."""
    sums = defaultdict(float)
    missing = []
    tiles = set()
    for name, power in cells:
        match = TILE.match(name)
        if match:
            level = "tiles"
            tiles.add(match.group(1))
            cell_class = tile_classes.get(match.group(2))
        else:
            level = "top"
            cell_class = top_classes.get(name)
        if cell_class is None:
            missing.append(name)
            continue
        sums[(level, None)] += power
        sums[(level, "group", group_of(cell_class))] += power
        sums[(level, "class", cell_class)] += power
        if level == "top" and name in used:
            sums[("top", "used")] += power
    if missing:
        raise Unreadable(f"{len(missing)} cells have no class in the layouts, such as {missing[0]}")
    return sums, len(tiles)


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[k].ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    lines += ["  ".join(str(row[k]).ljust(widths[k]) for k in range(len(row))).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of each window split between the tiles and the top, by cell class.")
    parser.add_argument("--window", nargs=3, action="append", required=True, metavar=("NAME", "CELLS", "TOTAL_REPORT"))
    parser.add_argument("--top-classes", required=True)
    parser.add_argument("--tile-classes", required=True)
    parser.add_argument("--used", help="the ECO's list of the top's spares that it connected")
    arguments = parser.parse_args()

    try:
        top_classes = read_classes(arguments.top_classes)
        tile_classes = read_classes(arguments.tile_classes)
        used = set(read_used(arguments.used)) if arguments.used else set()
        unclassed = sorted(name for name in used if top_classes.get(name, "spares") == "spares")
        if unclassed:
            raise Unreadable(f"{arguments.top_classes} classes the used spares {', '.join(unclassed[:5])} as unused "
                             f"spares or not at all; write it with the used list")
        windows = []
        for name, cells_path, total_path in arguments.window:
            header, cells = read_cells(cells_path)
            sums, tile_count = split(cells, top_classes, tile_classes, used)
            total = read_total(total_path)
            summed = sums[("tiles", None)] + sums[("top", None)]
            if abs(summed - total) > AGREEMENT * total:
                raise Unreadable(f"{name}: the cells sum to {summed * 1e3:.3f} mW, the report gives {total * 1e3:.3f} mW")
            windows.append((name, header, sums, summed, tile_count))
    except (OSError, ValueError, Unreadable, check_report.Unreadable) as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1

    def values(*key):
        cells = []
        for _, _, sums, summed, _ in windows:
            power = sums[key]
            cells += [f"{power * 1e3:.2f}", f"{100 * power / summed:.1f}%"]
        return cells

    tile_count = windows[0][4]
    for _, _, sums, summed, _ in windows:
        sums[("all", None)] = summed
    rows = [["Block"] + values("all", None)]
    for level, label, owner in (("tiles", f"{tile_count} tiles", "Tiles'"), ("top", "Top's own cells", "Top's")):
        rows.append([label] + values(level, None))
        for key, group_label, _ in GROUPS:
            rows.append([f"{owner} {group_label}"] + values(level, "group", key))
    for detail, detail_label in DETAILS:
        rows.append([f"Top's {detail_label}"] + values("top", "class", detail))
    if used:
        rows.append(["Top's spare cells that an ECO connected, within the rows above"] + values("top", "used"))

    header = ["Part"]
    for name, *_ in windows:
        header += [f"{name} (mW)", "share"]
    print(".. Generated by scripts/power_split.py from the workload run's " + ", ".join(text for _, text, *_ in windows))
    print()
    print(rst_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
