#!/usr/bin/env python3
# ============================================================================
# tile_view_budget.py : the top's tile view with the input hold budget
# ============================================================================

import argparse
import bisect
import re
import sys

OPERAND_PIN = re.compile(r'^\s*pin\("((?:a_data|b_data|ctl)\[\d+\])"\)\s*\{')
GROUPS = ("a_data", "b_data", "ctl")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Constraints and reports
# ----------------------------------------------------------------------------

def read_budget(path):
    """Minimum input delay of the operand and control pins in a tile SDC (ps)."""
    text = open(path).read()
    ports = re.search(r"set operand_ports \[get_ports \{a_data\[\*\] b_data\[\*\] ctl\[\*\]\}\]", text)
    delays = re.findall(r"set_input_delay\s+\{\*\}\$outside\s+-min\s+(\S+)\s+\$operand_ports", text)
    if not ports or not delays:
        raise Unreadable(f"{path} has no minimum input delay on a_data, b_data and ctl")
    values = {float(value) for value in delays}
    if len(values) != 1:
        raise Unreadable(f"{path} gives the operand pins several minimum input delays")
    return values.pop()


def read_early_derate(path):
    text = open(path).read()
    values = {float(value) for value in
              re.findall(r"set_timing_derate\s+-early\s+(\S+)\s+-(?:cell|net)_delay", text)}
    if len(values) != 1:
        raise Unreadable(f"{path} has no single early derate on cells and nets")
    return values.pop()


def read_hold_uncertainty(path):
    values = {float(value) for value in
              re.findall(r"set_clock_uncertainty\s+-hold\s+(\S+)", open(path).read())}
    if len(values) != 1:
        raise Unreadable(f"{path} has no single hold uncertainty")
    return values.pop()


def read_insertion(path, corner):
    """Mean clock arrival at the tile's registers, midway between early and late (ps)."""
    for line in open(path):
        found = re.match(r"^\S+\s+clk\s+(\S+)\s+mean insertion\s+(-?[\d.]+) ps", line)
        if found and found.group(1) == corner:
            return float(found.group(2))
    raise Unreadable(f"{path} has no mean insertion of clk at {corner}")


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        opening = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if opening:
            name = opening.group(1)
            templates[name] = {"variables": [], "indices": []}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_\d+\s*:\s*(\w+)", line)
        index = re.match(r'\s*index_\d+\("([^"]*)"\)', line)
        if variable:
            templates[name]["variables"].append(variable.group(1))
        elif index:
            templates[name]["indices"].append(numbers(index.group(1)))
        elif "}" in line:
            name = None
    return templates


def interpolate(axis, values, point):
    if point <= axis[0]:
        return values[0]
    if point >= axis[-1]:
        return values[-1]
    upper = bisect.bisect_right(axis, point)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_span(lines, start):
    """Lines from a values( line to the one that closes it."""
    end = start
    while ");" not in lines[end]:
        end += 1
    return end


def clock_growth(lines, templates):
    """How the tile's earliest clock arrival grows with the clock's slew at its
    pin, from the view's min_clock_tree_path of the rising edge."""
    start = next((index for index, line in enumerate(lines) if line.strip() == 'pin("clk") {'), None)
    if start is None:
        raise Unreadable('the view has no pin("clk")')
    for index in range(start, len(lines)):
        if "timing_type : min_clock_tree_path;" in lines[index]:
            for row in range(index, index + 12):
                table = re.match(r"\s*cell_rise\((\w+)\)", lines[row])
                if table:
                    template = templates[table.group(1)]
                    values_line = row + 1
                    values = numbers("".join(lines[values_line:table_span(lines, values_line) + 1])
                                     .split("values(")[1])
                    axis = template["indices"][0]
                    if len(values) != len(axis):
                        raise Unreadable("min_clock_tree_path of clk is not a table over one slew")
                    base = interpolate(axis, values, 0.0)
                    return lambda slew: interpolate(axis, values, slew) - base
        if lines[index].startswith("    pin(") and index > start:
            break
    raise Unreadable("clk has no min_clock_tree_path cell_rise in the view")


def raise_table(lines, header, templates, floor_at):
    """Raises one constraint table to the floor at each clock slew; returns
    the count of values raised, of all values and the least value before."""
    template = templates[re.match(r"\s*\w+\((\w+)\)", lines[header]).group(1)]
    if "related_pin_transition" not in template["variables"]:
        raise Unreadable(f"line {header + 1}: a hold table not indexed by the clock's slew")
    clock_axis = template["variables"].index("related_pin_transition")
    first = header + 1
    last = table_span(lines, first)
    text = "".join(lines[first:last + 1])
    rows = re.findall(r'"([^"]*)"', text)
    shape = [len(axis) for axis in template["indices"]]
    table = [numbers(row) for row in rows]
    if len(shape) == 1:
        table = [[value] for value in table[0]] if clock_axis == 0 else table
    if len(table) != shape[0] or any(len(row) != (shape[1] if len(shape) > 1 else 1) for row in table):
        raise Unreadable(f"line {header + 1}: table shape differs from its template")
    raised = 0
    least = min(min(row) for row in table)
    for i, row in enumerate(table):
        for j, value in enumerate(row):
            slew = template["indices"][clock_axis][i if clock_axis == 0 else j]
            floor = floor_at(slew)
            if value < floor:
                row[j] = floor
                raised += 1
    indent = re.match(r"(\s*)", lines[first]).group(1)
    if len(shape) == 1:
        flat = [row[0] for row in table] if clock_axis == 0 else table[0]
        body = [f'{indent}values("{",".join(f"{value:.2f}" for value in flat)}");\n']
    else:
        ends = [",\\\n"] * (len(table) - 1) + [");\n"]
        body = [indent + ("values(" if i == 0 else "") + '"' + ",".join(f"{value:.2f}" for value in row) + '"' + ends[i]
                for i, row in enumerate(table)]
    lines[first:last + 1] = body
    return raised, sum(len(row) for row in table), least


# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

def budget_view(lines, templates, floor_at):
    pins = {group: 0 for group in GROUPS}
    least = {group: None for group in GROUPS}
    raised = total = 0
    index = 0
    while index < len(lines):
        opening = OPERAND_PIN.match(lines[index])
        if not opening:
            index += 1
            continue
        group = opening.group(1).split("[")[0]
        pins[group] += 1
        holds = 0
        depth = 0
        while True:
            line = lines[index]
            if "timing_type : hold_rising;" in line:
                block = "".join(lines[index - 3:index])
                if 'related_pin : "clk";' not in block:
                    raise Unreadable(f"{opening.group(1)}: hold arc not related to clk")
                holds += 1
            if re.match(r"\s*(rise|fall)_constraint\(\w+\)", line) and current_type(lines, index) == "hold_rising":
                count, size, low = raise_table(lines, index, templates, floor_at)
                raised += count
                total += size
                least[group] = low if least[group] is None else min(least[group], low)
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        if holds != 1:
            raise Unreadable(f"{opening.group(1)} has {holds} hold arcs against clk, one was expected")
    for group in GROUPS:
        if pins[group] == 0:
            raise Unreadable(f"the view has no {group} pins")
    return pins, least, raised, total


def current_type(lines, index):
    """timing_type of the timing group that holds the line."""
    for back in range(index, max(index - 40, 0), -1):
        found = re.search(r"timing_type : (\w+);", lines[back])
        if found:
            return found.group(1)
        if lines[back].strip().startswith("timing()"):
            break
    return ""


def main():
    parser = argparse.ArgumentParser(description="Raise the tile view's hold on a_data, b_data and ctl to the budget.")
    parser.add_argument("--view", required=True, help="the tile's own Liberty view at the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--insertion", required=True, help="the tile's views stage clock report at the corner")
    parser.add_argument("--tile-sdc", action="append", required=True, help="tile SDC of each mode")
    parser.add_argument("--top-sdc", action="append", required=True, help="top SDC of each mode")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        budgets = {read_budget(path) for path in arguments.tile_sdc}
        derates = {read_early_derate(path) for path in arguments.tile_sdc}
        uncertainties = {read_hold_uncertainty(path) for path in arguments.top_sdc}
        for name, values in (("budget", budgets), ("early derate", derates), ("top hold uncertainty", uncertainties)):
            if len(values) != 1:
                raise Unreadable(f"the modes differ in the {name}: {sorted(values)}")
        budget, derate, uncertainty = budgets.pop(), derates.pop(), uncertainties.pop()
        mean = read_insertion(arguments.insertion, arguments.corner)
        early = derate * mean
        floor = early + budget - uncertainty

        lines = open(arguments.view).readlines()
        templates = read_templates(lines)
        growth = clock_growth(lines, templates)
        pins, least, raised, total = budget_view(lines, templates, lambda slew: floor + growth(slew))
    except (OSError, Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"tile_view_budget: {error}", file=sys.stderr)
        return 1

    header = [
        f"/* Generated by scripts/tile_view_budget.py from {arguments.view}. */\n",
        f"/* Hold of a_data, b_data and ctl against clk raised to at least {floor:.1f} ps at {arguments.corner}: */\n",
        f"/* the mean early clock arrival at the tile's registers ({derate:.2f} x {mean:.1f} = {early:.1f} ps) */\n",
        f"/* plus the tile's input hold budget ({budget:.0f} ps) less the top's hold uncertainty ({uncertainty:.0f} ps), */\n",
        f"/* growing with the clock's slew as the view's min_clock_tree_path. */\n",
    ]
    with open(arguments.output, "w") as handle:
        handle.writelines(header + lines)
    counts = ", ".join(f"{pins[group]} {group}" for group in GROUPS)
    lows = ", ".join(f"{group} {least[group]:.1f}" for group in GROUPS)
    print(f"tile_view_budget: {arguments.corner} floor {floor:.1f} ps at zero clock slew; {counts} pins; "
          f"{raised} of {total} hold values raised; least before: {lows} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
