#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : pin groups and outline of a block LEF
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 0.5


class Unreadable(Exception):
    pass


def read_block(path):
    """Outline and, for each pin, its direction, use and shapes (layer, box)."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin and in_port and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif words[0] == "OBS":
            break
    if size is None or not pins:
        raise Unreadable(f"{path} gives no outline or no pins")
    return size, pins


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if x0 <= EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if y1 >= height - EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def split_name(pin):
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def group_pins(pins, size, widths, merges):
    groups = defaultdict(list)
    for pin, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        if not data["shapes"]:
            raise Unreadable(f"pin {pin} has no shapes")
        base, index = split_name(pin)
        key = base
        for prefix, label in merges:
            if base.startswith(prefix):
                key = label
        if base in widths and index is not None:
            part = index // widths[base]
            key = (base, part)
        layer, box = data["shapes"][0]
        edge, position = edge_of(box, size)
        groups[key].append((pin, index, data["direction"], edge, layer, position))
    return groups


def label_of(key, members):
    if isinstance(key, tuple):
        base, part = key
        indices = [index for _, index, *_ in members]
        return f"{base}[{max(indices)}:{min(indices)}]"
    indices = [index for _, index, *_ in members if index is not None]
    if indices and len(indices) == len(members) and len(members) > 1:
        return f"{key}[{max(indices)}:{min(indices)}]"
    return key


def supply_rows(pins, size):
    rows = []
    for pin, data in sorted(pins.items()):
        if data["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(set)
        for layer, (x0, y0, x1, y1) in data["shapes"]:
            # Straps only: the short shapes at a strap's ends on the die edge repeat it
            if y1 - y0 > size[1] / 2:
                by_layer[(layer, "x")].add((x0 + x1) / 2)
            elif x1 - x0 > size[0] / 2:
                by_layer[(layer, "y")].add((y0 + y1) / 2)
        for (layer, axis), centres in sorted(by_layer.items()):
            direction = "vertical" if axis == "x" else "horizontal"
            rows.append([pin, str(len(centres)), "supply", f"{direction} straps", layer,
                         f"{min(centres):.3f}", f"{max(centres):.3f}"])
    return rows


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[k].ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    lines += ["  ".join(str(row[k]).ljust(widths[k]) for k in range(len(row))).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin groups of a block LEF with edge, layer and span, as an RST table.")
    parser.add_argument("lef")
    parser.add_argument("--width", nargs=2, action="append", default=[], metavar=("BUS", "BITS"),
                        help="list a bus in groups of BITS bits")
    parser.add_argument("--merge", nargs=2, action="append", default=[], metavar=("PREFIX", "LABEL"),
                        help="list every pin whose name starts with PREFIX as one group")
    arguments = parser.parse_args()

    try:
        size, pins = read_block(arguments.lef)
        widths = {bus: int(bits) for bus, bits in arguments.width}
        groups = group_pins(pins, size, widths, arguments.merge)
    except (OSError, ValueError, Unreadable) as error:
        print(f"lef_pins: {error}", file=sys.stderr)
        return 1

    rows = []
    for key, members in groups.items():
        directions = sorted({direction for _, _, direction, *_ in members})
        edges = sorted({edge for _, _, _, edge, *_ in members})
        layers = sorted({layer for _, _, _, _, layer, _ in members})
        positions = [position for *_, position in members]
        rows.append([label_of(key, members), str(len(members)), ", ".join(directions), ", ".join(edges),
                     ", ".join(layers), f"{min(positions):.3f}", f"{max(positions):.3f}"])
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
    rows.sort(key=lambda row: (order.get(row[3].split(",")[0], 5), -float(row[5]) if row[3] in ("west", "east")
                               else float(row[5])))
    rows += supply_rows(pins, size)

    print(f".. Generated by scripts/lef_pins.py from {os.path.relpath(arguments.lef)}: outline {size[0]:.3f} x {size[1]:.3f} um")
    print()
    print(rst_table(["Pins", "Count", "Direction", "Edge", "Layer", "From (um)", "To (um)"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
