#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : top outline, tile grid and pin edges
# ============================================================================
"""Holds the top's placed DEF to its floorplan targets.

Prints one line per check and exits 1 on any miss, 2 on anything that cannot
be read.
"""

import argparse
import re
import sys

ASPECT_TARGET   = 1.1
ASPECT_SLACK    = 0.02
CHANNEL_LIMIT   = 10.0
TOP_LAYER_INDEX = 7

# Pin edges by interface
EDGE_RULES = [
    (r"^a_(valid|ready|data)\b", "west"),
    (r"^b_(valid|ready|data)\b", "south"),
    (r"^(res_|s_axi_|axi_clk|axi_rst_n)", "east"),
    (r"^scan_in\b", "west"),
    (r"^scan_out\b", "east"),
    (r"^(clk|rst_n|scan_en)$", "south"),
]


class Unreadable(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    tiles = {}
    for match in re.finditer(r"^\s*- (u_tile_r(\d)_c(\d)) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, row, column, master, _, x, y, orient = match.groups()
        tiles[(int(row), int(column))] = (master, int(x) / scale, int(y) / scale, orient)

    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins_section:
        raise Unreadable("no PINS section")
    pins = {}
    for block in pins_section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            raise Unreadable(f"pin {name} has no layer or place")
        pins[name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return die_box, tiles, pins


def tile_size(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise Unreadable(f"{lef_path}: {error.strerror}")
    size = re.search(r"MACRO dpa_tile.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        raise Unreadable(f"{lef_path} has no SIZE for dpa_tile")
    return float(size.group(1)), float(size.group(2))


def pin_edge(x, y, die_box):
    distances = {"west": x - die_box[0], "east": die_box[2] - x,
                 "south": y - die_box[1], "north": die_box[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Holds the top's placed DEF to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    arguments = parser.parse_args()

    try:
        die_box, tiles, pins = read_def(arguments.def_file)
        width, height = tile_size(arguments.tile_lef)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        print("CHECK FAIL")
        return 2

    misses = 0

    def report(ok, text):
        nonlocal misses
        misses += not ok
        print(("PASS " if ok else "FAIL ") + text)

    # Outline
    die_width = die_box[2] - die_box[0]
    die_height = die_box[3] - die_box[1]
    aspect = die_width / die_height
    report(abs(aspect - ASPECT_TARGET) <= ASPECT_SLACK,
           f"outline {die_width:.3f} x {die_height:.3f} um, {aspect:.3f}:1 (target {ASPECT_TARGET}:1)")

    # Tile grid
    report(len(tiles) == 16, f"{len(tiles)} of 16 tiles placed")
    report(all(tile[0] == "dpa_tile" and tile[3] == "N" for tile in tiles.values()),
           "every tile is dpa_tile in R0")
    if len(tiles) == 16:
        columns_x = [tiles[(0, column)][1] for column in range(4)]
        rows_y = [tiles[(row, 0)][2] for row in range(4)]
        aligned = all(tiles[(row, column)][1] == columns_x[column] and tiles[(row, column)][2] == rows_y[row]
                      for row in range(4) for column in range(4))
        report(aligned, "tiles stand in a regular 4 x 4 grid")
        report(all(rows_y[row] > rows_y[row + 1] for row in range(3)), "row 0 is at the north")
        channels_x = [columns_x[column + 1] - columns_x[column] - width for column in range(3)]
        channels_y = [rows_y[row] - rows_y[row + 1] - height for row in range(3)]
        channels = channels_x + channels_y
        report(all(0 < channel <= CHANNEL_LIMIT for channel in channels),
               f"channels {min(channels):.3f} to {max(channels):.3f} um (at most {CHANNEL_LIMIT})")
        inside = all(die_box[0] <= x and x + width <= die_box[2] and die_box[1] <= y and y + height <= die_box[3]
                     for _, x, y, _ in tiles.values())
        report(inside, "every tile lies inside the die")
        report(rows_y[3] > die_box[1] + 10.0, f"south control strip of {rows_y[3] - die_box[1]:.2f} um")

    # Pin edges and layers
    for pattern, edge in EDGE_RULES:
        names = [name for name in pins if re.search(pattern, name)]
        wrong = [name for name in names if pin_edge(pins[name][1], pins[name][2], die_box) != edge]
        report(bool(names) and not wrong,
               f"{len(names)} pins matching {pattern} on the {edge} edge" + (f", {len(wrong)} elsewhere ({wrong[0]})" if wrong else ""))
    high = [name for name, (layer, _, _) in pins.items()
            if not re.fullmatch(r"M(\d)", layer) or int(layer[1:]) > TOP_LAYER_INDEX]
    report(not high, f"every signal pin on M1 to M{TOP_LAYER_INDEX}")

    # Row order of the A streams and column order of the B streams
    a_rows = [min(pins[f"a_data[{136 * row + 64}]"][2], 1e9) for row in range(4)] if all(
        f"a_data[{136 * row + 64}]" in pins for row in range(4)) else []
    report(len(a_rows) == 4 and all(a_rows[row] > a_rows[row + 1] for row in range(3)), "A rows enter north to south in row order")
    b_columns = [pins[f"b_data[{136 * column + 64}]"][1] for column in range(4)] if all(
        f"b_data[{136 * column + 64}]" in pins for column in range(4)) else []
    report(len(b_columns) == 4 and all(b_columns[column] < b_columns[column + 1] for column in range(3)),
           "B columns enter west to east in column order")

    print("CHECK PASS" if misses == 0 else "CHECK FAIL")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
