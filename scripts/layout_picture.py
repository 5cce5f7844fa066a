#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : placement picture of a final layout by cell class
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402
import check_report  # noqa: E402

# Colours of the cell classes, drawn in this order; taps and fill are left out
CLASS_COLOURS = [
    ("logic", 0x9aa5b1),
    ("registers", 0x1f4e9c),
    ("scan", 0x8c564b),
    ("repair", 0x6b8e23),
    ("port_buffers", 0x17a2b8),
    ("repeaters", 0x8e44ad),
    ("chains", 0x2ca02c),
    ("hold", 0xf39c12),
    ("broadcast", 0xe6007e),
    ("clock_gates", 0xd62728),
    ("clock_tree", 0xd62728),
    ("spares", 0xffd600),
]
# Spares are drawn last, framed, so that their clusters stand out. Those
# that an ECO connected get a colour of their own, drawn after them.
FRAMED = {"spares": 0x000000, "used_spares": 0x000000}
USED_COLOUR = ("used_spares", 0xff3d00)
TILE_COLOUR = 0xd9d9d9
TILE_FRAME = 0x707070
DIE_COLOUR = 0x000000

# Pin groups by name, each with its colour
PIN_GROUPS = [
    (re.compile(r"^a_"), 0x2e7d32),
    (re.compile(r"^b_"), 0x00838f),
    (re.compile(r"^(res_|c_data)"), 0xc62828),
    (re.compile(r"^(s_axi_|axi_)"), 0x283593),
    (re.compile(r"^scan_"), 0x8c564b),
    (re.compile(r"^(clk|rst|rst_n|stall|ctl)"), 0x000000),
]

SETTINGS = {
    "top": {"width": 900, "pin_length": 4.0, "pin_width": 0.6, "spare_ring": 2.0},
    "tile": {"width": 700, "pin_length": 1.2, "pin_width": 0.15, "spare_ring": 0.0},
}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_dimensions(paths):
    dimensions = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                dimensions[macro] = (float(words[1]), float(words[3]))
    return dimensions


def read_placement(path):
    """Die box, scale, placed components {name: (master, x, y, orient)} and port points {name: (x, y)}."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and components and pins):
        raise Unreadable(f"{path} has no units, die area, components or pins")
    scale = float(units.group(1))
    placed = {}
    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed[cell_classes.unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
    ports = {}
    for statement in re.split(r"^\s*- ", pins.group(1), flags=re.M):
        name = statement.split()[0] if statement.split() else None
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if name and match and not (use and use.group(1) in ("POWER", "GROUND")):
            ports[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    box = tuple(int(value) / scale for value in die.groups())
    return box, placed, ports


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# The new wire of an ECO, over the cells
ECO_WIRE_COLOUR = 0x000000


def um(value):
    return int(round(value * 1000))


def add_layer(view, number, colour, frame=None, fill=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


def picture(arguments):
    dimensions = read_dimensions(arguments.lef)
    sizes, outputs = cell_classes.read_lef(arguments.lef)
    components, nets = cell_classes.read_def(arguments.def_file)
    missing = sorted({master for master in components.values() if master not in dimensions})
    if missing:
        raise Unreadable(f"{arguments.def_file} places {', '.join(missing[:5])}, which no LEF holds")
    used = cell_classes.read_level_use(arguments.used, components) if arguments.used else set()
    classes = cell_classes.classify(cell_classes.Layout(components, nets, outputs, arguments.macro), used)
    colours = CLASS_COLOURS + ([USED_COLOUR] if used else [])
    die, placed, ports = read_placement(arguments.def_file)
    settings = SETTINGS[arguments.level]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    numbers = {}

    def layer(key):
        if key not in layers:
            numbers[key] = len(layers) + 1
            layers[key] = layout.layer(numbers[key], 0)
        return layers[key]

    # Tiles and die
    tile_layer = layer("tiles")
    for name, (master, x, y, orient) in placed.items():
        if master == arguments.macro:
            width, height = dimensions[master]
            top.shapes(tile_layer).insert(db.Box(um(x), um(y), um(x + width), um(y + height)))
    die_layer = layer("die")
    x0, y0, x1, y1 = die
    frame = 0.25 if arguments.level == "top" else 0.06
    for box in ((x0, y0, x1, y0 + frame), (x0, y1 - frame, x1, y1), (x0, y0, x0 + frame, y1), (x1 - frame, y0, x1, y1)):
        top.shapes(die_layer).insert(db.Box(*[um(value) for value in box]))

    # Cells by class
    for key, _ in colours:
        layer(key)
    spare_area = db.Region()
    drawn = 0
    for name, (cell_class, _) in classes.items():
        if cell_class == "taps" or name not in placed:
            continue
        master, x, y, orient = placed[name]
        width, height = dimensions[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        drawn_as = "used_spares" if name in used else cell_class
        top.shapes(layers[drawn_as]).insert(db.Box(um(x), um(y), um(x + width), um(y + height)))
        if drawn_as in ("spares", "used_spares") and settings["spare_ring"]:
            spare_area.insert(db.Box(um(x), um(y), um(x + width), um(y + height)))
        drawn += 1

    # At the top a cell is a few pixels wide, so each cluster of spares also
    # gets a ring of the spares' colour around it
    ring = settings["spare_ring"]
    if ring:
        layer("spare_rings")
        outline = spare_area.sized(um(ring)).merged()
        top.shapes(layers["spare_rings"]).insert(outline - outline.sized(-um(ring / 3)))

    # Pin groups as bars outside the die edge
    length = settings["pin_length"]
    half = settings["pin_width"] / 2
    pin_layers = {}
    for name, (x, y) in ports.items():
        colour = next((colour for pattern, colour in PIN_GROUPS if pattern.match(name)), 0x000000)
        pin_layers.setdefault(colour, f"pins_{colour:06x}")
        layer(pin_layers[colour])
        if x <= x0 + 0.5:
            box = (x0 - length, y - half, x0, y + half)
        elif x >= x1 - 0.5:
            box = (x1, y - half, x1 + length, y + half)
        elif y <= y0 + 0.5:
            box = (x - half, y0 - length, x + half, y0)
        else:
            box = (x - half, y1, x + half, y1 + length)
        top.shapes(layers[pin_layers[colour]]).insert(db.Box(*[um(value) for value in box]))

    # Wire that an ECO added: what the changed nets hold beyond the start
    wire_key = None
    if arguments.base_def:
        import eco_wiring
        text = open(arguments.def_file).read()
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        vias = eco_wiring.def_via_layers(text)
        for path in arguments.lef:
            vias.update(eco_wiring.via_layers(open(path).read()))
        changes = eco_wiring.read_changes(arguments.nets)
        start = {eco_wiring.net_name(item): item for item in
                 eco_wiring.statements(eco_wiring.section(open(arguments.base_def).read(), "NETS").group(2))}
        wire_key = layer("eco_wire")
        for item in eco_wiring.statements(eco_wiring.section(text, "NETS").group(2)):
            name = eco_wiring.net_name(item)
            if name not in changes:
                continue
            old = set(eco_wiring.route_elements(eco_wiring.split_net(start[name])[1])) if name in start else set()
            for element in eco_wiring.route_elements(eco_wiring.split_net(item)[1]):
                if element in old:
                    continue
                for kind, _, box in eco_wiring.element_shapes(element, units, vias):
                    if kind == "path":
                        grow = 0.08 * units
                        top.shapes(wire_key).insert(db.Box(int((box[0] - grow) * 1000 / units), int((box[1] - grow) * 1000 / units),
                                                           int((box[2] + grow) * 1000 / units), int((box[3] + grow) * 1000 / units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, numbers["tiles"], TILE_COLOUR, TILE_FRAME)
    for key, colour in colours:
        add_layer(view, numbers[key], colour, frame=FRAMED.get(key))
    if "spare_rings" in numbers:
        add_layer(view, numbers["spare_rings"], dict(CLASS_COLOURS)["spares"], frame=0x000000)
    for colour, key in pin_layers.items():
        add_layer(view, numbers[key], colour)
    add_layer(view, numbers["die"], DIE_COLOUR)
    if wire_key is not None:
        add_layer(view, numbers["eco_wire"], ECO_WIRE_COLOUR)
    view.max_hier()

    margin = length + 1.0
    target = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    if arguments.window:
        target = db.DBox(*arguments.window)
    width = settings["width"]
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(arguments.output, width, height, 0, 2, 0, target, False)
    print(f"layout_picture: {arguments.output}, {drawn} cells of {arguments.def_file}, {len(ports)} pins, "
          f"{width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a final layout, cells coloured by class.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=sorted(SETTINGS), required=True)
    parser.add_argument("--macro", default="dpa_tile")
    parser.add_argument("--used", help="the ECO's list of the spares that it connected")
    parser.add_argument("--base-def", help="the ECO's start: the changed nets' new wire is drawn")
    parser.add_argument("--nets", help="the ECO's list of the nets that it changed, with --base-def")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the die to draw, in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        picture(arguments)
    except (OSError, Unreadable, cell_classes.Unreadable, check_report.Unreadable) as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
