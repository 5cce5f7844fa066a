#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed cells of a final layout by class
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import check_report
from used_spares import read_used

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")

# Instance names that the flow's own scripts and the repair commands give
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_EN_PORT = re.compile(r"^scan_en_port\d*$")
LOCKUP = re.compile(r"^scan_lockup_\d+$")
BROADCAST = re.compile(r"^(stall|rst|ctl_\d+)_tile_")
PLANNED = re.compile(r"^([ab]|c)_tree_\d+_")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_tile_|clk_trunk|clk_registers_|clk_broadcast_|axi_clk_delay_"
                         r"|broadcast_clock_gate_)")
GATE_ENABLE = re.compile(r"^root_gate_")
DESIGN_REPAIR = re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d+$")
SETUP_REPAIR = re.compile(r"^(rebuffer|remap|split|clone|gate_clone|sizeup)\d+$")
SPARE = re.compile(r"^spare_")

CLOCK_PORTS = ("clk", "axi_clk")
OPERAND_PINS = re.compile(r"^[ab]_data\[")
RESULT_PINS = re.compile(r"^c_data\[")

# Rows of the table: key, label
CLASSES = [
    ("registers", "Registers (scan flops)"),
    ("logic", "Logic from synthesis"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("clock_gates", "Clock gates"),
    ("scan", "Scan-only cells"),
    ("port_buffers", "Port buffers"),
    ("broadcast", "Broadcast trees (stall, rst, ctl)"),
    ("chains", "Operand and result chains (planned)"),
    ("repeaters", "Operand and result repeaters"),
    ("hold", "Hold buffers"),
    ("repair", "Other repair cells"),
    ("spares", "Spare cells for metal-only ECOs"),
    ("taps", "Tap cells"),
]

SUBCLASSES = {
    "scan": [("scan_en", "scan_en port buffer and tree"), ("lockup", "lockup latches"),
             ("scan_links", "buffers on chain links")],
    "chains": [("operand", "to the tiles' a_data and b_data"), ("result", "from the tiles' c_data")],
    "repeaters": [("operand", "to the tiles' a_data and b_data"), ("result", "from the tiles' c_data")],
    "hold": [("inputs", "behind input ports"), ("scan_links", "on chain links"), ("tiles", "into tile pins"),
             ("other", "between registers")],
    "repair": [("design", "slew, load and wire length"), ("setup", "setup: rebuffered and restructured")],
    "clock_gates": [("gates", "gates"), ("enable", "root gate enable cells")],
}

# Spares that an ECO connected join the class of their use, as a subclass
USED = ("used_spares", "spare cells that an ECO connected")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size and output pins of every macro."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not sizes:
        raise Unreadable("the LEF files give no macro sizes")
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components {name: master}, and nets as lists of (instance or PIN, pin)."""
    components = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[unescape(match.group(1))] = match.group(2)
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = unescape(stripped.split()[1])
                nets[net] = []
                connections = True
            if net is None or not connections:
                continue
            head = stripped.split(" + ", 1)[0] if " + " in stripped else stripped
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[net].append((unescape(instance), unescape(pin)))
            if stripped.startswith("+") or " + " in stripped or stripped.endswith(";"):
                connections = False
    if not components or not nets:
        raise Unreadable(f"{path} has no components or no nets")
    return components, nets


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, components, nets, outputs, macro):
        self.components = components
        self.macro = macro
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_net = defaultdict(dict)
        self.input_net = defaultdict(dict)
        self.port_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    # A port drives its net unless it is an output of the block
                    self.loads[net].append(("PIN", pin))
                    self.port_net[pin] = net
                    continue
                master = components.get(instance)
                if master is None:
                    raise Unreadable(f"net {net} names {instance}, which is not a component")
                if pin in outputs[master]:
                    self.driver[net] = (instance, pin)
                    self.output_net[instance][pin] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.input_net[instance][pin] = net
        for net in list(self.loads):
            if net not in self.driver:
                ports = [pin for instance, pin in self.loads[net] if instance == "PIN"]
                if ports:
                    self.driver[net] = ("PIN", ports[0])
                    self.loads[net] = [load for load in self.loads[net] if load != ("PIN", ports[0])]

    def master(self, instance):
        return self.components[instance]

    def is_repeater(self, instance):
        return instance != "PIN" and bool(REPEATER.match(self.master(instance)))

    def repeater_output(self, instance):
        nets = list(self.output_net[instance].values())
        return nets[0] if nets else None

    def root(self, instance):
        """Driver that is no buffer or inverter, up from a repeater: (instance, pin)."""
        seen = set()
        while True:
            nets = list(self.input_net[instance].values())
            if not nets or nets[0] not in self.driver:
                return (instance, None)
            source = self.driver[nets[0]]
            if source[0] == "PIN" or not self.is_repeater(source[0]) or source[0] in seen:
                return source
            seen.add(source[0])
            instance = source[0]

    def sinks(self, instance):
        """Loads that are no buffers or inverters, down from a repeater."""
        found = []
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.repeater_output(current)
            if net is None:
                continue
            for load in self.loads[net]:
                if load[0] != "PIN" and self.is_repeater(load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
        return found

    def fanout_cone(self, net, through):
        """Instances reached from a net through cells that 'through' accepts."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in self.loads[current]:
                if instance == "PIN" or instance in found or not through(instance, pin):
                    continue
                found.add(instance)
                stack.extend(self.output_net[instance].values())
        return found


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(layout, used=()):
    """{instance: (class, subclass)} for every placed cell but the blocks and
    the fill. The spares in used are classed by their use."""
    components = layout.components
    classes = {}

    def clock_through(instance, pin):
        master = layout.master(instance)
        return bool(REPEATER.match(master)) or (bool(CLOCK_GATE.match(master)) and pin == "CLK")

    clock_cells = set()
    for port in CLOCK_PORTS:
        if port in layout.port_net:
            clock_cells |= layout.fanout_cone(layout.port_net[port], clock_through)

    scan_enable = set()
    if "scan_en" in layout.port_net:
        scan_enable = layout.fanout_cone(layout.port_net["scan_en"], lambda instance, pin: layout.is_repeater(instance))

    for instance, master in components.items():
        if master == layout.macro or FILL.match(master):
            continue
        if TAP.match(master):
            classes[instance] = ("taps", None)
        elif SPARE.match(instance) and instance not in used:
            classes[instance] = ("spares", None)
        elif HOLD.match(instance):
            classes[instance] = ("hold", hold_place(layout, instance))
        elif CLOCK_GATE.match(master):
            classes[instance] = ("clock_gates", "gates")
        elif GATE_ENABLE.match(instance):
            classes[instance] = ("clock_gates", "enable")
        elif instance in clock_cells or CLOCK_NAMES.match(instance):
            classes[instance] = ("clock_tree", None)
        elif LOCKUP.match(instance):
            classes[instance] = ("scan", "lockup")
        elif SCAN_EN_PORT.match(instance) or instance in scan_enable:
            classes[instance] = ("scan", "scan_en")
        elif PORT_BUFFER.match(instance):
            classes[instance] = ("port_buffers", None)
        elif BROADCAST.match(instance):
            classes[instance] = ("broadcast", None)
        elif PLANNED.match(instance):
            classes[instance] = ("chains", "result" if instance.startswith("c_") else "operand")
        elif FLOP.match(master) or LATCH.match(master):
            classes[instance] = ("registers", None)
        elif DESIGN_REPAIR.match(instance) or SETUP_REPAIR.match(instance):
            classes[instance] = repair_place(layout, instance)
        else:
            classes[instance] = ("logic", None)
    for instance in used:
        if instance in classes and classes[instance][1] is None:
            classes[instance] = (classes[instance][0], USED[0])
    return classes


def read_level_use(path, components):
    """Names of an ECO's used spares, each a spare cell of the level."""
    used = set(read_used(path))
    strays = sorted(name for name in used if name not in components or not SPARE.match(name))
    if strays:
        raise Unreadable(f"{path} lists {', '.join(strays[:5])}, which are no spare cells of the layout")
    return used


def path_ends(layout, instance):
    root = layout.root(instance)
    sinks = layout.sinks(instance)
    return root, sinks


def on_scan_link(layout, root, sinks):
    return bool(sinks) and all(pin == "SI" or (instance == "PIN" and pin.startswith("scan_out"))
                               for instance, pin in sinks)


def on_tile_pins(layout, loads, pattern):
    return any(instance != "PIN" and layout.master(instance) == layout.macro and pattern.match(pin)
               for instance, pin in loads)


def hold_place(layout, instance):
    root, sinks = path_ends(layout, instance)
    if root[0] == "PIN" or PORT_BUFFER.match(root[0]):
        return "inputs"
    if on_scan_link(layout, root, sinks):
        return "scan_links"
    if any(load[0] != "PIN" and layout.master(load[0]) == layout.macro for load in sinks):
        return "tiles"
    return "other"


def repair_place(layout, instance):
    kind = "design" if DESIGN_REPAIR.match(instance) else "setup"
    if not layout.is_repeater(instance):
        return ("repair", kind)
    root, sinks = path_ends(layout, instance)
    if on_tile_pins(layout, sinks, OPERAND_PINS):
        return ("repeaters", "operand")
    if root[0] != "PIN" and layout.master(root[0]) == layout.macro and RESULT_PINS.match(root[1] or ""):
        return ("repeaters", "result")
    if root == ("PIN", "scan_en"):
        return ("scan", "scan_en")
    if on_scan_link(layout, root, sinks):
        return ("scan", "scan_links")
    return ("repair", kind)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def tally(classes, components, sizes):
    counts = defaultdict(lambda: [0, 0.0])
    for instance, (name, sub) in classes.items():
        area = sizes[components[instance]]
        for key in ((name, None), (name, sub)) if sub else ((name, None),):
            counts[key][0] += 1
            counts[key][1] += area
    return counts


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def level_summary(layout, classes, sizes):
    counts = tally(classes, layout.components, sizes)
    fill = [master for master in layout.components.values() if FILL.match(master)]
    blocks = [master for master in layout.components.values() if master == layout.macro]
    standard = [instance for instance, (name, _) in classes.items() if name != "taps"]
    return {
        "counts": counts,
        "fill": (len(fill), sum(sizes[master] for master in fill)),
        "blocks": len(blocks),
        "standard": (len(standard), sum(sizes[layout.components[i]] for i in standard)),
    }


def table(levels):
    names = list(levels)
    header = ["Class"] + [f"{name} {column}" for name in names for column in ("cells", "um2")]
    rows = []
    for key, label in CLASSES:
        cells = []
        present = False
        for name in names:
            count, total = levels[name]["counts"].get((key, None), (0, 0.0))
            present |= count > 0
            cells += [number(count), area(total)]
        if not present:
            continue
        rows.append([label] + cells)
        for sub, sublabel in SUBCLASSES.get(key, []) + [USED]:
            values = [levels[name]["counts"].get((key, sub), (0, 0.0)) for name in names]
            if all(count == 0 for count, _ in values):
                continue
            rows.append([f"\\  of which {sublabel}"] +
                        [text for count, total in values for text in (number(count), area(total))])
    rows.append(["Standard cells without taps"] +
                [text for name in names for text in (number(levels[name]["standard"][0]), area(levels[name]["standard"][1]))])
    rows.append(["Fill and decap, left out"] +
                [text for name in names for text in (number(levels[name]["fill"][0]), area(levels[name]["fill"][1]))])
    return rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Placed cells of final layouts by class, as an RST table.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="dpa_tile")
    parser.add_argument("--instances", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="write each cell's class of level NAME to FILE")
    parser.add_argument("--used", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="the ECO's list of the spares of level NAME that it connected")
    arguments = parser.parse_args()

    try:
        unknown = sorted({level for level, _ in arguments.used} - {name for name, _ in arguments.level})
        if unknown:
            raise Unreadable(f"--used names {', '.join(unknown)}, which no --level gives")
        sizes, outputs = read_lef(arguments.lef)
        levels = {}
        for name, path in arguments.level:
            components, nets = read_def(path)
            missing = sorted({master for master in components.values() if master not in sizes})
            if missing:
                raise Unreadable(f"{path} places {', '.join(missing[:5])}, which no LEF holds")
            layout = Layout(components, nets, outputs, arguments.macro)
            used = set()
            for level, file_name in arguments.used:
                if level == name:
                    used |= read_level_use(file_name, components)
            classes = classify(layout, used)
            levels[name] = level_summary(layout, classes, sizes)
            for level, file_name in arguments.instances:
                if level == name:
                    with open(file_name, "w") as handle:
                        for instance in sorted(classes):
                            cls, sub = classes[instance]
                            handle.write(f"{instance} {layout.components[instance]} {cls} {sub or '-'} "
                                         f"{sizes[layout.components[instance]]:.5f}\n")
    except (OSError, Unreadable, check_report.Unreadable) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1

    print(".. Generated by scripts/cell_classes.py from " + ", ".join(os.path.relpath(path) for _, path in arguments.level))
    print()
    print(table(levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
