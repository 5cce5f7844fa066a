#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : committed SDC resolved for one corner
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

from check_report import Unreadable

DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
BINDING = re.compile(r"^(\s*set\s+(\w+)\s+)\[at_mean_arrival\s+(\w+)\](\s*)$")
LEFT_OVER = re.compile(r"at_mean_arrival|mean_clock_arrival|reference_pin|/signoff/|^\s*source\b|get_pins|get_cells|get_nets")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Ports of one delay command whose credits lie closer than this share one
# line, with the smallest credit among them
GROUP_SPREAD = 0.1

# Arrival that each command and side counts from, and the sign with which
# it and the credit enter the delay
FOLDING = {
    ("set_input_delay", "max"): ("late", "+", "-"),
    ("set_input_delay", "min"): ("early", "+", "+"),
    ("set_output_delay", "max"): ("early", "-", "-"),
    ("set_output_delay", "min"): ("late", "-", "+"),
}


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: not a number: {text}")


def read_timing(path):
    """Clocks {name: (reference, early, late)}, delay commands [(command, side,
    ports)] and credits {port: {side: ps or None}} from the layout session."""
    clocks, delays, credits = {}, [], {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "clock" and len(words) == 5:
                clocks[words[1]] = (words[2], number(words[3], path, line_number), number(words[4], path, line_number))
            elif words[0] == "delay" and len(words) >= 4 and words[1] in DELAY_COMMANDS and words[2] in ("max", "min"):
                delays.append((words[1], words[2], words[3:]))
            elif words[0] == "credit" and len(words) == 4:
                credits[words[1]] = {side: None if text == "-" else number(text, path, line_number)
                                     for side, text in zip(("max", "min"), words[2:])}
            else:
                raise Unreadable(f"{path}:{line_number}: unreadable line: {line.strip()}")
    if not clocks:
        raise Unreadable(f"{path} holds no clock")
    if not delays:
        raise Unreadable(f"{path} holds no port delay command")
    return clocks, delays, credits


def words_of(line, line_number):
    """(start, end) of each Tcl word of one command line."""
    spans = []
    position = 0
    closing = {"{": "}", "[": "]", '"': '"'}
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        if line.startswith("{*}", position):
            position += 3
        stack = []
        while position < len(line) and (stack or not line[position].isspace()):
            character = line[position]
            if stack and character == closing[stack[-1]]:
                stack.pop()
            elif character in closing and not (stack and stack[-1] == '"'):
                stack.append(character)
            position += 1
        if stack:
            raise Unreadable(f"line {line_number}: a command that goes on past its line: {line.strip()}")
        spans.append((start, position))
    return spans


def port_order(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def fold(line, line_number, outside, delay, credits):
    """The delay command as (head, tail) pairs, the head ending with the
    folded value: one pair for the whole command, or one a port where the
    credits of its ports differ."""
    spans = words_of(line, line_number)
    words = [line[start:end] for start, end in spans]
    if line.rstrip().endswith("\\"):
        raise Unreadable(f"line {line_number}: a command that goes on past its line: {line.strip()}")
    clocks = [word[4:] for word in words if word.startswith("{*}$")]
    if len(clocks) != 1 or clocks[0] not in outside:
        raise Unreadable(f"line {line_number}: a port delay that does not count from a reference register: "
                         f"{line.strip()}")
    sides = [index for index, word in enumerate(words) if word in ("-max", "-min")]
    if len(sides) != 1 or sides[0] + 2 != len(words) - 1:
        raise Unreadable(f"line {line_number}: a port delay without one -max or -min value before its ports: "
                         f"{line.strip()}")
    if any(word.startswith("-") and word not in ("-max", "-min") for word in words[1:]):
        raise Unreadable(f"line {line_number}: a port delay with an option that is not folded: {line.strip()}")

    # The command that the layout session saw at this place
    command, side, ports = delay
    if (command, side) != (words[0], words[sides[0]][1:]):
        raise Unreadable(f"line {line_number}: the layout session ran {command} -{side} here, "
                         f"not {words[0]} {words[sides[0]]}")
    missing = [port for port in ports if port not in credits]
    if missing:
        raise Unreadable(f"line {line_number}: no credit for {', '.join(missing[:4])}")

    clock = outside[clocks[0]]
    edge, sign, credit_sign = FOLDING[(command, side)]
    value_start, value_end = spans[sides[0] + 1]
    value = line[value_start:value_end]
    head = line[:value_start]

    def folded(credit):
        term = f" {credit_sign} {credit:.3f}" if round(credit, 3) else ""
        return f"{head}[expr {{{value} {sign} ${clock}_{edge}{term}}}]"

    timed = {port: credits[port][side] for port in ports if credits[port][side] is not None}
    if not timed or max(timed.values()) - min(timed.values()) <= GROUP_SPREAD:
        return [(folded(min(timed.values(), default=0.0)), line[spans[-1][0]:])], False
    return [(folded(timed.get(port, min(timed.values()))), f"[get_ports {{{port}}}]")
            for port in sorted(ports, key=port_order)], True


def rewrite(text, timing, sdc_name, output_name, corner, generators):
    clocks, delays, credits = timing
    lines = text.split("\n")
    if len(lines) < 3 or not lines[1].startswith("# ") or " : " not in lines[1]:
        raise Unreadable(f"{sdc_name} has no banner")

    # Clocks bound to a reference register
    outside = {}
    for line in lines:
        match = BINDING.match(line)
        if match:
            outside[match.group(2)] = match.group(3)
    if not outside:
        raise Unreadable(f"{sdc_name} binds no clock to at_mean_arrival")
    missing = sorted(set(outside.values()) - set(clocks))
    if missing:
        raise Unreadable(f"no reference register for clock {', '.join(missing)}")
    used = sorted(set(outside.values()), key=list(clocks).index)
    names = [f"{clock}_{edge}" for clock in used for edge in ("early", "late")]
    for name in names:
        if re.search(rf"\b{name}\b", text):
            raise Unreadable(f"{sdc_name} already uses the name {name}")

    # Banner and the note of the generated file
    description = lines[1][2:].split(" : ", 1)[1]
    references = "; ".join(f"{clock} {clocks[clock][0]}" for clock in used)
    note = textwrap.wrap(
        f"Generated by make handoff ({' and '.join(generators)}) from {sdc_name} and the final layout at the "
        f"{corner} corner. Port delays count from the clock ports. The committed SDC counts them from the clock "
        f"pin of one register of each clock ({references}), whose derated clock arrival at {corner} is folded in "
        f"here: the late arrival into input -max and output -min delays, the early arrival into input -min and "
        f"output -max delays.", width=76)
    note += [""] + textwrap.wrap(
        f"Sign-off also credits each output with the clock reconvergence pessimism that its launching register "
        f"shares with that register, which no clock port can give. Each port delay holds the credit of its "
        f"port's worst path at {corner}, so that the port's required time is sign-off's. A command keeps one "
        f"line, with the smallest credit of its ports, where those credits lie within {GROUP_SPREAD:g} ps, and "
        f"is written once a port where they do not.", width=76)
    note = [f"# {line}".rstrip() for line in note]
    written = [lines[0], f"# {output_name} : {description} at {corner}", lines[2], ""] + note

    # Body, with every port delay folded
    width = max(len(name) for name in names)
    block = []
    folded_count = 0
    split_count = 0
    helpers = 0

    def flush():
        if block:
            column = max(len(head) for head, _ in block) + 1
            written.extend(f"{head:<{column}s}{rest}".rstrip() for head, rest in block)
            block.clear()

    for line_number, line in enumerate(lines[3:], 4):
        command = line.split()[0] if line.split() else ""
        if command in DELAY_COMMANDS:
            if folded_count == len(delays):
                raise Unreadable(f"line {line_number}: more delay commands than the layout session ran")
            pairs, split = fold(line, line_number, outside, delays[folded_count], credits)
            folded_count += 1
            if split:
                flush()
                block.extend(pairs)
                flush()
                split_count += 1
            else:
                block.extend(pairs)
            continue
        flush()
        if HELPER.match(line):
            helpers += 1
            written.append(f"# Clock arrival at the reference registers at {corner}")
            for clock in used:
                _, early, late = clocks[clock]
                written.append(f"set {clock + '_early':<{width}s} {early:.3f}")
                written.append(f"set {clock + '_late':<{width}s} {late:.3f}")
            continue
        match = BINDING.match(line)
        if match:
            written.append(f"{match.group(1)}[list -clock {match.group(3)}]")
            continue
        written.append(line)
    flush()

    if folded_count != len(delays):
        raise Unreadable(f"{sdc_name} holds {folded_count} delay commands, where the layout session ran {len(delays)}")
    if helpers != 1:
        raise Unreadable(f"{sdc_name} sources the arrival helper {helpers} times, where the arrivals are set once")
    for line_number, line in enumerate(written, 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if LEFT_OVER.search(code):
            raise Unreadable(f"line {line_number} of the result still refers to the layout: {line.strip()}")
    return "\n".join(written), folded_count, split_count


def main():
    parser = argparse.ArgumentParser(description="Writes a level's committed SDC with the clock arrival of its "
                                                 "reference registers and each port's reconvergence credit at one "
                                                 "corner folded into its port delays.")
    parser.add_argument("--sdc", required=True, help="the committed SDC")
    parser.add_argument("--timing", required=True, help="arrivals and credits, from flow/checks/handoff_sdc.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    output_name = os.path.basename(arguments.output)
    if output_name.endswith(".part"):
        output_name = output_name[:-5]
    try:
        with open(arguments.sdc) as handle:
            text = handle.read()
        timing = read_timing(arguments.timing)
        result, folded, split = rewrite(text, timing, arguments.sdc, output_name, arguments.corner,
                                        ["flow/checks/handoff_sdc.tcl", "scripts/handoff_sdc.py"])
    except (OSError, Unreadable) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(result)
    print(f"handoff_sdc: {output_name}, {folded} port delays folded, {split} of them one line a port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
