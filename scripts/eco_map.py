#!/usr/bin/env python3
# ============================================================================
# eco_map.py : patch netlist onto spare cells, clocks and chains
# ============================================================================

import argparse
import glob
import math
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
BUFFERS = re.compile(r"^(BUF|HB)")
SPARE = re.compile(r"^spare_(\w+)_(flop_\d|xor|and_or_invert|or_and_invert|nand|nor|buffer|inverter_\d|tie_high|tie_low)$")
ROLE_MASTER = {"AOI22": "AOI22x1", "OAI22": "OAI22x1", "NAND2": "NAND2x1", "NOR2": "NOR2x1", "INV": "INVx1"}


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist, places and cell functions
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise MapError(f"{path}: no module header")
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(.*?);", text, re.M | re.S):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    insts, drivers, loads = {}, {}, {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net.strip()}
        name = plain(name)
        insts[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("PORT", port)
    return ports, insts, drivers, loads


def read_places(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise MapError(f"{path}: no COMPONENTS section")
    upper, low = set(), {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", nets.group(1), re.M | re.S):
        if re.search(r"\b(M[5-9])\b", rest):
            upper.add(plain(name))
        segments = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\b(M[234]) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", rest):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if abs(x2 - x1) + abs(y2 - y1) >= 400:
                segments.append((layer, min(x1, x2) / 1000.0, min(y1, y2) / 1000.0,
                                 max(x1, x2) / 1000.0, max(y1, y2) / 1000.0))
        low[plain(name)] = segments
    places = {"_upper": upper, "_low": low}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(1), re.M | re.S):
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if found:
            places[plain(name)] = (int(found.group(1)) / 1000.0, int(found.group(2)) / 1000.0)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for name, rest in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section.group(1), re.M | re.S):
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if found:
            pins[plain(name)] = (int(found.group(1)) / 1000.0, int(found.group(2)) / 1000.0)
    return places, pins


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if found and cell and pin:
                functions[(cell, pin)] = found.group(1)
    if not functions:
        raise MapError("no cell function read from the Liberty files")
    return functions


def python_function(text):
    text = re.sub(r"!\s*\(", " MASK ^ (", text)
    text = re.sub(r"!\s*(\w+)", r" (MASK ^ \1)", text)
    return compile(text.replace("*", " & ").replace("+", " | ").strip(), "cell", "eval")


# ----------------------------------------------------------------------------
# Signatures: every net's value over random ports and register states
# ----------------------------------------------------------------------------

class Signatures:
    def __init__(self, ports, insts, drivers, functions, seed=1):
        self.insts, self.drivers, self.functions = insts, drivers, functions
        self.random = random.Random(seed)
        self.values, self.state, self.compiled = {}, {}, {}
        for port, kind in sorted(ports.items()):
            if kind == "input":
                self.values[port] = self.random.getrandbits(WIDTH)

    def register_state(self, inst):
        if inst not in self.state:
            self.state[inst] = self.random.getrandbits(WIDTH)
        return self.state[inst]

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None:
                self.values[net] = 0
                stack.pop()
                continue
            inst, pin = driver
            master, pins = self.insts[inst]
            if master.startswith("TIEHI"):
                self.values[net] = MASK
            elif master.startswith("TIELO"):
                self.values[net] = 0
            elif master.startswith(("SDF", "DFF")):
                state = self.register_state(inst)
                self.values[net] = state ^ MASK if pin == "QN" else state
            elif (master, pin) not in self.functions:
                self.values[net] = self.random.getrandbits(WIDTH)
            else:
                missing = [source for p, source in pins.items() if p not in OUTPUTS and source not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = python_function(self.functions[key])
                inputs = {p: self.values[source] for p, source in pins.items() if p not in OUTPUTS}
                inputs["MASK"] = MASK
                try:
                    self.values[net] = eval(self.compiled[key], {}, inputs) & MASK
                except NameError:
                    # Functions of internal state (latches) stand for free values
                    self.values[net] = self.random.getrandbits(WIDTH)
            stack.pop()
        return self.values[name]


# ----------------------------------------------------------------------------
# The patch description
# ----------------------------------------------------------------------------

def read_patch(path):
    patch = {"input": [], "flop": [], "gate": [], "connect": [], "rewire": []}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind, _, rest = line.partition(" ")
        rest = rest.strip()
        if kind == "input":
            name, _, expression = rest.partition(" ")
            patch["input"].append((name, expression.strip()))
        elif kind == "flop":
            name, clock, register = rest.split()
            patch["flop"].append((name, clock, register))
        elif kind == "gate":
            fields = rest.split()
            pins = dict(field.split("=", 1) for field in fields[2:])
            patch["gate"].append((fields[0], fields[1], pins))
        elif kind == "connect":
            target, source = rest.split()
            patch["connect"].append((target, source))
        elif kind == "rewire":
            target, _, source = rest.rpartition(" ")
            patch["rewire"].append((target.strip(), source))
        else:
            raise MapError(f"{path} line {number}: unknown statement {kind}")
    return patch


class Design:
    def __init__(self, args):
        self.ports, self.insts, self.drivers, self.loads = read_netlist(args.netlist)
        self.places, self.pin_places = read_places(args.def_file)
        self.upper = self.places.pop("_upper")
        self.array = None
        if args.tile_lef:
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(args.tile_lef).read())
            width, height = float(size.group(1)), float(size.group(2))
            tiles = [self.places[name] for name, (master, _) in self.insts.items() if master == "dpa_tile"]
            if tiles:
                self.array = (min(t[0] for t in tiles), min(t[1] for t in tiles),
                              max(t[0] for t in tiles) + width, max(t[1] for t in tiles) + height)
        self.low_wire = self.places.pop("_low")
        functions = read_functions([path for pattern in args.liberty for path in glob.glob(pattern)])
        self.signatures = Signatures(self.ports, self.insts, self.drivers, functions)
        self.registers = {}
        for inst, (master, pins) in self.insts.items():
            if master.startswith("SDF") and not SPARE.match(inst):
                self.registers[re.sub(r"\$.*$", "", inst)] = inst

    def register(self, name):
        inst = self.registers.get(name)
        if inst is None:
            raise MapError(f"no register {name} in the netlist")
        return inst

    def d_net(self, name):
        return self.insts[self.register(name)][1]["D"]

    def driver_pin_net(self, name, pin):
        inst, _ = self.drivers[self.d_net(name)]
        net = self.insts[inst][1].get(pin)
        if net is None:
            raise MapError(f"the cell {inst} that drives {name}'s D has no pin {pin}")
        return inst, net

    def evaluate(self, expression):
        scope = {
            "port": lambda name: self.signatures.net(name),
            "reg": lambda name: self.signatures.register_state(self.register(name)),
            "d": lambda name: self.signatures.net(self.d_net(name)),
            "pin": lambda name, pin: self.signatures.net(self.driver_pin_net(name, pin)[1]),
        }
        return eval(expression, {"__builtins__": {}}, scope) & MASK

    def place_of(self, inst):
        if inst == "PORT":
            return None
        return self.places.get(inst)

    def net_places(self, net):
        points = []
        driver = self.drivers.get(net)
        if driver and driver[0] == "PORT":
            if driver[1] in self.pin_places:
                points.append(self.pin_places[driver[1]])
        elif driver and self.place_of(driver[0]):
            points.append(self.place_of(driver[0]))
        for inst, _ in self.loads.get(net, []):
            if self.place_of(inst):
                points.append(self.place_of(inst))
        return points

    def buffer_depth(self, net):
        depth = 0
        while True:
            driver = self.drivers.get(net)
            if not driver or driver[0] == "PORT":
                return depth
            master, pins = self.insts[driver[0]]
            if not BUFFERS.match(master):
                return depth
            depth += 1
            net = pins["A"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------------
# Spares, clocks and chains
# ----------------------------------------------------------------------------

def read_plan(path):
    spares, clusters = {}, {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cluster":
            clusters[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "cell":
            tied = {}
            for entry in fields[6:]:
                pin, _, net = entry.partition(":")
                if pin != "open":
                    tied[pin] = net
            spares[fields[1]] = {"master": fields[2], "place": (float(fields[3]), float(fields[4])),
                                 "cluster": list(clusters)[-1], "tied": tied}
    if not spares:
        raise MapError(f"{path}: no spare cell planned")
    return spares, clusters


def clock_root(design, net):
    """Port at the root of a clock net through buffers, inverters and clock
    gates, and whether a gate lies on the way."""
    gated = False
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            return None, gated
        if driver[0] == "PORT":
            return driver[1], gated
        master, pins = design.insts[driver[0]]
        if master.startswith("ICG"):
            gated = True
            net = pins["CLK"]
        elif "A" in pins and re.match(r"^(BUF|INV|HB|CKINV)", master):
            net = pins["A"]
        else:
            return None, gated
    return None, gated


def leaf_nets(design):
    leaves = {}
    for inst, (master, pins) in design.insts.items():
        if master.startswith("SDF") and not SPARE.match(inst) and "CLK" in pins:
            leaves.setdefault(pins["CLK"], []).append(inst)
    return leaves


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def map_patch(design, patch, spares, clusters, report):
    edits, used, roles = [], {}, {}
    taken = set()

    def spare_nearest(master_prefix, point):
        choices = [(distance(cell["place"], point), name) for name, cell in spares.items()
                   if name not in taken and cell["master"].startswith(master_prefix)]
        if not choices:
            raise MapError(f"no free spare {master_prefix} left")
        return min(choices)[1]

    # Inputs by function
    inputs = {}
    candidates = {}
    for name, expression in patch["input"]:
        want = design.evaluate(expression)
        nets = [net for net in list(design.drivers) if design.signatures.net(net) == want]
        # A port is tapped behind its buffer, and no spare's tie serves
        nets = [net for net in nets if not net.startswith("spare_") and design.drivers.get(net, ("",))[0] != "PORT"]
        if not nets:
            raise MapError(f"input {name}: no net has the function {expression}")
        candidates[name] = nets
        report.append(f"input {name:18s} {len(nets)} nets match: {' '.join(sorted(nets)[:6])}")

    # The change's centre: where the nets that it taps lie
    change = centre([p for nets in candidates.values() for net in nets[:1] for p in design.net_places(net)])
    report.append(f"centre of the tapped nets ({change[0]:.1f}, {change[1]:.1f})")

    # Clusters nearest the change, as many as the patch's cells need
    needs = {}
    for _ in patch["flop"]:
        needs["SDF"] = needs.get("SDF", 0) + 1
    for _, role, _ in patch["gate"]:
        needs[ROLE_MASTER[role]] = needs.get(ROLE_MASTER[role], 0) + 1
    allowed, stock = [], {}
    for cluster in sorted(clusters, key=lambda c: distance(clusters[c], change)):
        if all(stock.get(master, 0) >= count for master, count in needs.items()):
            break
        allowed.append(cluster)
        for cell in spares.values():
            if cell["cluster"] == cluster:
                for master in needs:
                    if cell["master"].startswith(master):
                        stock[master] = stock.get(master, 0) + 1
    if not all(stock.get(master, 0) >= count for master, count in needs.items()):
        raise MapError("the spare clusters hold too few cells for the patch")
    for name in list(spares):
        if spares[name]["cluster"] not in allowed:
            del spares[name]
    report.append(f"clusters, nearest first: {' '.join(allowed)}")

    # Flops: the spare flop and free-running leaf of its clock that lie
    # nearest to each other and to the change
    leaves = leaf_nets(design)
    flop_spare, flop_clock = {}, {}
    for name, clock, register in patch["flop"]:
        best = None
        for leaf, sinks in leaves.items():
            root, gated = clock_root(design, leaf)
            if root != clock or gated:
                continue
            points = [design.places[s] for s in sinks if s in design.places]
            driver = design.drivers.get(leaf)
            if driver and driver[0] in design.places:
                points.append(design.places[driver[0]])
            for spare, cell in spares.items():
                if spare in taken or not cell["master"].startswith("SDF"):
                    continue
                reach = min(distance(cell["place"], p) for p in points)
                # A clock stub costs more than a data wire
                cost = 3 * reach + distance(cell["place"], change)
                if best is None or cost < best[3]:
                    best = (reach, spare, leaf, cost)
        if best is None:
            raise MapError(f"flop {name}: no free-running leaf of {clock}")
        reach, spare, leaf, _ = best
        taken.add(spare)
        flop_spare[name], flop_clock[name] = spare, leaf
        roles[spare] = name
        edits.append(("connect", spare, "CLK", leaf))
        report.append(f"flop  {name:18s} {spare} on {leaf} ({reach:.1f} um from its nearest sink or driver)")

    # Gates, nearest first from what each one connects
    gate_spare, gate_place = {}, {}
    net_of = {}
    for name, spare in flop_spare.items():
        net_of[f"{name}.QN"] = f"eco_{name}_n"
        edits.append(("connect", spare, "QN", f"eco_{name}_n"))
    for name, _, _ in patch["gate"]:
        net_of[name] = f"eco_{name}"

    def source_place(source):
        if source in flop_spare:
            return spares[flop_spare[source]]["place"]
        if source.endswith(".QN") and source[:-3] in flop_spare:
            return spares[flop_spare[source[:-3]]]["place"]
        if source in gate_place:
            return gate_place[source]
        if source in candidates:
            points = [p for net in candidates[source] for p in design.net_places(net)]
            return min(points, key=lambda p: distance(p, change)) if points else None
        return None

    pending = list(patch["gate"])
    while pending:
        pending.sort(key=lambda gate: -sum(1 for s in gate[2].values() if source_place(s)))
        name, role, pins = pending.pop(0)
        points = [source_place(s) for s in pins.values() if source_place(s)]
        for other, _, other_pins in patch["gate"]:
            if name in other_pins.values() and other in gate_place:
                points.append(gate_place[other])
        for target, source in patch["rewire"]:
            if source == name:
                points.append(design.places[design.register(re.search(r"'([^']+)'", target).group(1))])
        point = centre(points)
        if point is None:
            raise MapError(f"gate {name}: nothing placed to anchor it")
        spare = spare_nearest(ROLE_MASTER[role], point)
        taken.add(spare)
        gate_spare[name], gate_place[name] = spare, spares[spare]["place"]
        roles[spare] = name
        edits.append(("connect", spare, "Y", net_of[name]))
        report.append(f"gate  {name:18s} {role:5s} {spare} ({distance(point, spares[spare]['place']):.1f} um from its anchor)")

    # Inputs: of the matching nets, the one deepest behind buffers, then the nearest
    def resolve(source, at):
        if source in net_of:
            return net_of[source]
        if source in candidates:
            nets = candidates[source]
            def rank(net):
                # A net is tapped on its own wire below M5, M4 first
                near = 1e9
                for layer, x1, y1, x2, y2 in design.low_wire.get(net, []):
                    point = (min(max(at[0], x1), x2), min(max(at[1], y1), y2))
                    # Wire in the channels between tiles is crowded below M5
                    crowded = design.array and (design.array[0] <= point[0] <= design.array[2] and
                                                design.array[1] <= point[1] <= design.array[3])
                    near = min(near, distance(at, point) + (0 if layer == "M4" else 2.0) + (30.0 if crowded else 0.0))
                return (round(near / 3.0), -design.buffer_depth(net), near, net)
            return min(nets, key=rank)
        raise MapError(f"unknown source {source}")

    for name, role, pins in patch["gate"]:
        spare = gate_spare[name]
        for pin, source in pins.items():
            edits.append(("connect", spare, pin, resolve(source, gate_place[name])))
    for target, source in patch["connect"]:
        flop, pin = target.split(".")
        edits.append(("connect", flop_spare[flop], pin, resolve(source, spares[flop_spare[flop]]["place"])))

    # Existing pins that move onto patch nets
    for target, source in patch["rewire"]:
        found = re.match(r"d\('([^']+)'\)$", target)
        if found:
            inst, pin = design.register(found.group(1)), "D"
        else:
            found = re.match(r"pin\('([^']+)',\s*'(\w+)'\)$", target)
            if not found:
                raise MapError(f"rewire target {target} is not d() or pin()")
            inst, _ = design.driver_pin_net(found.group(1), found.group(2))
            pin = found.group(2)
        edits.append(("connect", inst, pin, net_of[source]))

    # Scan: each flop between two links of its own clock's chain, and its
    # scan enable from the nearest scan flop's
    scan_taken = set()
    for name, clock, register in patch["flop"]:
        spare = flop_spare[name]
        place = spares[spare]["place"]
        best = None
        for inst, (master, pins) in design.insts.items():
            if not master.startswith("SDF") or SPARE.match(inst) or inst not in design.places:
                continue
            root, _ = clock_root(design, pins["CLK"])
            if root != clock or inst in scan_taken:
                continue
            link = pins["SI"]
            # A link net that feeds this flop alone and has no wire above M4
            # is routed anew, and nothing else of the chain moves
            if len(design.loads.get(link, [])) != 1 or link in design.upper:
                continue
            reach = distance(place, design.places[inst])
            if best is None or reach < best[0]:
                best = (reach, inst, link, pins["SE"])
        if best is None:
            raise MapError(f"flop {name}: no scan link of {clock}")
        reach, follower, link, enable = best
        scan_taken.add(follower)
        edits.append(("connect", spare, "SI", link))
        edits.append(("connect", spare, "SE", enable))
        edits.append(("connect", follower, "SI", f"eco_{name}_n"))
        report.append(f"scan  {name:18s} from {link} ahead of {follower} ({reach:.1f} um), enable {enable}")

    return edits, roles, flop_spare, gate_spare


def write_used(argv):
    """The used spares' list: instance, master, role and the nets on the pins
    that the patch connected, from the final layout."""
    parser = argparse.ArgumentParser(prog="eco_map.py used")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)
    spares, _ = read_plan(args.plan)
    roles = {}
    for line in open(args.edits):
        fields = line.split()
        if fields and fields[0] == "role":
            roles[fields[1]] = fields[2]
    text = open(args.def_file).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    pins = {}
    for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", nets.group(1), re.M | re.S):
        head = rest.split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst in roles:
                pins.setdefault(inst, {})[pin] = plain(name)
    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/eco_map.py used: spare cells that the ECO connected\n")
        handle.write("# used instance master role pin:net ...\n")
        for inst in sorted(roles):
            if inst not in spares:
                print(f"eco_map: {inst} is not a planned spare", file=sys.stderr)
                return 1
            tied = spares[inst]["tied"]
            connected = [f"{pin}:{net}" for pin, net in sorted(pins.get(inst, {}).items()) if tied.get(pin) != net]
            if not connected:
                print(f"eco_map: {inst} has no connection in {args.def_file}", file=sys.stderr)
                return 1
            handle.write(f"used {inst} {spares[inst]['master']} {roles[inst]} {' '.join(connected)}\n")
    return 0


def write_renamed(argv):
    """The final netlist with each used spare flop under the name that its
    register has in the patched RTL's synthesis, for an equivalence tool
    that pairs registers by name."""
    parser = argparse.ArgumentParser(prog="eco_map.py rename")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)
    registers = {name: register for name, _, register in read_patch(args.patch)["flop"]}
    roles = {}
    for line in open(args.edits):
        fields = line.split()
        if fields and fields[0] == "role" and fields[2] in registers:
            roles[fields[1]] = registers[fields[2]]
    synthesis = open(args.synthesis).read()
    text = open(args.netlist).read()
    for spare, register in sorted(roles.items()):
        found = re.findall(rf"(\\{re.escape(register)}\$\S+)", synthesis)
        if len(set(found)) != 1:
            print(f"eco_map: {register} is not one register in {args.synthesis}", file=sys.stderr)
            return 1
        name = found[0]
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", lambda m: f"{m.group(1)}{name} {m.group(2)}", text)
        if count != 1:
            print(f"eco_map: {spare} is not one instance of {args.netlist}", file=sys.stderr)
            return 1
    open(args.output, "w").write(text)
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "used":
        return write_used(sys.argv[2:])
    if len(sys.argv) > 1 and sys.argv[1] == "rename":
        return write_renamed(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tile-lef")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        design = Design(args)
        patch = read_patch(args.patch)
        spares, clusters = read_plan(args.plan)
        report = []
        edits, roles, flops, gates = map_patch(design, patch, spares, clusters, report)
    except MapError as error:
        print(f"eco_map: {error}", file=sys.stderr)
        return 1

    with open(args.edits, "w") as handle:
        handle.write("# Generated by scripts/eco_map.py: pin moves of the patch, one a line\n")
        handle.write("# connect instance pin net\n")
        for kind, inst, pin, net in edits:
            handle.write(f"connect {inst} {pin} {net}\n")
        handle.write("# role instance role\n")
        for spare, role in sorted(roles.items()):
            handle.write(f"role {spare} {role}\n")
    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/eco_map.py: how the patch was mapped\n")
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
