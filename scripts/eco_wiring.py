#!/usr/bin/env python3
# ============================================================================
# eco_wiring.py : held wiring, trimmed branches and spliced routes of an ECO
# ============================================================================

import argparse
import re
import sys

WIDTH_NM = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5"),
        "V5": ("M5", "M6"), "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


class WiringError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        raise WiringError(f"no {name} section")
    return found


def statements(body):
    items, start = [], 0
    for match in re.finditer(r";\s*\n", body):
        items.append(body[start:match.end()])
        start = match.end()
    if body[start:].strip():
        raise WiringError(f"a section ends without ';': {body[start:start + 80]}")
    return items


def net_name(statement):
    return statement.split()[1]


def split_net(statement):
    """Head (name and connections) and routing text of a NETS statement."""
    head, mark, routing = statement.partition("+ ROUTED")
    head = head.rstrip().rstrip(";").rstrip()
    routing = routing.rstrip().rstrip(";").rstrip()
    return head, routing if mark else ""


def join_net(head, elements):
    if not elements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines) + " ;\n"


def route_elements(routing):
    """Each '+ ROUTED' or 'NEW' element as its own text, layer first."""
    parts = re.split(r"\bNEW\s+", routing)
    return [" ".join(part.split()) for part in parts if part.strip()]


def via_layers(text):
    """Metal layers that each via joins, from the tech LEF and the DEF."""
    layers = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        metals = [layer for layer in re.findall(r"LAYER (\S+)", body) if layer in METALS]
        if len(metals) == 2:
            layers[name] = tuple(metals)
    return layers


def def_via_layers(text):
    layers = {}
    found = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if found:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", found.group(1), re.M | re.S):
            metals = [layer for layer in re.findall(r"\b(M\d)\b", body) if layer in METALS]
            cut = re.findall(r"\b(V\d)\b", body)
            if cut:
                layers[name] = CUTS[cut[0]]
            elif len(metals) >= 2:
                layers[name] = (metals[0], metals[-1])
    return layers


# ----------------------------------------------------------------------------
# Geometry of one net's wiring
# ----------------------------------------------------------------------------

def element_shapes(element, units, vias):
    """(kind, layers, box) of one routing element: a path, a patch or a via."""
    tokens = re.findall(r"\([^)]*\)|\S+", element)
    layer = tokens[0]
    width = WIDTH_NM[layer] * units // 1000
    shapes, points, x, y = [], [], None, None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            fields = token[1:-1].split()
            x = x if fields[0] == "*" else int(fields[0])
            y = y if fields[1] == "*" else int(fields[1])
            ext = int(fields[2]) if len(fields) > 2 else width // 2
            points.append((x, y, ext))
        elif token == "RECT":
            box = [int(value) for value in tokens[index + 1][1:-1].split()]
            shapes.append(("rect", (layer,), (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 1
        else:
            if token not in vias:
                raise WiringError(f"unknown via {token}")
            shapes.append(("via", vias[token], (x, y, x, y)))
        index += 1
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        half = width // 2
        if x1 == x2:
            box = (x1 - half, min(y1, y2) - (e1 if y1 < y2 else e2), x1 + half, max(y1, y2) + (e2 if y1 < y2 else e1))
        else:
            box = (min(x1, x2) - (e1 if x1 < x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 < x2 else e1), y1 + half)
        shapes.append(("path", (layer,), box))
    return shapes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def element_layers(shapes):
    return {layer for _, layers, _ in shapes for layer in layers}


def connected(shapes_a, shapes_b):
    for _, layers_a, box_a in shapes_a:
        for _, layers_b, box_b in shapes_b:
            if set(layers_a) & set(layers_b) and touches(box_a, box_b):
                return True
    return False


# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------

def read_macros(paths, units):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                rects, layer = [], None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                    if found and layer in METALS:
                        rects.append((layer, [round(float(v) * units) for v in found.groups()]))
                pins[pin] = rects
            if size:
                macros[name] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units), pins)
    return macros


def read_components(text):
    found = section(text, "COMPONENTS")
    places = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", found.group(2), re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            places[name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
    return places


def pin_shapes(places, macros, inst, pin):
    master, x, y, orient = places[inst]
    width, height, pins = macros[master]
    shapes = []
    for layer, (x1, y1, x2, y2) in pins.get(pin, []):
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            raise WiringError(f"orientation {orient} of {inst} is not handled")
        shapes.append(("pin", (layer,), box))
    if not shapes:
        raise WiringError(f"{inst}/{pin} has no pin shape in the LEF")
    return shapes


def connections(head):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# ----------------------------------------------------------------------------
# Trim: the branches that served only the pins a net has lost
# ----------------------------------------------------------------------------

def trim(elements, kept_pins, lost_pins, units, vias):
    shapes = [element_shapes(element, units, vias) for element in elements]
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if connected(shapes[i], shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    kept = {i for i in range(count) for pin in kept_pins if connected(shapes[i], pin)}
    lost = {i for i in range(count) for pin in lost_pins if connected(shapes[i], pin)} - kept
    alive = set(range(count)) - {i for i in lost if element_layers(shapes[i]) <= {"M1", "M2"}}
    low = {i for i in range(count) if element_layers(shapes[i]) <= {"M1", "M2", "M3", "M4"}}
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            # Wire on the held layers stays, dead or not
            if i in kept or i not in low:
                continue
            if len(neighbours[i] & alive) <= 1:
                alive.discard(i)
                changed = True
    return [elements[i] for i in range(count) if i in alive], count - len(alive)


# ----------------------------------------------------------------------------
# Taps: a new pin of an existing net reaches a point on that net's wire
# ----------------------------------------------------------------------------

def tap_box(elements, units, vias, point, cuts, array=None):
    """Layer and box of a short piece of the net's wire near a point, for a
    pin of the route session. M4 is preferred, as its wire lies above the
    cells' pins and beside the spare rows: M3 and M2 count 5 um further.
    The piece keeps clear of the wire's ends and of every via nearby, so
    that the via that lands on it has room."""
    for clearance in (150, 80, 0):
        found = tap_piece(elements, units, vias, point, cuts, clearance, array)
        if found:
            return found
    return None


def tap_piece(elements, units, vias, point, cuts, clearance, array):
    best = None
    half = 120
    for element in elements:
        for kind, layers, box in element_shapes(element, units, vias):
            if kind != "path" or layers[0] not in ("M2", "M3", "M4"):
                continue
            vertical = box[2] - box[0] < box[3] - box[1]
            low, high = (box[1], box[3]) if vertical else (box[0], box[2])
            for along in range(low + half + 40, high - half - 40 + 1, 20):
                x, y = ((box[0] + box[2]) // 2, along) if vertical else (along, (box[1] + box[3]) // 2)
                piece = (box[0], y - half, box[2], y + half) if vertical else (x - half, box[1], x + half, box[3])
                if any(abs(cx - min(max(cx, piece[0]), piece[2])) + abs(cy - min(max(cy, piece[1]), piece[3])) < clearance
                       for cx, cy in cuts.get(layers[0], ())):
                    continue
                reach = abs(x - point[0]) + abs(y - point[1]) + (0 if layers[0] == "M4" else 2 * units)
                # Wire in the channels between tiles is crowded below M5
                if array and array[0] <= x <= array[2] and array[1] <= y <= array[3]:
                    reach += 30 * units
                if best is None or reach < best[0]:
                    best = (reach, layers[0], piece)
    if best is None:
        return None
    return best[1], best[2]


def via_points(statements_list, units, vias):
    """Every via's place, by each metal layer that it lands on."""
    cuts = {}
    for statement in statements_list:
        _, routing = split_net(statement)
        for element in route_elements(routing) if routing else []:
            if " VIA" not in element.upper() and "via" not in element:
                continue
            for kind, layers, box in element_shapes(element, units, vias):
                if kind == "via":
                    for layer in layers:
                        cuts.setdefault(layer, []).append((box[0], box[1]))
    return cuts


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_changes(path):
    changes = {}
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            changes[fields[0]] = fields[1]
    return changes


def special_wiring(elements, units, vias):
    out = []
    for element in elements:
        tokens = re.findall(r"\([^)]*\)|\S+", element)
        layer = tokens[0]
        width = WIDTH_NM[layer] * units // 1000
        points, x, y, index = [], None, None, 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                fields = token[1:-1].split()
                x = x if fields[0] == "*" else int(fields[0])
                y = y if fields[1] == "*" else int(fields[1])
                points.append((x, y, int(fields[2]) if len(fields) > 2 else width // 2))
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1][1:-1].split()]
                out.append(f"+ RECT {layer} ( {x + box[0]} {y + box[1]} ) ( {x + box[2]} {y + box[3]} )")
                index += 1
            else:
                out.append(f"NEW {layer} 0 ( {x} {y} ) {token}")
            index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            out.append(f"NEW {layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
    return out


def command_hold(args):
    """The route session's DEF: changed nets regular, trimmed where they lost
    pins and bare where they lost every load; every other net special."""
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = via_layers(open(args.tech_lef).read())
    vias.update(def_via_layers(text))
    macros = read_macros(args.lef, units)
    places = read_components(text)
    changes = read_changes(args.changes)
    base = {net_name(s): s for s in statements(section(open(args.base_def).read(), "NETS").group(2))}

    nets = section(text, "NETS")
    all_nets = statements(nets.group(2))
    area = [(places[inst][1], places[inst][2]) for statement in all_nets if net_name(statement) in changes
            for inst, _ in connections(split_net(statement)[0]) if inst in places]
    window = (min(p[0] for p in area) - 50 * units, min(p[1] for p in area) - 50 * units,
              max(p[0] for p in area) + 50 * units, max(p[1] for p in area) + 50 * units)
    near = [statement for statement in all_nets
            if any(window[0] <= int(x) <= window[2] and window[1] <= int(y) <= window[3]
                   for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", split_net(statement)[1][:400]))]
    cuts = via_points(near, units, vias)
    blocks = [(x, y, x + macros[master][0], y + macros[master][1]) for master, x, y, _ in places.values()
              if master in macros and master.startswith("dpa_tile")]
    array = (min(b[0] for b in blocks), min(b[1] for b in blocks), max(b[2] for b in blocks),
             max(b[3] for b in blocks)) if blocks else None
    regular, held, report, fresh, pins, taps, kept = [], [], [], [], [], [], []
    for statement in all_nets:
        name = net_name(statement)
        head, routing = split_net(statement)
        elements = route_elements(routing) if routing else []
        kind = changes.get(name)
        if kind is not None:
            layers = sorted({element.split()[0] for element in elements}, key=lambda l: int(l[1:]))
            report.append(f"{name} {kind}: existing wire on {' '.join(layers) if layers else 'no layer'}")
        if kind == "gain":
            # The new pins get a net of their own, to a pin on this net's
            # wire, and this net is held whole
            before = set(connections(split_net(base[name])[0]))
            added = sorted(set(connections(head)) - before)
            if added:
                x = sum(places[inst][1] for inst, _ in added) // len(added)
                y = sum(places[inst][2] for inst, _ in added) // len(added)
                found = tap_box(elements, units, vias, (x, y), cuts, array)
                if found is None:
                    raise WiringError(f"{name} has no M2 to M4 wire to tap")
                layer, box = found
                tap = f"eco_tap_{len(taps)}"
                for inst, pin in added:
                    head = re.sub(rf"\(\s*{re.escape(inst)}\s+{pin}\s*\)", "", head)
                pin_list = " ".join(f"( {inst} {pin} )" for inst, pin in added)
                taps.append((tap, name, "+".join(f"{inst}/{pin}" for inst, pin in added), layer, box))
                regular.append(f"    - {tap} ( PIN {tap} ) {pin_list} + USE SIGNAL ;\n")
                fresh.append(tap)
                cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                pins.append(f"    - {tap} + NET {tap} + DIRECTION INPUT + USE SIGNAL\n"
                            f"      + LAYER {layer} ( {box[0] - cx} {box[1] - cy} ) ( {box[2] - cx} {box[3] - cy} )\n"
                            f"      + FIXED ( {cx} {cy} ) N ;\n")
                report.append(f"{name} tapped on {layer} at ({cx / units:.3f}, {cy / units:.3f}) by {tap} "
                              f"for {len(added)} new pins")
            kind = None
        if kind == "dead":
            report.append(f"{name} dead: {len(elements)} wiring elements removed")
            elements = []
            kept.append(join_net(head, elements))
        elif kind == "lose":
            now = set(connections(head))
            before = set(connections(split_net(base[name])[0])) if name in base else set()
            upper = any(element.split()[0] not in ("M1", "M2", "M3", "M4") for element in elements)
            if not upper:
                report.append(f"{name} lost {len(before - now)} pins and has no wire above M4: "
                              f"{len(elements)} wiring elements removed, routed anew")
                fresh.append(name)
                regular.append(join_net(head, []))
                continue
            lost = [shape for inst, pin in before - now if inst != "PIN" for shape in pin_shapes(places, macros, inst, pin)]
            still = [shape for inst, pin in before & now if inst != "PIN" for shape in pin_shapes(places, macros, inst, pin)]
            elements, removed = trim(elements, [[s] for s in still], [[s] for s in lost], units, vias)
            report.append(f"{name} lost {len(before - now)} pins: {removed} wiring elements trimmed")
            kept.append(join_net(head, elements))
            kind = None
        if kind in (None, "dead"):
            # Over the blocked area a held net's wire on M5 and up only
            # meets the blockage: it is left out of the session
            wiring = special_wiring(elements, units, vias)
            paths = [w for w in wiring if not w.startswith("+ RECT")]
            rects = [w for w in wiring if w.startswith("+ RECT")]
            lines = [head]
            if paths:
                lines.append("      " + paths[0].replace("NEW ", "+ ROUTED ", 1))
                lines += ["      " + path for path in paths[1:]]
            lines += ["      " + rect for rect in rects]
            held.append("\n".join(lines) + " ;\n")
            continue
        if kind == "new":
            fresh.append(name)
        regular.append(join_net(head, elements))

    specials = section(text, "SPECIALNETS")
    text = (text[:specials.start()] + f"SPECIALNETS {int(specials.group(1)) + len(held)} ;\n" +
            specials.group(2) + "".join(held) + "END SPECIALNETS\n" + text[specials.end():])
    nets = section(text, "NETS")
    text = text[:nets.start()] + f"NETS {len(regular)} ;\n" + "".join(regular) + "END NETS\n" + text[nets.end():]
    ports = section(text, "PINS")
    text = (text[:ports.start()] + f"PINS {int(ports.group(1)) + len(pins)} ;\n" + ports.group(2) + "".join(pins) +
            "END PINS\n" + text[ports.end():])
    open(args.output, "w").write(text)
    # M5 is blocked around each tap, for the route session only, so that
    # the new wire reaches the tap from below
    reach = 4 * units
    with open(args.block, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py hold: blockages of the route session\n")
        for tap, net, _, layer, box in taps:
            handle.write(f"M5 {box[0] - reach} {box[1] - reach} {box[2] + reach} {box[3] + reach}\n")
        tap_centres = {tap: ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for tap, _, _, _, box in taps}
        for statement in regular:
            points = [(places[inst][1], places[inst][2]) for inst, _ in connections(statement) if inst in places]
            points += [tap_centres[pin] for inst, pin in connections(statement) if inst == "PIN"]
            if len(points) > 1:
                handle.write(f"M5 {min(p[0] for p in points) - reach} {min(p[1] for p in points) - reach} "
                             f"{max(p[0] for p in points) + reach} {max(p[1] for p in points) + reach}\n")
    with open(args.kept, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py hold: changed nets held in the route session\n")
        handle.write("".join(kept))
    with open(args.taps, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py hold: route-session nets of new pins on existing nets\n")
        handle.write("# tap net pins layer box\n")
        handle.write("".join(f"{tap} {net} {pins} {layer} {' '.join(str(v) for v in box)}\n"
                             for tap, net, pins, layer, box in taps))
    with open(args.fresh, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py hold: nets routed whole, on the lower layers\n")
        handle.write("".join(f"{name}\n" for name in fresh))
    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py hold: wiring of the changed nets before the route\n")
        handle.write("\n".join(report) + "\n")
        handle.write(f"held as special wiring: {len(held)} nets; routed: {len(regular)} nets\n")
    print(f"eco_wiring: {len(held)} nets held, {len(regular)} changed nets routed")
    return 0


def shapes_by_layer(elements, units, vias):
    """Each wiring element's text keyed by the layers that it lies on."""
    result = set()
    for element in elements:
        for kind, layers, box in element_shapes(element, units, vias):
            result.add((kind, layers, box))
    return result


def command_splice(args):
    """The routed changed nets into the edited DEF, with every held layer
    and every other net checked against the start."""
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = via_layers(open(args.tech_lef).read())
    vias.update(def_via_layers(text))
    routed = {net_name(s): s for s in statements(section(open(args.routed).read(), "NETS").group(2))}
    kept_text = "".join(line for line in open(args.kept) if not line.startswith("#"))
    routed.update({net_name(s): s for s in statements(kept_text)} if kept_text.strip() else {})
    base = {net_name(s): s for s in statements(section(open(args.base_def).read(), "NETS").group(2))}
    changes = read_changes(args.changes)
    held = set(args.held_layers.split())
    tapped, tap_boxes = {}, {}
    for line in open(args.taps):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            tapped.setdefault(fields[1], []).append(fields[0])
            tap_boxes[fields[0]] = (fields[3], tuple(int(v) for v in fields[4:8]))

    die = [int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    columns, rows = -(-(die[2] - die[0]) // (10 * units)), -(-(die[3] - die[1]) // (10 * units))
    cell_w, cell_h = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    windows = {}
    nets = section(text, "NETS")
    out, faults, report = [], [], []
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        if name not in changes:
            if name in base and statement != base[name]:
                faults.append(f"{name} is not changed by the patch but differs from the start")
            out.append(statement)
            continue
        if name not in routed and name not in tapped:
            faults.append(f"{name} is missing from the routed DEF")
            continue
        head, _ = split_net(statement)
        if name in tapped:
            elements = route_elements(split_net(base[name])[1])
            for tap in tapped[name]:
                if tap not in routed:
                    faults.append(f"{tap} of {name} is missing from the routed DEF")
                    continue
                _, routing = split_net(routed[tap])
                if not routing:
                    faults.append(f"{tap} of {name} is not routed")
                    continue
                # The pieces inside the session's pin lie on the net's own
                # wire already: the via or wire that reaches it stays
                layer, box = tap_boxes[tap]
                for element in route_elements(routing):
                    inside = all(kind != "via" and layers[0] == layer and
                                 shape[0] >= box[0] - 30 and shape[2] <= box[2] + 30 and
                                 shape[1] >= box[1] - 30 and shape[3] <= box[3] + 30
                                 for kind, layers, shape in element_shapes(element, units, vias))
                    if not inside:
                        elements.append(element)
        else:
            _, routing = split_net(routed[name])
            elements = route_elements(routing) if routing else []
        now = shapes_by_layer(elements, units, vias)
        start = shapes_by_layer(route_elements(split_net(base[name])[1]), units, vias) if name in base else set()
        def on_held(shape):
            return bool(set(shape[1]) & held) and (shape[0] != "via" or set(shape[1]) <= held | {"M4"} and
                                                  set(shape[1]) & held)
        added = {s for s in now - start if on_held(s)}
        removed = {s for s in start - now if on_held(s)}
        if added or removed:
            faults.append(f"{name}: {len(added)} shapes added and {len(removed)} removed on held layers")
        for shape in now - start:
            box = shape[2]
            for column in range(int(box[0] // cell_w), min(columns - 1, int(box[2] // cell_w)) + 1):
                for row in range(int(box[1] // cell_h), min(rows - 1, int(box[3] // cell_h)) + 1):
                    windows.setdefault((column, row), set()).add(name)
        layers = sorted({layer for s in now - start for layer in s[1]})
        report.append(f"{name:32s} {changes[name]:5s} new shapes {len(now - start):4d} "
                      f"kept {len(now & start):4d} on {' '.join(layers) if layers else '-'}")
        out.append(join_net(head, elements))
    nets_text = f"NETS {len(out)} ;\n" + "".join(out) + "END NETS\n"
    text = text[:nets.start()] + nets_text + text[nets.end():]
    open(args.output, "w").write(text)
    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py splice: changed nets after the route\n")
        handle.write("\n".join(report) + "\n")
        for fault in faults:
            handle.write(f"FAULT {fault}\n")
    with open(args.windows, "w") as handle:
        handle.write("# Generated by scripts/eco_wiring.py splice: DRC windows that hold new wire\n")
        handle.write(f"# grid {columns} x {rows} cells of {cell_w / units:.2f} x {cell_h / units:.2f} um; "
                     "column row centre_x centre_y nets\n")
        for (column, row), names in sorted(windows.items()):
            handle.write(f"{column} {row} {(column + 0.5) * cell_w / units:.1f} {(row + 0.5) * cell_h / units:.1f} "
                         f"{' '.join(sorted(names))}\n")
    for fault in faults:
        print(f"eco_wiring: {fault}", file=sys.stderr)
    print(f"eco_wiring: {len(report)} changed nets spliced, {len(faults)} faults, new wire in {len(windows)} windows")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    hold = sub.add_parser("hold")
    hold.add_argument("--def", dest="def_file", required=True)
    hold.add_argument("--base-def", required=True)
    hold.add_argument("--changes", required=True)
    hold.add_argument("--tech-lef", required=True)
    hold.add_argument("--lef", action="append", required=True)
    hold.add_argument("--output", required=True)
    hold.add_argument("--report", required=True)
    hold.add_argument("--fresh", required=True)
    hold.add_argument("--taps", required=True)
    hold.add_argument("--kept", required=True)
    hold.add_argument("--block", required=True)
    splice = sub.add_parser("splice")
    splice.add_argument("--def", dest="def_file", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--base-def", required=True)
    splice.add_argument("--changes", required=True)
    splice.add_argument("--tech-lef", required=True)
    splice.add_argument("--held-layers", required=True)
    splice.add_argument("--taps", required=True)
    splice.add_argument("--kept", required=True)
    splice.add_argument("--windows", required=True)
    splice.add_argument("--output", required=True)
    splice.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return {"hold": command_hold, "splice": command_splice}[args.command](args)
    except WiringError as error:
        print(f"eco_wiring: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
