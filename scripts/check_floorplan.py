#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed tile against its floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

from check_report import Unreadable as ListUnreadable
from used_spares import read_used

UTILIZATION_TOLERANCE = 3.0
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^\\?spare_")
LAYER_NUMBER = re.compile(r"^M(\d+)$")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file, braces kept as lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"setting {name} is missing from the flow settings")
    return settings[name]


def lef_paths(settings_path):
    """LEF files that the settings name, with the platform folder resolved."""
    text = open(settings_path).read()
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    paths = re.findall(r"\$platform_dir(/lef/\S+\.lef)", text)
    if not paths:
        raise Unreadable("the flow settings name no LEF files")
    return [platform + path for path in paths]


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"LEF {path} not found")
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable("DEF has no rows")
    design["rows"] = [tuple(int(value) / scale for value in row[:2]) + (int(row[2]), int(row[4]) / scale)
                      for row in rows]

    design["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], None, None, None)

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            design["pins"][name.group(1)] = ("supply", layer.group(1) if layer else None, None)
            continue
        if not layer or not place:
            design["pins"][name.group(1)] = (None, None, None)
            continue
        box = [int(value) / scale for value in layer.groups()[1:]]
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        design["pins"][name.group(1)] = ("signal", layer.group(1),
                                         (x + box[0], y + box[1], x + box[2], y + box[3]))

    design["nets"] = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        design["nets"][name.group(1)] = (pins, layers)

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|V\d+)", section(text, "SPECIALNETS")))

    design["blockages"] = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for entry in section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" in entry:
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    design["blockages"].append([int(value) / scale for value in rect])
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def bus_bits(pins, bus):
    bits = []
    for name in pins:
        match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def expand(pins, names):
    ports = []
    for name in names:
        ports += bus_bits(pins, name[:-3]) if name.endswith("[*]") else [name]
    return ports


def edge_of(box, die):
    low_x, low_y, high_x, high_y = die
    if box[0] <= low_x:
        return "west"
    if box[2] >= high_x:
        return "east"
    if box[1] <= low_y:
        return "south"
    if box[3] >= high_y:
        return "north"
    return "inside"


def check_utilization(design, sizes, settings):
    heights = sorted({round(y, 3) for _, y, _, _ in design["rows"]})
    if len(heights) < 2:
        raise Unreadable("DEF has fewer than two rows")
    row_height = heights[1] - heights[0]
    core_area = sum(sites * step * row_height for _, _, sites, step in design["rows"])
    cell_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in sizes:
            raise Unreadable(f"component {name} has master {master}, which no LEF holds")
        width, height_um = sizes[master]
        cell_area += width * height_um
    utilization = 100.0 * cell_area / core_area
    target = float(setting(settings, "utilization"))
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    return ok, f"utilization {utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}"


def check_bus_edge(design, bus, edge, layer, along):
    ports = bus_bits(design["pins"], bus)
    if not ports:
        return False, f"{bus}: no ports"
    misses = []
    positions = []
    for port in ports:
        kind, pin_layer, box = design["pins"][port]
        if box is None:
            misses.append(f"{port} unplaced")
            continue
        if pin_layer != layer or edge_of(box, design["die"]) != edge:
            misses.append(f"{port} on {pin_layer} at the {edge_of(box, design['die'])} edge")
        positions.append((box[0] + box[2]) / 2 if along == "x" else (box[1] + box[3]) / 2)
    if positions != sorted(positions):
        misses.append("bits out of order")
    detail = f"{bus}: {len(ports)} pins on {layer} at the {edge} edge in bit order"
    return not misses, detail if not misses else f"{detail}; misses: {', '.join(misses[:5])}"


def check_control_pins(design, settings):
    layer = setting(settings, "south_pin_layer")
    ports = expand(design["pins"], setting(settings, "control_pins"))
    operands = [design["pins"][port][2] for port in bus_bits(design["pins"], "b_data")]
    operand_start = min(box[0] for box in operands if box) if operands else float("inf")
    misses = []
    for port in ports:
        if port not in design["pins"] or design["pins"][port][2] is None:
            misses.append(f"{port} missing or unplaced")
            continue
        _, pin_layer, box = design["pins"][port]
        if pin_layer != layer or edge_of(box, design["die"]) != "south" or box[2] > operand_start:
            misses.append(f"{port} on {pin_layer} at x {box[0]:.2f}")
    detail = f"control: {len(ports)} pins on {layer} at the west end of the south edge"
    return not misses, detail if not misses else f"{detail}; misses: {', '.join(misses[:5])}"


def check_layers(design, settings):
    top = setting(settings, "top_signal_layer")
    limit = int(LAYER_NUMBER.match(top).group(1))
    ranges = [setting(settings, name) for name in ("signal_layers", "clock_layers")]
    misses = [f"range {value} ends above {top}" for value in ranges
              if int(LAYER_NUMBER.match(value.split("-")[1]).group(1)) > limit]

    def above(layer):
        match = re.match(r"^[MV](\d+)$", layer)
        return match and int(match.group(1)) > limit

    misses += [f"pin {name} on {layer}" for name, (_, layer, _) in design["pins"].items() if layer and above(layer)]
    misses += [f"net {name} on {layer}" for name, (_, layers) in design["nets"].items()
               for layer in layers if above(layer)]
    misses += [f"supply on {layer}" for layer in design["special_layers"] if above(layer)]
    detail = f"layers: signals, pins and supplies on {top} and below"
    return not misses, detail if not misses else f"{detail}; misses: {', '.join(misses[:5])}"


def check_scan_chains(design, settings, used=None):
    chains = int(setting(settings, "scan_chains"))
    components = design["components"]
    flops = {name for name, (master, *_rest) in components.items() if SCAN_FLOP.match(master)}
    # Spare flops stay off the chains until a fix uses them (specification,
    # section 9.6): counted apart, and never taken as a chain's next stop.
    # Those that an ECO's list names are scan flops of the chains.
    spares = {name for name in flops if SPARE.match(name) and name.replace("\\", "") not in (used or ())}
    connected = {name for name in flops if SPARE.match(name)} - spares
    flops -= spares
    loads = {}
    for net, (pins, _) in design["nets"].items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
    net_of_output = {}
    for net, pins in loads.items():
        for instance, pin in pins:
            if instance in components and pin in ("Y", "QN"):
                net_of_output[(instance, pin)] = net

    def next_stops(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        stops, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin))
                elif instance in flops and pin == "SI":
                    stops.append(("flop", instance))
                elif BUFFER_MASTERS.match(components.get(instance, ("",))[0]) and pin == "A":
                    if (instance, "Y") in net_of_output:
                        pending.append(net_of_output[(instance, "Y")])
        return stops

    pin_nets = {pin: net for net, pins in loads.items() for instance, pin in pins if instance == "PIN"}
    visited = set()
    misses = []
    lengths = []
    for chain in range(chains):
        start = pin_nets.get(f"scan_in[{chain}]")
        if start is None:
            misses.append(f"scan_in[{chain}] drives nothing")
            continue
        net, length = start, 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                misses.append(f"chain {chain} branches or breaks after {length} flops ({len(stops)} next stops)")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    misses.append(f"chain {chain} ends at {name}")
                break
            if name in visited:
                misses.append(f"chain {chain} meets {name} twice")
                break
            visited.add(name)
            length += 1
            net = net_of_output.get((name, "QN"))
            if net is None:
                misses.append(f"chain {chain} stops at {name}, whose output drives nothing")
                break
        lengths.append(length)
    unchained = flops - visited
    if unchained:
        misses.append(f"{len(unchained)} scan flops on no chain")
    found = {name.replace("\\", "") for name in connected}
    absent = sorted(name for name, entry in (used or {}).items() if SCAN_FLOP.match(entry["master"]) and name not in found)
    if absent:
        misses.append(f"used spare flops {', '.join(absent[:5])} are no scan flops of the layout")
    plain = [name for name, (master, *_rest) in components.items() if master.startswith("DFF")]
    if plain:
        misses.append(f"{len(plain)} flops without scan")
    detail = (f"scan: {chains} chains of {', '.join(map(str, lengths))} flops, {len(flops)} scan flops"
              f"{f' ({len(connected)} of them used spares)' if connected else ''}; "
              f"{len(spares)} spare flops, off the chains, not counted")
    return not misses, detail if not misses else f"{detail}; misses: {'; '.join(misses[:5])}"


def check_keepouts(design, sizes):
    low_x = min(x for x, _, _, _ in design["rows"])
    low_y = min(y for _, y, _, _ in design["rows"])
    high_x = max(x + sites * step for x, _, sites, step in design["rows"])
    high_y = max(y for _, y, _, _ in design["rows"]) + 0.27
    misses = []
    for name, (master, x, y, _) in design["components"].items():
        if x is None:
            misses.append(f"{name} unplaced")
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        if box[0] < low_x - 1e-6 or box[1] < low_y - 1e-6 or box[2] > high_x + 1e-6 or box[3] > high_y + 1e-6:
            misses.append(f"{name} outside the rows")
        for blockage in design["blockages"]:
            if box[0] < blockage[2] and box[2] > blockage[0] and box[1] < blockage[3] and box[3] > blockage[1]:
                misses.append(f"{name} in the placement blockage at {blockage[0]:.1f}, {blockage[1]:.1f}")
    detail = f"keep-outs: {len(design['components'])} cells inside the rows, {len(design['blockages'])} placement blockages"
    return not misses, detail if not misses else f"{detail}; misses: {', '.join(misses[:5])}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--used", help="the ECO's list of the spares that it connected")
    arguments = parser.parse_args()

    try:
        used = read_used(arguments.used) if arguments.used else None
        settings = read_settings(arguments.settings)
        sizes = read_macro_sizes(lef_paths(arguments.settings))
        design = read_def(arguments.def_file)
        results = [
            check_utilization(design, sizes, settings),
            check_bus_edge(design, "a_data", "west", setting(settings, "west_pin_layer"), "y"),
            check_bus_edge(design, "b_data", "south", setting(settings, "south_pin_layer"), "x"),
            check_bus_edge(design, "c_data", "east", setting(settings, "east_pin_layer"), "y"),
            check_control_pins(design, settings),
            check_layers(design, settings),
            check_scan_chains(design, settings, used),
            check_keepouts(design, sizes),
        ]
    except (OSError, Unreadable, ListUnreadable, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL unreadable: {error}")
        return 2

    for ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {detail}")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
