#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare clusters of a layout against their plan
# ============================================================================

import argparse
import math
import os
import re
import sys

from check_report import CheckReport, Unreadable
from netlist import read_netlists
from used_spares import read_used

DISTANCE_UM = 5.0
REACH_UM = 20.0
STATEMENT = re.compile(r"-\s+(\S+)(.*?);", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^\s*(\S+)\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# The plan gives the database's names of the orientations, DEF its own
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^\\?spare_\w+$")

# Units of the top that a metal-only fix patches: name, registers, reading
# and own clusters. The register file is reached from its nearest register,
# since its registers lie in the crowded corner and along the east margin,
# and every other unit from the centroid of its registers.
TOP_UNITS = (
    ("register file", r"u_axi_regs\.", "nearest", ("register_file", "register_file_west", "register_file_north")),
    ("drain", r"u_drain\.", "centroid", ("drain",)),
    ("sequencer", r"u_sequencer\.", "centroid", ("sequencer_centre",)),
    ("counters", r"u_run_control\.(busy_cycles|stall_cycles|done_count)(?!\w)", "centroid", ("cycle_counters",)),
    ("run control", r"u_run_control\.(start_seen|busy)(?!\w)", "centroid", ("run_control",)),
    *((f"FIFO {side}{index}", rf"u_fifo_{side}{index}\.", "centroid", (f"fifo_{side}{index}",))
      for side in "ab" for index in range(4)),
    ("A FIFO group", r"u_fifo_a\d\.", "centroid", ("fifo_a",)),
    ("B FIFO group", r"u_fifo_b\d\.", "centroid", ("fifo_b",)),
)
UNITS = {"isobar_dpa": TOP_UNITS}


# ----------------------------------------------------------------------------
# Plan and layout
# ----------------------------------------------------------------------------

def read_plan(path):
    """Clusters and cells that the flow placed, from its plan report."""
    clusters, cells = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cluster" and len(fields) == 9:
            name = fields[1]
            clusters[name] = {"centre": (float(fields[2]), float(fields[3])), "served": int(fields[4]),
                              "cells": []}
        elif fields[0] == "cell" and len(fields) >= 7 and clusters:
            cluster = list(clusters)[-1]
            tied, open_pins = {}, []
            for entry in fields[6:]:
                pin, _, net = entry.partition(":")
                if pin == "open":
                    open_pins.append(net)
                else:
                    tied[pin] = net
            cells[fields[1]] = {"cluster": cluster, "master": fields[2], "x": float(fields[3]),
                                "y": float(fields[4]), "orient": fields[5], "tied": tied, "open": open_pins}
            clusters[cluster]["cells"].append(fields[1])
        else:
            raise Unreadable(f"{path} line {number} is not a cluster or cell line: {line.strip()}")
    if not clusters or not cells:
        raise Unreadable(f"{path} plans no spare cell")
    return clusters, cells


def sections(path):
    """Units, COMPONENTS text and NETS text of a DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise Unreadable(f"{path} has no UNITS, COMPONENTS or NETS section")
    return int(units.group(1)), components.group(1), nets.group(1)


def plain(name):
    return name.replace("\\", "")


def read_layout(path, names):
    """Master, status and place of the named instances, and the net on each
    of their pins."""
    units, components, nets = sections(path)
    found = {}
    for line in components.splitlines():
        line = line.strip()
        if not line.startswith("- "):
            continue
        fields = line[2:].split()
        name = plain(fields[0])
        if name not in names:
            continue
        placed = PLACEMENT.match(" ".join(fields[1:]))
        if not placed:
            found[name] = {"master": fields[1], "status": "UNPLACED", "x": None, "y": None, "orient": None,
                           "pins": {}}
            continue
        found[name] = {"master": placed.group(1), "status": placed.group(2),
                       "x": int(placed.group(3)) / units, "y": int(placed.group(4)) / units,
                       "orient": placed.group(5), "pins": {}}

    pins_on = {}
    for match in STATEMENT.finditer(nets):
        net = plain(match.group(1))
        head = match.group(2).split(" + ")[0].split("\n+")[0]
        for inst, pin in CONNECTION.findall(head):
            inst = plain(inst)
            if inst in names:
                pins_on.setdefault((inst, pin), []).append(net)
    for (inst, pin), on in pins_on.items():
        if inst in found:
            found[inst]["pins"][pin] = on
    return found


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_registers(path, units):
    """Lower-left corners in um of the placed registers of each unit."""
    scale, components, _ = sections(path)
    patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in units]
    registers = {name: [] for name, _, _, _ in units}
    for line in components.splitlines():
        fields = line.strip()[2:].split() if line.strip().startswith("- ") else []
        if len(fields) < 2 or not FLOP.match(fields[1]) or SPARE.match(fields[0]):
            continue
        placed = PLACEMENT.match(" ".join(fields[1:]))
        if not placed:
            continue
        name = plain(fields[0])
        for unit, pattern in patterns:
            if pattern.match(name):
                registers[unit].append((int(placed.group(3)) / scale, int(placed.group(4)) / scale))
    return registers



def check_used(name, cell, placed, entry):
    """Faults of a spare that the ECO's list names, and the count of its
    listed pins on their nets."""
    faults, listed = [], 0
    if entry["master"] != cell["master"]:
        faults.append(f"{name} is listed as {entry['master']}, planned {cell['master']}")
    planned = DEF_ORIENT.get(cell["orient"], cell["orient"])
    if placed["orient"] is not None and placed["orient"] != planned:
        faults.append(f"{name} is turned {placed['orient']}, planned {planned}")
    for pin, net in entry["pins"].items():
        on = placed["pins"].get(pin, [])
        if pin not in cell["tied"] and pin not in cell["open"]:
            faults.append(f"{name} has no pin {pin} in the plan, listed on {net}")
        elif on != [net]:
            faults.append(f"{name} pin {pin} is on {', '.join(on) or 'no net'}, listed on {net}")
        else:
            listed += 1
    return faults, listed


def check_stage(report, design, def_path, clusters, cells, distance, used=None, units_judged=True):
    stage = os.path.basename(def_path)[:-len(".def")]
    if os.path.basename(os.path.dirname(os.path.abspath(def_path))) == "final":
        stage = "final"
    used = used or {}
    layout = read_layout(def_path, set(cells))
    for cluster, plan in clusters.items():
        faults, farthest, tied, opened = [], 0.0, 0, 0
        used_here, listed = [], 0
        present = [name for name in plan["cells"] if name in layout]
        for name in plan["cells"]:
            cell = cells[name]
            if name not in layout:
                faults.append(f"{name} ({cell['master']}) is missing")
                continue
            placed = layout[name]
            if placed["master"] != cell["master"]:
                faults.append(f"{name} is {placed['master']}, planned {cell['master']}")
            if placed["status"] != "FIXED" or placed["x"] is None:
                faults.append(f"{name} is {placed['status']}, not FIXED")
            elif abs(placed["x"] - cell["x"]) > 1e-3 or abs(placed["y"] - cell["y"]) > 1e-3:
                faults.append(f"{name} moved from {cell['x']:.3f} {cell['y']:.3f} to {placed['x']:.3f} {placed['y']:.3f}")
            else:
                offset = math.hypot(placed["x"] - plan["centre"][0], placed["y"] - plan["centre"][1])
                farthest = max(farthest, offset)
                if offset > distance:
                    faults.append(f"{name} stands {offset:.2f} um from the cluster centre")
            entry = used.get(name)
            if entry:
                used_faults, used_pins = check_used(name, cell, placed, entry)
                faults += used_faults
                listed += used_pins
                used_here.append(entry["role"])
            for pin, net in cell["tied"].items():
                if entry and pin in entry["pins"]:
                    continue
                on = placed["pins"].get(pin, [])
                if on != [net]:
                    faults.append(f"{name} pin {pin} is on {', '.join(on) or 'no net'}, planned on {net}")
                else:
                    tied += 1
            for pin in cell["open"]:
                if entry and pin in entry["pins"]:
                    continue
                on = placed["pins"].get(pin, [])
                if on:
                    faults.append(f"{name} output {pin} is connected to {', '.join(on)}")
                else:
                    opened += 1
        text = (f"{design} {stage} {cluster}: {len(present)} of {len(plan['cells'])} cells")
        if faults:
            for fault in faults:
                report.item(False, f"{text}: {fault}")
        else:
            text = (f"{text}, masters as planned, fixed at their planned sites, all within {farthest:.2f} um of "
                    f"the centre, {tied} pins on the tie nets, {opened} outputs open")
            if used_here:
                text += (f"; {len(used_here)} used ({', '.join(used_here)}), turned as planned, "
                         f"{listed} pins on their listed nets")
            report.item(True, text)
    units = UNITS.get(design)
    if not units or not units_judged:
        return layout, []
    return layout, check_units(report, design, stage, units, read_registers(def_path, units), clusters, cells,
                               layout, used)


def unit_reach(units, registers, clusters, cells, layout, used):
    """For each unit: its registers, the reach of every cluster (the largest
    distance of its cells from the unit), the registers within REACH_UM of
    all of a cluster's cells, and the unused spares within REACH_UM by cell."""
    results = []
    for name, _, reading, own in units:
        points = registers[name]
        if not points:
            results.append({"unit": name, "registers": 0, "reading": reading, "own": own})
            continue
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        def distance(x, y):
            if reading == "centroid":
                return math.hypot(x - centre[0], y - centre[1])
            return min(math.hypot(x - px, y - py) for px, py in points)

        reach, reached, by_cell = {}, {}, {}
        for cluster, plan in clusters.items():
            placed = [layout[cell] for cell in plan["cells"] if layout.get(cell, {}).get("x") is not None]
            if len(placed) != len(plan["cells"]):
                continue
            reach[cluster] = max(distance(cell["x"], cell["y"]) for cell in placed)
            reached[cluster] = sum(1 for px, py in points
                                   if all(math.hypot(cell["x"] - px, cell["y"] - py) <= REACH_UM for cell in placed))
        for cell, plan in cells.items():
            placed = layout.get(cell, {})
            if cell in used or placed.get("x") is None:
                continue
            if distance(placed["x"], placed["y"]) <= REACH_UM:
                by_cell[plan["master"]] = by_cell.get(plan["master"], 0) + 1
        results.append({"unit": name, "registers": len(points), "reading": reading, "own": own, "centre": centre,
                        "reach": reach, "reached": reached, "by_cell": by_cell})
    return results


def short(master):
    return master.removesuffix("_ASAP7_75t_L")


def check_units(report, design, stage, units, registers, clusters, cells, layout, used):
    """Each unit's own clusters within REACH_UM of it, and the spares near it."""
    results = unit_reach(units, registers, clusters, cells, layout, used)
    for result in results:
        text = f"{design} {stage} unit {result['unit']}"
        if not result["registers"]:
            report.item(False, f"{text}: no placed register of the unit")
            continue
        if result["reading"] == "centroid":
            text += f" ({result['registers']} registers, centroid {result['centre'][0]:.2f} {result['centre'][1]:.2f})"
        else:
            text += f" ({result['registers']} registers, from the nearest)"
        faults, own = [], []
        for cluster in result["own"]:
            if cluster not in clusters:
                faults.append(f"own cluster {cluster} is not planned")
            elif cluster not in result["reach"]:
                faults.append(f"own cluster {cluster} is not wholly placed")
            elif result["reach"][cluster] > REACH_UM:
                faults.append(f"own cluster {cluster} reaches {result['reach'][cluster]:.2f} um, over {REACH_UM:g}")
            else:
                own.append(f"{cluster} {result['reach'][cluster]:.2f} um")
                if result["reading"] == "nearest":
                    own[-1] += f" ({result['reached'][cluster]} registers within {REACH_UM:g} um)"
        others = [cluster for cluster, reach in result["reach"].items()
                  if reach <= REACH_UM and cluster not in result["own"]]
        spares = ", ".join(f"{count} {short(master)}" for master, count in sorted(result["by_cell"].items()))
        summary = (f"{len(own)} of {len(result['own'])} own clusters within {REACH_UM:g} um"
                   f"{': ' + '; '.join(own) if own else ''}; other clusters within {REACH_UM:g} um: "
                   f"{', '.join(others) or 'none'}; unused spares within {REACH_UM:g} um: "
                   f"{sum(result['by_cell'].values())} ({spares or 'none'})")
        for fault in faults:
            report.item(False, f"{text}: {fault}")
        report.item(not faults, f"{text}: {summary}")
    return results


def read_use(report, arguments, cells):
    """The ECO's list of used spares, each of which the plan must hold."""
    if not arguments.used:
        return {}
    used = read_used(arguments.used)
    report.note(f"{arguments.design}: {len(used)} spares used by an ECO, listed in {arguments.used}; each keeps its "
                f"planned master, site, orientation and FIXED status, its listed pins stand on the listed nets, its "
                f"other inputs on their tie nets and its other outputs open")
    for name, entry in used.items():
        if name not in cells:
            report.item(False, f"{arguments.design}: {name} ({entry['role']}) is listed as used but is no planned spare")
    return used


def check(report, arguments):
    clusters, cells = read_plan(arguments.plan)
    report.note(f"{arguments.design}: {len(cells)} spare cells in {len(clusters)} clusters planned in "
                f"{arguments.plan}; each must stand FIXED at its planned site, its origin within {arguments.distance} um "
                f"of its cluster's centre")
    if arguments.design in UNITS and arguments.placement_only:
        report.note(f"{arguments.design}: the units are not judged, since this plan holds only the clusters "
                    f"placed before the clock tree")
    elif arguments.design in UNITS:
        report.note(f"{arguments.design}: every unit's own clusters must lie within {REACH_UM:g} um of it, each "
                    f"cell within {REACH_UM:g} um of the unit's register centroid, or of its nearest register for "
                    f"the register file; cells and registers are placed by their lower-left corners")
    used = read_use(report, arguments, cells)
    for def_path in arguments.def_files:
        check_stage(report, arguments.design, def_path, clusters, cells, arguments.distance, used,
                    not arguments.placement_only)


# ----------------------------------------------------------------------------
# Hand-off list
# ----------------------------------------------------------------------------

def write_list(report, arguments):
    clusters, cells = read_plan(arguments.plan)
    def_path = arguments.def_files[-1]
    used = read_use(report, arguments, cells)
    layout, units = check_stage(report, arguments.design, def_path, clusters, cells, arguments.distance, used)
    if not all(report.items):
        return
    lines = [
        "# " + "=" * 76,
        f"# {os.path.basename(arguments.output).removesuffix('.part')} : spare cells of {arguments.design}",
        "# " + "=" * 76,
        "",
        f"# Generated by scripts/check_spares.py (make handoff) from {def_path}",
    ]
    if used:
        lines += [
            f"# and the flow's plan {arguments.plan}. The spares that an ECO",
            f"# connected are listed in {arguments.used}.",
            "# Every spare is fixed at its planned site. An unused spare has its inputs",
            "# tied to the tie net given beside them and its outputs open. A used spare",
            "# gives its role and the nets of its listed pins; its other inputs stay tied",
            "# and its other outputs open.",
        ]
    else:
        lines += [
            f"# and the flow's plan {arguments.plan}. Every spare is fixed; its",
            "# inputs are tied to the tie net given beside them and its outputs are open.",
        ]
    lines += [
        "# Locations are the lower left corners of the cells in um.",
        "",
        f"Design     {arguments.design}",
        f"Clusters   {len(clusters)}",
        f"Cells      {len(cells)}",
    ]
    if used:
        lines.append(f"Used       {len(used)}")
    lines += [
        "",
        "Cluster              Centre x  Centre y  Cells",
    ]
    for cluster, plan in clusters.items():
        lines.append(f"{cluster:<20s} {plan['centre'][0]:9.3f} {plan['centre'][1]:9.3f}  {len(plan['cells']):5d}")
    if units:
        lines += [
            "",
            "# Units: each unit's own clusters and their reach, the largest distance of",
            "# a cell from the unit's register centroid, or from its nearest register",
            f"# for the register file, and the unused spares within {REACH_UM:g} um of the unit.",
            "",
            f"{'Unit':<14s} {'Registers':>9s}  {'Measured from':<18s} {'Spares':>6s}  Own clusters and reach in um",
        ]
        for unit in units:
            origin = ("nearest register" if unit["reading"] == "nearest"
                      else f"{unit['centre'][0]:.2f} {unit['centre'][1]:.2f}")
            own = ", ".join(f"{cluster} {unit['reach'][cluster]:.2f}" for cluster in unit["own"])
            lines.append(f"{unit['unit']:<14s} {unit['registers']:9d}  {origin:<18s} "
                         f"{sum(unit['by_cell'].values()):6d}  {own}")
        masters = sorted({master for unit in units for master in unit["by_cell"]})
        lines += ["", f"{'Unit':<14s} " + " ".join(f"{short(master):>8s}" for master in masters)]
        for unit in units:
            lines.append(f"{unit['unit']:<14s} " + " ".join(f"{unit['by_cell'].get(master, 0):8d}" for master in masters))
    lines += ["", f"{'Instance':<44s} {'Cell':<22s} {'Cluster':<20s} {'x':>9s} {'y':>9s}  Tied inputs"]
    for cluster, plan in clusters.items():
        for name in plan["cells"]:
            cell = cells[name]
            placed = layout[name]
            tied = " ".join(f"{pin}={net}" for pin, net in cell["tied"].items()
                            if not cell["master"].startswith("TIE"))
            if cell["master"].startswith("TIE"):
                tied = "drives " + " ".join(cell["tied"].values())
            if name in used:
                entry = used[name]
                tied = f"used as {entry['role']}: " + " ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
                kept = [f"{pin}={net}" for pin, net in cell["tied"].items() if pin not in entry["pins"]]
                if kept:
                    tied += "; tied " + " ".join(kept)
            lines.append(f"{name:<44s} {placed['master']:<22s} {cluster:<20s} {placed['x']:9.3f} "
                         f"{placed['y']:9.3f}  {tied}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report.note(f"{len(cells)} spare cells listed in {arguments.output}"
                f"{f', {len(used)} of them marked used' if used else ''}")


# ----------------------------------------------------------------------------
# Spare flops of the netlists, for the reset checks
# ----------------------------------------------------------------------------

def used_flop_faults(name, pins, entry, drivers, loads):
    """A used spare flop's listed pins on their listed nets, its other inputs
    on a tie cell's net and its output, unless listed, open."""
    faults = []
    master_pins = ("CLK", "D", "SI", "SE", "QN")
    for pin, net in entry["pins"].items():
        bit = (pins.get(pin) or [None])[0]
        if pin not in master_pins:
            faults.append(f"{name} has no pin {pin}, listed on {net}")
        elif bit is None or plain(bit) != net:
            faults.append(f"{name} pin {pin} is on {bit}, listed on {net}")
    for pin in ("CLK", "D", "SI", "SE"):
        bit = (pins.get(pin) or [None])[0]
        if pin not in entry["pins"] and bit not in drivers:
            faults.append(f"{name} pin {pin} is on {bit}, neither listed nor on a tie cell's net")
    output = (pins.get("QN") or [None])[0]
    others = [load for load in loads.get(output, []) if load != (name, "QN")] if output is not None else []
    if "QN" not in entry["pins"] and others:
        faults.append(f"{name} output QN drives {others[0][0]}, unlisted")
    return faults


def spare_flops(report, arguments):
    """Spare flops of each netlist module, told apart by name: each must have
    every input on a tie cell's net and its output open, so that it holds no
    state that a reset would have to clear. A spare flop that an ECO's list
    names is a functional flop, whose reset the simulated RTL holds."""
    modules = read_netlists(arguments.netlist)
    used = read_used(arguments.used) if arguments.used else {}
    used_flops = {name for name, entry in used.items() if FLOP.match(entry["master"])}
    found_used = set()
    for module in modules.values():
        drivers, loads = {}, {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for bit in bits:
                    if master.startswith("TIE") and pin in ("H", "L"):
                        drivers[bit] = name
                    else:
                        loads.setdefault(bit, []).append((name, pin))
        flops = [(master, name, pins) for master, name, pins in module.instances if FLOP.match(master)]
        spares = [(master, name, pins) for master, name, pins in flops
                  if SPARE.match(name) and plain(name) not in used]
        connected = [(master, name, pins) for master, name, pins in flops
                     if SPARE.match(name) and plain(name) in used]
        faults = []
        for master, name, pins in connected:
            entry = used[plain(name)]
            found_used.add(plain(name))
            if master != entry["master"]:
                faults.append(f"{name} is {master}, listed as {entry['master']}")
            faults += used_flop_faults(name, pins, entry, drivers, loads)
        for master, name, pins in spares:
            for pin in ("CLK", "D", "SI", "SE"):
                bit = (pins.get(pin) or [None])[0]
                if bit not in drivers:
                    faults.append(f"{name} pin {pin} is on {bit}, not on a tie cell's net")
            output = (pins.get("QN") or [None])[0]
            if output is not None and [load for load in loads.get(output, []) if load != (name, "QN")]:
                faults.append(f"{name} output QN drives {loads[output][0][0]}")
        for fault in faults:
            report.item(False, f"{module.name}: {fault}")
        if not faults:
            counted = f" ({len(connected)} of them used spares, as listed)" if connected else ""
            report.item(True, f"{module.name}: {len(flops) - len(spares)} functional flops{counted}; "
                              f"{len(spares)} spare flops (spare_*), clock and inputs tied, output open, so no reset "
                              f"reaches them; not counted")
    for name in sorted(used_flops - found_used):
        report.item(False, f"{name} is listed as a used spare flop, but no netlist holds it as one")


# ----------------------------------------------------------------------------
# Damaged layouts for the check's own test
# ----------------------------------------------------------------------------

def move_pin(text, nets_at, instance, pin, old_net, new_net):
    """A pin taken off one net statement, if on one, and put on another."""
    if old_net:
        start = text.index(f"- {old_net} ", nets_at)
        end = text.index(";", start)
        statement = text[start:end]
        if f"( {instance} {pin} )" not in statement:
            raise Unreadable(f"{instance} pin {pin} is not on {old_net}")
        text = text[:start] + statement.replace(f"( {instance} {pin} )", "", 1) + text[end:]
    target = re.compile(rf"^\s*- {re.escape(new_net)}(?= )", re.M).search(text, nets_at)
    if not target:
        raise Unreadable(f"no net {new_net}")
    return text[:target.end()] + f" ( {instance} {pin} )" + text[target.end():]


def use_spares(text, clusters, cells, gate):
    """A metal-only change as an ECO makes it: the cluster's NAND2 on two
    new nets and its first flop clocked from the clock port's net."""
    cluster = cells[gate]["cluster"]
    flop = next(name for name in clusters[cluster]["cells"] if FLOP.match(cells[name]["master"]))
    nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not nets:
        raise Unreadable("no NETS section")
    text = (text[:nets.start()] + f"NETS {int(nets.group(1)) + 2} ;\n"
            "    - eco_case_input ;\n    - eco_case_output ;\n" + text[nets.end():])
    text = move_pin(text, nets.start(), gate, "A", cells[gate]["tied"]["A"], "eco_case_input")
    text = move_pin(text, nets.start(), gate, "Y", None, "eco_case_output")
    text = move_pin(text, nets.start(), flop, "CLK", cells[flop]["tied"]["CLK"], "clk")
    return text, flop


def damage(arguments):
    """One spare of the DEF resized, removed, with an input on a signal net
    or with its output connected, or a NAND2 and a flop used as an ECO
    would use them."""
    text = open(arguments.input).read()
    clusters, cells = read_plan(arguments.plan)
    cluster = list(clusters)[0]
    gate = next(name for name in clusters[cluster]["cells"] if cells[name]["master"].startswith("NAND2"))
    nets_at = text.index("\nNETS ")
    signal = re.compile(r"^\s*- (?!spare_)(\S+) \(", re.M).search(text, nets_at)
    if not signal:
        raise Unreadable(f"{arguments.input} has no signal net")

    if arguments.kind == "resized":
        master = cells[gate]["master"]
        text, count = re.subn(rf"(- {re.escape(gate)} ){re.escape(master)}", rf"\g<1>{master.replace('x1_', 'x2_')}",
                              text, count=1)
    elif arguments.kind == "removed":
        text, count = re.subn(rf"^\s*- {re.escape(gate)} .*\n", "", text, count=1, flags=re.M)
        text = text.replace(f"( {gate} A )", "").replace(f"( {gate} B )", "")
    elif arguments.kind == "used":
        text, flop = use_spares(text, clusters, cells, gate)
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"spares: {arguments.output} has {gate} A on eco_case_input and Y on eco_case_output, "
              f"{flop} CLK on clk")
        return 0
    elif arguments.kind == "input":
        tie_net = cells[gate]["tied"]["A"]
        start = text.index(f"- {tie_net} ", nets_at)
        end = text.index(";", start)
        statement = text[start:end].replace(f"( {gate} A )", "", 1)
        text = text[:start] + statement + text[end:]
        position = signal.end(1)
        text = text[:position] + f" ( {gate} A )" + text[position:]
        count = 1
    else:
        position = signal.end(1)
        text = text[:position] + f" ( {gate} Y )" + text[position:]
        count = 1
    if count != 1:
        raise Unreadable(f"{gate} not found in {arguments.input}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"spares: {arguments.output} has {gate} {arguments.kind}"
          f"{' to ' + signal.group(1) if arguments.kind in ('input', 'output') else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a layout against the flow's plan.")
    commands = parser.add_subparsers(dest="command", required=True)
    used_help = "the ECO's list of the spares that it connected"
    for command in ("check", "list"):
        sub = commands.add_parser(command)
        sub.add_argument("--plan", required=True, help="the flow's plan report")
        sub.add_argument("--def", dest="def_files", action="append", required=True, help="a stage's DEF")
        sub.add_argument("--design", required=True)
        sub.add_argument("--distance", type=float, default=DISTANCE_UM, help="um from the cluster centre")
        sub.add_argument("--used", help=used_help)
        if command == "list":
            sub.add_argument("--output", required=True)
        else:
            sub.add_argument("--placement-only", action="store_true",
                             help="the plan holds only the clusters placed before the clock tree: units not judged")
    flops = commands.add_parser("flops", help="spare flops of netlists, for the reset checks")
    flops.add_argument("--netlist", action="append", required=True)
    flops.add_argument("--used", help=used_help)
    hurt = commands.add_parser("damage")
    hurt.add_argument("--plan", required=True)
    hurt.add_argument("--input", required=True)
    hurt.add_argument("--kind", choices=("resized", "removed", "input", "output", "used"), required=True)
    hurt.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "damage":
        try:
            return damage(arguments)
        except (OSError, Unreadable, ValueError, KeyError, StopIteration) as error:
            print(f"spares: can't damage {arguments.input}: {error}")
            return 2

    report = CheckReport()
    action = {"check": check, "list": write_list, "flops": spare_flops}[arguments.command]
    try:
        action(report, arguments)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        return report.fail_unreadable("own_spares", error)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
