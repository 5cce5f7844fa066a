#!/usr/bin/env python3
# ============================================================================
# check_lef.py : pin sides, outline and blockages of the top LEF
# ============================================================================

import argparse
import sys

import klayout.db as db

from check_report import Unreadable, run
from netlist import read_netlists

# Pin edges, layers and order from the specification, section 9.2 (Pins)
ROWS = 4
COLUMNS = 4
CHAINS_PER_ROW = 4
CENTRE_SPAN = 0.05
SIDE_LAYER = {"west": "M4", "east": "M4", "south": "M5"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
TOLERANCE = 0.0005


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.blockages = {}


def read_lef(path, macro):
    """Outline, pin shapes and blockages of one macro of a LEF."""
    abstract = Abstract()
    inside, pin, layer, section = False, None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == macro
                if inside:
                    abstract.name = macro
                continue
            if not inside:
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif keyword == "SIZE":
                abstract.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                abstract.origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin, section = words[1], "pin"
                abstract.pins[pin] = []
            elif keyword == "USE" and section == "pin":
                abstract.uses[pin] = words[1]
            elif keyword == "OBS":
                section, layer = "obs", None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: unreadable RECT")
                box = tuple(float(value) for value in values)
                if section == "pin":
                    abstract.pins[pin].append((layer, box))
                elif section == "obs":
                    abstract.blockages.setdefault(layer, []).append(box)
            elif keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}:{number}: {keyword} shapes are not read")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    if abstract.name is None:
        raise Unreadable(f"{path} has no macro {macro}")
    if abstract.size is None:
        raise Unreadable(f"{path}: {macro} has no SIZE")
    return abstract


def bounding_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def side_of(box, width, height):
    sides = []
    if abs(box[0]) <= TOLERANCE:
        sides.append("west")
    if abs(box[2] - width) <= TOLERANCE:
        sides.append("east")
    if abs(box[1]) <= TOLERANCE:
        sides.append("south")
    if abs(box[3] - height) <= TOLERANCE:
        sides.append("north")
    return sides


# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

def interfaces(ports):
    """{interface: (side, [[pins of group 0], [pins of group 1], ...])}; the
    groups stand in order along the side."""
    beat = len(ports["a_data"]) // ROWS
    chains = CHAINS_PER_ROW

    def bits(name, low=0, count=None):
        found = sorted(ports[name], key=lambda bit: int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0)
        return found[low:] if count is None else found[low:low + count]

    return {
        "A operands": ("west", [[f"a_valid[{row}]", f"a_ready[{row}]"] + bits("a_data", row * beat, beat)
                                for row in range(ROWS)]),
        "B operands": ("south", [[f"b_valid[{column}]", f"b_ready[{column}]"] + bits("b_data", column * beat, beat)
                                 for column in range(COLUMNS)]),
        "scan inputs": ("west", [bits("scan_in", row * chains, chains) for row in range(ROWS)]),
        "scan outputs": ("east", [bits("scan_out", row * chains, chains) for row in range(ROWS)]),
        "clock, reset and scan enable": ("south", [["clk", "rst_n", "scan_en"]]),
        "result": ("east", [bits("res_valid") + bits("res_ready") + bits("res_last") + bits("res_data")]),
        "AXI4-Lite": ("east", [[bit for name in ports if name.startswith("s_axi_") for bit in bits(name)]
                               + ["axi_clk", "axi_rst_n"]]),
    }


def port_bits(netlist, top):
    modules = read_netlists([netlist])
    if top not in modules:
        raise Unreadable(f"no module {top} in {netlist}")
    module = modules[top]
    return {name: module.bits(name) for name in module.port_order}


def along(side, box):
    """Centre of a pin along its side: north to south on west and east, west
    to east on south and north."""
    if side in ("west", "east"):
        return -(box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def check_pins(report, abstract, ports):
    width, height = abstract.size
    bits = [bit for name in ports for bit in ports[name]]
    signal_pins = {name for name in abstract.pins if abstract.uses.get(name, "SIGNAL") not in ("POWER", "GROUND")}
    missing = [bit for bit in bits if bit not in abstract.pins]
    extra = sorted(signal_pins - set(bits))
    report.item(not missing and not extra,
                f"{len(bits)} port bits of the netlist against {len(signal_pins)} signal pins of the LEF"
                f"{f'; missing {missing[:6]}' if missing else ''}{f'; not in the netlist {extra[:6]}' if extra else ''}")

    placed = set()
    for interface, (side, groups) in interfaces(ports).items():
        layer = SIDE_LAYER[side]
        wrong_side, wrong_layer = [], []
        spans = []
        for group in groups:
            positions = []
            for pin in group:
                placed.add(pin)
                shapes = abstract.pins.get(pin)
                if not shapes:
                    continue
                box = bounding_box([shape for _, shape in shapes])
                if side not in side_of(box, width, height):
                    wrong_side.append(f"{pin} at ({box[0]:.3f}, {box[1]:.3f})")
                layers = sorted({shape_layer for shape_layer, _ in shapes})
                if layers != [layer]:
                    wrong_layer.append(f"{pin} on {'/'.join(layers)}")
                positions.append(along(side, box))
            spans.append((min(positions), max(positions)) if positions else None)

        count = sum(len(group) for group in groups)
        report.item(not wrong_side, f"{interface}: {count} pins on the {side} edge"
                                    f"{'' if not wrong_side else f'; {len(wrong_side)} elsewhere: ' + ', '.join(wrong_side[:6])}")
        report.item(not wrong_layer, f"{interface}: {count} pins on {layer}"
                                     f"{'' if not wrong_layer else f'; {len(wrong_layer)} apart: ' + ', '.join(wrong_layer[:6])}")
        if len(groups) > 1:
            overlaps = [index for index in range(len(spans) - 1)
                        if spans[index] is None or spans[index + 1] is None or spans[index][1] >= spans[index + 1][0]]
            order = "row 0 north" if side in ("west", "east") else "column 0 west"
            report.item(not overlaps, f"{interface}: {len(groups)} groups in order along the {side} edge, {order}"
                                      f"{'' if not overlaps else '; out of order after group ' + ', '.join(map(str, overlaps))}")

    result = [box for pin in interfaces(ports)["result"][1][0] for _, box in abstract.pins.get(pin, [])]
    control = [box for pin in interfaces(ports)["AXI4-Lite"][1][0] for _, box in abstract.pins.get(pin, [])]
    if not result or not control:
        raise Unreadable("the LEF has no result or no AXI4-Lite pin shapes")
    lowest_result = min(box[1] for box in result)
    highest_control = max(box[3] for box in control)
    report.item(lowest_result > highest_control,
                f"result pins north of the AXI4-Lite pins: lowest result pin at y {lowest_result:.3f}, "
                f"highest AXI4-Lite pin at y {highest_control:.3f}")

    middle = [abstract.pins[pin] for pin in ("clk", "rst_n") if pin in abstract.pins]
    centres = [(box[0] + box[2]) / 2 for box in (bounding_box([shape for _, shape in shapes]) for shapes in middle)]
    report.item(len(centres) == 2 and all(abs(centre - width / 2) <= CENTRE_SPAN * width for centre in centres),
                f"clk and rst_n within {100 * CENTRE_SPAN:g}% of the width from the centre of the south edge: "
                f"x {', '.join(f'{centre:.3f}' for centre in centres)} against {width / 2:.3f}")

    unplaced = sorted(signal_pins - placed)
    report.item(not unplaced, f"every signal pin belongs to an interface of the specification"
                              f"{'' if not unplaced else '; not: ' + ', '.join(unplaced[:6])}")


# ----------------------------------------------------------------------------
# Outline and blockages
# ----------------------------------------------------------------------------

def check_outline(report, abstract, gds_path, top):
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(top)
    if cell is None:
        raise Unreadable(f"{gds_path} has no cell {top}")
    outline_layer = layout.find_layer(235, 0)
    if outline_layer is None:
        raise Unreadable(f"{gds_path} has no outline layer 235/0")
    outline = cell.dbbox_per_layer(outline_layer)
    drawn = cell.dbbox()
    width, height = abstract.size
    x0, y0 = (0.0 - value for value in abstract.origin)
    expected = (x0, y0, x0 + width, y0 + height)
    found = (outline.left, outline.bottom, outline.right, outline.top)
    report.item(all(abs(a - b) <= TOLERANCE for a, b in zip(expected, found)),
                f"LEF outline ({', '.join(f'{value:.3f}' for value in expected)}) against the GDS outline "
                f"({', '.join(f'{value:.3f}' for value in found)})")
    inside = (drawn.left >= found[0] - TOLERANCE and drawn.bottom >= found[1] - TOLERANCE
              and drawn.right <= found[2] + TOLERANCE and drawn.top <= found[3] + TOLERANCE)
    report.item(inside, f"every GDS shape within the outline: shapes span ({drawn.left:.3f}, {drawn.bottom:.3f}, "
                        f"{drawn.right:.3f}, {drawn.top:.3f})")


def check_blockages(report, abstract):
    width, height = abstract.size
    scale = 1000
    outline = db.Region(db.Box(0, 0, round(width * scale), round(height * scale)))
    for layer in BLOCKED_LAYERS:
        boxes = abstract.blockages.get(layer, [])
        blocked = db.Region()
        for box in boxes:
            blocked.insert(db.Box(*(round(value * scale) for value in box)))
        open_area = (outline - blocked.merged()).area() / scale ** 2
        report.item(open_area == 0, f"{layer} blocked over the whole outline, rectangles: {len(boxes)}"
                                    f"{'' if open_area == 0 else f', {open_area:.3f} um2 open'}")
    for layer in SUPPLY_LAYERS:
        report.note(f"{layer} blockage rectangles: {len(abstract.blockages.get(layer, []))}")


def main():
    parser = argparse.ArgumentParser(description="Checks the top's LEF abstract against the specification's pin "
                                                 "edges and layers, the GDS outline and whole blockages of M1 to M7.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, for the port bits")
    parser.add_argument("--top", default="isobar_dpa")
    arguments = parser.parse_args()

    def check(report):
        abstract = read_lef(arguments.lef, arguments.top)
        report.note(f"{arguments.lef}: {arguments.top} of {abstract.size[0]} x {abstract.size[1]} um, "
                    f"{len(abstract.pins)} pins")
        check_pins(report, abstract, port_bits(arguments.netlist, arguments.top))
        check_outline(report, abstract, arguments.gds, arguments.top)
        check_blockages(report, abstract)

    return run(check, "own_top_lef", None)


if __name__ == "__main__":
    sys.exit(main())
