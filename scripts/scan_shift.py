#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain tracing, shift bench and its verdict
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

from check_report import Unreadable, run
from netlist import read_netlists
from used_spares import plain, read_used

CHECKED_BITS = 64
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]L\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^\\?spare_\w+$")
DESCRIBED = re.compile(r"^# chain (\d+): \S+ to \S+, (?:\d+ elements, )?(\d+) cells, output (true|inverted)$", re.M)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    """Follows each scan input through buffers, inverters, scan flops, lockup
    latches and the chains of lower modules to its scan output."""

    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def loads(self, module):
        table = defaultdict(list)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    table[bit].append((master, name, pin, index, pins))
        for left, right in module.assigns:
            table[right].append(("assign", None, None, None, left))
        return table

    def stops(self, module, table, net, inverted):
        """Scan stops that a net reaches: (kind, name, next net, inversion, flops, stages)."""
        found, pending, seen = [], [(net, inverted)], set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append(("port", current, None, parity, 0, []))
            for master, name, pin, index, pins in table.get(current, []):
                if master == "assign":
                    pending.append((pins, parity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], not parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, pins.get("QN", [None])[0], not parity, 1, [name]))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", name, pins.get("Q", [None])[0], parity, 0, [name]))
                elif master in self.modules and pin == "scan_in":
                    lower = self.modules[master]
                    width = len(lower.bits("scan_in"))
                    chain = width - 1 - index
                    flops, flip, stages = self.chain(master, chain)
                    outputs = pins.get("scan_out")
                    if not outputs or len(outputs) != width:
                        raise Unreadable(f"{name} has no scan_out of {width} bits")
                    found.append(("block", f"{name} chain {chain}", outputs[width - 1 - chain],
                                  parity ^ flip, flops, [f"{name}/{stage}" for stage in stages]))
        return found

    def chain(self, module_name, chain):
        """Flops, inversion and stages of one chain of a module."""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        table = self.loads(module)
        net, inverted, flops, stages = f"scan_in[{chain}]", False, 0, []
        visited = set()
        while True:
            found = self.stops(module, table, net, inverted)
            cells = [stop for stop in found if stop[0] != "port"]
            ends = [stop for stop in found if stop[0] == "port"]
            if not cells and len(ends) == 1:
                if ends[0][1] != f"scan_out[{chain}]":
                    raise Unreadable(f"{module_name} chain {chain} ends at {ends[0][1]}")
                inverted = ends[0][3]
                break
            if len(cells) != 1:
                raise Unreadable(f"{module_name} chain {chain} reaches {len(cells)} scan cells "
                                 f"after {flops} flops, from net {net}")
            kind, name, net, inverted, count, names = cells[0]
            if name in visited:
                raise Unreadable(f"{module_name} chain {chain} meets {name} twice")
            visited.add(name)
            if net is None:
                raise Unreadable(f"{module_name} chain {chain} stops at {name}, whose output is open")
            flops += count
            stages += names
        self.cache[key] = (flops, inverted, stages)
        return self.cache[key]


def coverage(tracer, modules, top, used=None):
    """Flops of the top and of each module below it that has scan ports: the
    functional flops on its chains and off them, and the spare flops, which
    are known by name and must stay off the chains. Spares that an ECO's list
    names are functional flops."""
    names = [top] + sorted({master for master, _, _ in modules[top].instances if master in modules})
    found = {}
    for name in names:
        module = modules[name]
        if module.ports.get("scan_in") != "input":
            continue
        stages = set()
        for chain in range(len(module.bits("scan_in"))):
            stages.update(tracer.chain(name, chain)[2])
        flops = [inst for master, inst, _ in module.instances if FLOP.match(master)]
        spares = [inst for inst in flops if SPARE.match(inst) and plain(inst) not in (used or ())]
        functional = [inst for inst in flops if inst not in spares]
        copies = sum(1 for master, _, _ in modules[top].instances if master == name) if name != top else 1
        found[name] = {
            "copies": copies,
            "functional": len(functional),
            "off_chains": [inst for inst in functional if inst not in stages],
            "spares": len(spares),
            "spares_on_chains": [inst for inst in spares if inst in stages],
        }
        if used is not None:
            found[name]["used_spares"] = [inst for inst in functional if SPARE.match(inst)]
    return found


def check_used_flops(modules, used):
    """Each flop of the ECO's list must be a flop of the netlists."""
    flops = {plain(inst) for module in modules.values() for master, inst, _ in module.instances if FLOP.match(master)}
    missing = sorted(name for name, entry in used.items() if FLOP.match(entry["master"]) and name not in flops)
    if missing:
        raise Unreadable(f"the used spares {', '.join(missing)} are flops of the list but of no netlist")


def coverage_text(name, counts):
    copies = f" ({counts['copies']} instances)" if counts["copies"] > 1 else ""
    used = len(counts.get("used_spares", []))
    text = (f"{name}{copies}: {counts['functional'] - len(counts['off_chains'])} of {counts['functional']} "
            f"functional flops on the chains{f', {used} used spares among them' if used else ''}; "
            f"{counts['spares']} spare flops, off the chains, not counted")
    if counts["off_chains"]:
        text += f"; off the chains: {', '.join(counts['off_chains'][:5])}"
    if counts["spares_on_chains"]:
        text += f"; spares on the chains: {', '.join(counts['spares_on_chains'][:5])}"
    return text


def read_description(path):
    """Flops and output sense of each chain in the flow's chain description."""
    text = open(path).read()
    chains = {int(chain): (int(cells), sense == "inverted") for chain, cells, sense in DESCRIBED.findall(text)}
    if not chains:
        raise Unreadable(f"{path} describes no chains")
    return chains


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def port_list(module):
    ports = []
    for name in module.port_order:
        direction = module.ports.get(name)
        if direction is None:
            raise Unreadable(f"port {name} of {module.name} has no direction")
        width = module.widths.get(name)
        ports.append((name, direction, width))
    return ports


def write_bench(path, module, chains, clocks):
    count = len(chains)
    lengths = ", ".join(str(flops) for flops, _ in chains)
    senses = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    longest = max(flops for flops, _ in chains)
    lines = [
        "// " + "=" * 76,
        f"// {path.split('/')[-1]} : scan shift through every chain of {module.name}",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam int CHAINS  = {count};",
        f"    localparam int CHECKED = {CHECKED_BITS};",
        f"    localparam int CYCLES  = {longest + CHECKED_BITS};",
        f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"    localparam bit SENSE [CHAINS]  = '{{{senses}}};",
        "",
        "    logic clock = 1'b0;",
        f"    logic [{count - 1}:0] scan_in = '0;",
        f"    wire  [{count - 1}:0] scan_out;",
        "    bit   pattern [CHAINS][CYCLES + 1];",
        "",
        "    always #5 clock = ~clock;",
        "",
        f"    {module.name} dut (",
    ]
    connections = []
    for name, direction, width in port_list(module):
        if name in clocks:
            value = "clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{name}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    // Pattern: bit t enters before edge t and leaves after edge t + LENGTH - 1",
        "    initial begin",
        "        int unsigned checked [CHAINS];",
        "        int unsigned misses [CHAINS];",
        "        int unsigned unknown [CHAINS];",
        "        int          first [CHAINS];",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "                pattern[chain][cycle] = bit'($urandom_range(1, 0));",
        "            end",
        "            checked[chain] = 0;",
        "            misses[chain]  = 0;",
        "            unknown[chain] = 0;",
        "            first[chain]   = -1;",
        "        end",
        "",
        "        for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                scan_in[chain] = pattern[chain][cycle];",
        "            end",
        "            @(posedge clock);",
        "            #2;",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                automatic int source = cycle - LENGTH[chain] + 1;",
        "                if (source >= 1 && checked[chain] < CHECKED) begin",
        "                    checked[chain]++;",
        "                    if ($isunknown(scan_out[chain])) begin",
        "                        unknown[chain]++;",
        "                        if (first[chain] < 0) first[chain] = cycle;",
        "                    end else if (scan_out[chain] !== (pattern[chain][source] ^ SENSE[chain])) begin",
        "                        misses[chain]++;",
        "                        if (first[chain] < 0) first[chain] = cycle;",
        "                    end",
        "                end",
        "            end",
        "            @(negedge clock);",
        "        end",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            $display(\"SCAN chain %0d length %0d sense %0d checked %0d mismatches %0d unknown %0d first %0d\",",
        "                     chain, LENGTH[chain], SENSE[chain], checked[chain], misses[chain], unknown[chain], first[chain]);",
        "        end",
        "        $display(\"SCAN done\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise Unreadable(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    module = modules[arguments.top]
    width = len(module.bits("scan_in"))
    used = None
    if arguments.used:
        used = read_used(arguments.used)
        check_used_flops(modules, used)
    tracer = Tracer(modules)
    chains = []
    for chain in range(width):
        flops, inverted, stages = tracer.chain(arguments.top, chain)
        chains.append((flops, inverted))
        print(f"{arguments.top} chain {chain}: {flops} flops, output {'inverted' if inverted else 'true'}")
    covered = coverage(tracer, modules, arguments.top, used)
    for name, counts in covered.items():
        print(coverage_text(name, counts))
    expected = {"top": arguments.top, "chains": [list(chain) for chain in chains], "described": {},
                "coverage": covered}
    for path in arguments.description:
        for chain, (cells, inverted) in read_description(path).items():
            expected["described"][str(chain)] = [cells, inverted, path]
    write_bench(arguments.bench, module, chains, set(arguments.clock))
    with open(arguments.expected, "w") as handle:
        json.dump(expected, handle, indent=1)
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge_run(report, expected_path, log_path):
    expected = json.load(open(expected_path))
    top = expected["top"]
    chains = expected["chains"]
    log = open(log_path, errors="replace").read()
    results = {int(match[0]): [int(value) for value in match[1:]] for match in
               re.findall(r"^SCAN chain (\d+) length (\d+) sense (\d+) checked (\d+) mismatches (\d+) "
                          r"unknown (\d+) first (-?\d+)$", log, re.M)}
    key = f"own_scan_shift_{top}"
    if "coverage" not in expected:
        report.item(False, f"{top}: {expected_path} gives no flop coverage")
        report.miss(f"{key}_coverage", "the bench did not count the flops off the chains")
    for name, counts in expected.get("coverage", {}).items():
        complete = not counts["off_chains"] and not counts["spares_on_chains"]
        report.item(complete, coverage_text(name, counts))
        if not complete:
            report.miss(f"{key}_coverage", f"{name} has {len(counts['off_chains'])} functional flops off the chains "
                                            f"and {len(counts['spares_on_chains'])} spare flops on them")
    if not re.search(r"^SCAN done$", log, re.M):
        report.item(False, f"{top}: {log_path} has no end of the shift run")
        report.miss(key, "the shift run did not end; see its log")
        return

    for chain, (flops, inverted) in enumerate(chains):
        described = expected["described"].get(str(chain))
        if described:
            cells, described_inverted, path = described
            agreed = cells == flops and described_inverted == inverted
            report.item(agreed, f"{top} chain {chain}: the chain description gives {cells} cells, "
                                f"{'inverted' if described_inverted else 'true'}; the netlist traces {flops} flops, "
                                f"{'inverted' if inverted else 'true'}")
            if not agreed:
                report.miss(f"{key}_description", f"chain {chain} traces apart from {path}")
        if chain not in results:
            report.item(False, f"{top} chain {chain}: no result in the simulation log")
            report.miss(key, f"chain {chain} has no result in the shift run")
            continue
        length, sense, checked, misses, unknown, first = results[chain]
        passed = (length == flops and sense == int(inverted) and checked == CHECKED_BITS
                  and misses == 0 and unknown == 0)
        report.item(passed, f"{top} chain {chain}: {checked} bits out after {flops} shifts, "
                            f"{'inverted' if inverted else 'true'}: {misses} wrong, {unknown} unknown"
                            f"{f', first at edge {first}' if first >= 0 else ''}")
        if not passed:
            report.miss(f"{key}_chain{chain}", f"{misses} wrong and {unknown} unknown bits of {checked} "
                                                f"after {flops} shifts")
    extra = sorted(set(results) - set(range(len(chains))))
    if extra:
        report.item(False, f"{top}: the log holds chains {extra} that the netlist does not have")


def judge(report, arguments):
    for path in arguments.data:
        report.note(f"data: {open(path).read().strip()}")
    for expected_path, log_path in arguments.run:
        try:
            judge_run(report, expected_path, log_path)
        except (OSError, Unreadable, ValueError, KeyError) as error:
            report.item(False, f"can't judge {log_path}: {error}")
            report.miss("own_scan_shift", f"a shift run can't be judged: {error}")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist: shift bench and verdict.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="trace the chains and write the shift bench")
    bench.add_argument("--netlist", action="append", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--clock", action="append", required=True)
    bench.add_argument("--description", action="append", default=[], help="the flow's chain description")
    bench.add_argument("--used", help="the ECO's list of the spares that it connected")
    bench.add_argument("--bench", required=True)
    bench.add_argument("--expected", required=True)
    verdict = commands.add_parser("judge", help="read the shift run's log")
    verdict.add_argument("--run", nargs=2, action="append", required=True, metavar=("EXPECTED", "LOG"))
    verdict.add_argument("--data", action="append", default=[], help="what a level's netlist rests on")
    verdict.add_argument("--pending", help="file for the rows of signoff/pending")
    arguments = parser.parse_args()

    if arguments.command == "bench":
        try:
            return prepare(arguments)
        except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
            print(f"scan: can't trace the chains: {error}")
            return 2
    return run(lambda report: judge(report, arguments), "own_scan_shift", arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
