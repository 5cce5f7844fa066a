#!/usr/bin/env python3
# ============================================================================
# describe_scan.py : scan chain description from a final netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

from check_report import Unreadable
from netlist import read_netlists
from scan_shift import Tracer, check_used_flops, coverage, coverage_text, read_description
from used_spares import read_used

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])L\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------

class Connectivity:
    """Loads and drivers of every net bit of a module, assigns included."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.aliases = {}
        for master, name, pins in module.instances:
            lower = modules.get(master)
            for pin, bits in pins.items():
                if lower is not None:
                    output = lower.ports.get(pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                for index, bit in enumerate(bits):
                    entry = (master, name, pin, index, pins)
                    (self.drivers if output else self.loads)[bit].append(entry)
        for left, right in module.assigns:
            self.loads[right].append(("assign", None, None, None, left))
            self.aliases[left] = right

    def driver(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise Unreadable(f"net {net} of {self.module.name} has {len(found)} drivers")
        return net, (found[0] if found else None)

    def clock_of(self, net):
        """Clock port that reaches a net through buffers, inverters and clock
        gates: (port, inverted, gates)."""
        inverted, gates = False, []
        for _ in range(256):
            net, found = self.driver(net)
            if found is None:
                if self.module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                    return net, inverted, gates
                raise Unreadable(f"clock net {net} of {self.module.name} has no driver")
            master, name, pin, _, pins = found
            if BUFFER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                net = pins["A"][0]
                inverted = not inverted
            elif CLOCK_GATE.match(master):
                gates.append(name)
                net = pins["CLK"][0]
            else:
                raise Unreadable(f"clock net {net} of {self.module.name} is driven by {name} ({master})")
        raise Unreadable(f"clock path of {self.module.name} does not end at a port")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Describer:
    """Follows each chain from its scan input to its scan output and records
    every scan cell, lockup latch, hardened block chain and inverter."""

    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.chains = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def next_stops(self, module_name, net, inverted):
        """Scan stops that a net reaches, each with the inverters on the way."""
        module = self.modules[module_name]
        connection = self.connect(module_name)
        found, pending, seen = [], [(net, inverted, [])], set()
        while pending:
            current, parity, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append({"kind": "port", "name": current, "inverted": parity, "inverters": inverters})
            for master, name, pin, index, pins in connection.loads.get(current, []):
                if master == "assign":
                    pending.append((pins, parity, inverters))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], parity, inverters))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], not parity, inverters + [name]))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append({"kind": "flop", "name": name, "master": master, "pins": pins,
                                  "inverted": parity, "inverters": inverters})
                elif LATCH.match(master) and pin == "D":
                    found.append({"kind": "latch", "name": name, "master": master, "pins": pins,
                                  "inverted": parity, "inverters": inverters})
                elif master in self.modules and pin == "scan_in":
                    width = len(pins["scan_in"])
                    found.append({"kind": "block", "name": name, "master": master, "pins": pins,
                                  "chain": width - 1 - index, "inverted": parity, "inverters": inverters})
        return found

    def clock(self, module_name, net):
        port, inverted, gates = self.connect(module_name).clock_of(net)
        return port, inverted, gates

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net, inverted, elements, visited = f"scan_in[{index}]", False, [], set()
        while True:
            found = self.next_stops(module_name, net, inverted)
            cells = [stop for stop in found if stop["kind"] != "port"]
            ends = [stop for stop in found if stop["kind"] == "port"]
            if not cells and len(ends) == 1:
                if ends[0]["name"] != f"scan_out[{index}]":
                    raise Unreadable(f"{module_name} chain {index} ends at {ends[0]['name']}")
                end = ends[0]
                break
            if len(cells) != 1:
                raise Unreadable(f"{module_name} chain {index} reaches {len(cells)} scan cells after "
                                 f"{len(elements)} elements, from net {net}")
            stop = cells[0]
            if stop["name"] in visited:
                raise Unreadable(f"{module_name} chain {index} meets {stop['name']} twice")
            visited.add(stop["name"])
            element, net, inverted = self.element(module_name, stop)
            element["position"] = len(elements)
            elements.append(element)
            if net is None:
                raise Unreadable(f"{module_name} chain {index} stops at {stop['name']}, whose output is open")

        description = {
            "name": f"{module_name} chain {index}",
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": sum(element["flops"] for element in elements),
            "output_inverted": end["inverted"],
            "inverters_before_scan_out": end["inverters"],
            "elements": elements,
        }
        description["segments"] = segments(elements)
        description["lockup_latches"] = [element["instance"] for element in elements if element["kind"] == "latch"]
        self.chains[key] = description
        return description

    def element(self, module_name, stop):
        """One element of a chain, the net after it and the data's sense there."""
        pins = stop["pins"]
        common = {
            "kind": stop["kind"],
            "instance": stop["name"],
            "master": stop["master"],
            "data_at_input": "inverted" if stop["inverted"] else "true",
            "inverters_before": stop["inverters"],
        }
        if stop["kind"] == "flop":
            port, clock_inverted, gates = self.clock(module_name, pins["CLK"][0])
            rising = SCAN_FLOP.match(stop["master"]).group(1) == "H"
            common.update({
                "flops": 1,
                "clock": port,
                "edge": "rising" if rising != clock_inverted else "falling",
                "clock_gates": gates,
                "output_pin": "QN",
            })
            output = pins.get("QN", [None])[0]
            return common, output, not stop["inverted"]

        if stop["kind"] == "latch":
            port, clock_inverted, gates = self.clock(module_name, pins["CLK"][0])
            high = LATCH.match(stop["master"]).group(1) == "H"
            common.update({
                "flops": 0,
                "clock": port,
                "transparent_while": f"{port} {'high' if high != clock_inverted else 'low'}",
                "clock_gates": gates,
                "output_pin": "Q",
            })
            output = pins.get("Q", [None])[0]
            return common, output, stop["inverted"]

        lower = self.chain(stop["master"], stop["chain"])
        port, clock_inverted, gates = self.clock(module_name, pins["clk"][0])
        inner = {(segment["clock"], segment["edge"]) for segment in lower["segments"]}
        if len(inner) != 1:
            raise Unreadable(f"{lower['name']} runs on {len(inner)} clocks or edges")
        inner_clock, inner_edge = inner.pop()
        if inner_clock != "clk":
            raise Unreadable(f"{lower['name']} is clocked from its port {inner_clock}, not clk")
        common.update({
            "kind": "block",
            "chain": lower["name"],
            "flops": lower["length"],
            "clock": port,
            "edge": inner_edge if not clock_inverted else {"rising": "falling", "falling": "rising"}[inner_edge],
            "clock_gates": gates,
            "output_inverted": lower["output_inverted"],
        })
        width = len(pins["scan_out"])
        output = pins["scan_out"][width - 1 - stop["chain"]]
        return common, output, stop["inverted"] ^ lower["output_inverted"]


def segments(elements):
    """Runs of elements that shift on one clock and edge; a lockup latch
    closes the run before it."""
    found = []
    for element in elements:
        if element["kind"] == "latch":
            continue
        key = (element["clock"], element["edge"])
        if found and (found[-1]["clock"], found[-1]["edge"]) == key and found[-1]["last"] == element["position"] - 1:
            found[-1]["last"] = element["position"]
            found[-1]["flops"] += element["flops"]
        else:
            found.append({"clock": key[0], "edge": key[1], "first": element["position"],
                          "last": element["position"], "flops": element["flops"]})
    return found


# ----------------------------------------------------------------------------
# Cross-checks
# ----------------------------------------------------------------------------

def expanded(describer, chain):
    """Cell names in shift order, a block's chain spelt out as instance/cell."""
    names = []
    for element in chain["elements"]:
        if element["kind"] == "block":
            lower = describer.chains[(element["master"], int(element["chain"].split()[-1]))]
            names += [f"{element['instance']}/{name}" for name in expanded(describer, lower)]
        else:
            names.append(element["instance"])
    return names


def cross_check(describer, top, chains, modules, flow_descriptions):
    """Lengths, senses and order against the shift check's tracer, and
    lengths and senses against the flow's description."""
    tracer = Tracer(modules)
    notes = []
    for index, chain in enumerate(chains):
        flops, inverted, stages = tracer.chain(top, index)
        if flops != chain["length"] or inverted != chain["output_inverted"]:
            raise Unreadable(f"chain {index}: {chain['length']} flops here, {flops} in the shift check's trace")
        if stages != expanded(describer, chain):
            raise Unreadable(f"chain {index}: the order of its cells differs from the shift check's trace")
    notes.append(f"lengths, output senses and cell order agree with the trace of scripts/scan_shift.py "
                 f"(check-scan-shift) on the same netlists")
    for path in flow_descriptions:
        described = read_description(path)
        for index, chain in enumerate(chains):
            if index not in described:
                raise Unreadable(f"{path} does not describe chain {index}")
            cells, inverted = described[index]
            if cells != chain["length"] or inverted != chain["output_inverted"]:
                raise Unreadable(f"chain {index}: {chain['length']} flops here, {cells} in {path}")
        if len(described) != len(chains):
            raise Unreadable(f"{path} describes {len(described)} chains, the netlist has {len(chains)}")
        notes.append(f"lengths and output senses agree with the layout flow's description {path}")
    return notes


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_text(path, description):
    lines = [
        "# " + "=" * 76,
        f"# {path.split('/')[-1]} : scan chains of {description['design']}",
        "# " + "=" * 76,
        "",
        f"# Generated by {description['generated_by']}",
        f"# from {', '.join(description['netlists'])}",
        "",
        f"Design         {description['design']}",
        f"Scan enable    {description['scan_enable']}, active high",
        f"Chains         {len(description['chains'])}",
        f"Scan flops     {description['scan_flops']}",
    ]
    for name, counts in description["flop_coverage"].items():
        copies = f" in each of {counts['instances']} instances" if counts["instances"] > 1 else ""
        lines.append(f"Spare flops    {counts['spare_flops_off_chains']} of {name}{copies}, off the chains, not counted")
        if counts.get("used_spare_flops_on_chains"):
            used = counts["used_spare_flops_on_chains"]
            lines.append(f"Used spares    {used} flop{'s' if used > 1 else ''} of {name}{copies}, on the chains, "
                         f"counted as scan flops")
    lines += [
        "",
        "Spare flops are the ECO spares (instances named spare_*): their scan",
        "inputs, scan enables and clocks are tied, and they are on no chain.",
    ]
    if description.get("used_spares"):
        lines += [
            "Spare flops that an ECO connected, as listed in",
            f"{description['used_spares']}, are functional scan flops on the chains.",
        ]
    lines += [
        "",
        "Every scan flop shifts from SI to QN, so the data is inverted once at each flop.",
        "The sense column gives the data at each element's scan input against the bit",
        "that entered at scan_in. A lockup latch shifts no bit of its own.",
    ]
    for note in description["cross_checks"]:
        lines.append(f"Checked: {note}.")
    lines.append("")

    for chain in description["chains"]:
        lines += [
            "# " + "-" * 76,
            f"# {chain['name']}",
            "# " + "-" * 76,
            "",
            f"Scan in        {chain['scan_in']}",
            f"Scan out       {chain['scan_out']}, {'inverted' if chain['output_inverted'] else 'true'} "
            f"against scan_in",
            f"Length         {chain['length']} shift cycles",
            f"Elements       {len(chain['elements'])}",
            f"Lockup latches {', '.join(chain['lockup_latches']) or 'none'}",
            f"Inverters      {chain['inverter_count']} between elements"
            f"{', at ' + ', '.join(chain['inverter_places']) if chain['inverter_places'] else ''}",
            "",
            "Segment  Clock      Edge     Elements       Flops",
        ]
        for number, segment in enumerate(chain["segments"]):
            lines.append(f"{number:<8d} {segment['clock']:<10s} {segment['edge']:<8s} "
                         f"{segment['first']:>5d} to {segment['last']:<5d} {segment['flops']:>6d}")
        lines += ["", f"{'Position':<9s} {'Kind':<6s} {'Instance':<52s} {'Cell or chain':<26s} "
                      f"{'Flops':>6s} {'Clock':<14s} Sense"]
        for element in chain["elements"]:
            if element["kind"] == "latch":
                timing = f"open {element['transparent_while'].split()[-1]}"
                cell = element["master"]
            elif element["kind"] == "block":
                timing = element["edge"]
                cell = element["chain"]
            else:
                timing = element["edge"]
                cell = element["master"]
            clock = f"{element['clock']} {timing}"
            for inverter in element["inverters_before"]:
                lines.append(f"{'':<9s} {'inv':<6s} {inverter}")
            lines.append(f"{element['position']:<9d} {element['kind']:<6s} {element['instance']:<52s} {cell:<26s} "
                         f"{element['flops']:>6d} {clock:<14s} {element['data_at_input']}")
        for inverter in chain["inverters_before_scan_out"]:
            lines.append(f"{'':<9s} {'inv':<6s} {inverter}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a final netlist and describes it.")
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, lower levels first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow-description", action="append", default=[],
                        help="the layout flow's chain description, to compare with")
    parser.add_argument("--used", help="the ECO's list of the spares that it connected")
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        used = read_used(arguments.used) if arguments.used else None
        if used is not None:
            check_used_flops(modules, used)
        describer = Describer(modules)
        width = len(modules[arguments.top].bits("scan_in"))
        chains = [describer.chain(arguments.top, index) for index in range(width)]
        notes = cross_check(describer, arguments.top, chains, modules, arguments.flow_description)
        covered = coverage(Tracer(modules), modules, arguments.top, used)
        for name, counts in covered.items():
            if counts["off_chains"] or counts["spares_on_chains"]:
                raise Unreadable(coverage_text(name, counts))
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"scan: can't describe the chains: {error}", file=sys.stderr)
        return 2

    # Instance names as the layout spells them, without Verilog's escape
    for chain in chains:
        for element in chain["elements"]:
            element.pop("pins", None)
            element["instance"] = plain(element["instance"])
            element["inverters_before"] = [plain(name) for name in element["inverters_before"]]
            element["clock_gates"] = [plain(name) for name in element["clock_gates"]]
        chain["lockup_latches"] = [plain(name) for name in chain["lockup_latches"]]
        chain["inverters_before_scan_out"] = [plain(name) for name in chain["inverters_before_scan_out"]]

        places = []
        for element in chain["elements"]:
            places += [f"{inverter} before position {element['position']}" for inverter in element["inverters_before"]]
        places += [f"{inverter} before {chain['scan_out']}" for inverter in chain["inverters_before_scan_out"]]
        chain["inverter_count"] = len(places)
        chain["inverter_places"] = places

    lower = sorted({element["master"] for chain in chains for element in chain["elements"] if element["kind"] == "block"})
    description = {
        "design": arguments.top,
        "generated_by": "scripts/describe_scan.py (make handoff)",
        "netlists": arguments.netlist,
        "scan_enable": "scan_en",
        "scan_flops": sum(chain["length"] for chain in chains),
        "flop_coverage": {name: {"instances": counts["copies"], "functional_flops": counts["functional"],
                                 "functional_flops_on_chains": counts["functional"] - len(counts["off_chains"]),
                                 "spare_flops_off_chains": counts["spares"]}
                          for name, counts in covered.items()},
        "cross_checks": notes,
        "chains": chains,
    }
    if used is not None:
        description["used_spares"] = arguments.used
        for name, counts in covered.items():
            description["flop_coverage"][name]["used_spare_flops_on_chains"] = len(counts["used_spares"])
    if lower:
        description["block_chains"] = [
            {"chain": chain["name"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
             "length": chain["length"], "output_inverted": chain["output_inverted"],
             "described_in": f"the {key[0]} hand-off's scan chain description"}
            for key, chain in sorted(describer.chains.items()) if key[0] in lower]

    with open(arguments.json, "w") as handle:
        json.dump(description, handle, indent=1)
    write_text(arguments.text, description)
    for name, counts in covered.items():
        print(coverage_text(name, counts))
    for chain in chains:
        print(f"{chain['name']}: {chain['length']} flops in {len(chain['elements'])} elements, "
              f"{len(chain['segments'])} segments, {len(chain['lockup_latches'])} lockup latches, "
              f"output {'inverted' if chain['output_inverted'] else 'true'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
