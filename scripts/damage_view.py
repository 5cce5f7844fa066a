#!/usr/bin/env python3
# ============================================================================
# damage_view.py : damaged copies of views for the checks' bad inputs
# ============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scale_arc(lines, pin, timing_type, factor):
    """Scales every table value of the pin's first arc of the type; an arc
    with an sdf_cond holds the early times and is passed over."""
    opening = f'pin("{pin}")'
    start = next((index for index, line in enumerate(lines) if line.strip().startswith(opening)), None)
    if start is None:
        raise ValueError(f"no {opening}")
    depth, index, group = 0, start, None
    while index < len(lines):
        line = lines[index]
        if group is None and line.strip().startswith("timing()"):
            group = index
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group_depth:
            body = lines[group:index + 1]
            text = "".join(body)
            if f"timing_type : {timing_type};" in text and "sdf_cond" not in text:
                inside = False
                for offset, body_line in enumerate(body):
                    if "values(" in body_line:
                        inside = True
                    if inside:
                        lines[group + offset] = scale_values(body_line, factor)
                    if inside and ");" in body_line:
                        inside = False
                return f"{pin} {timing_type}, lines {group + 1} to {index + 1}"
            group = None
        if depth == 0 and index > start:
            break
        index += 1
    raise ValueError(f"{pin} has no {timing_type} arc without sdf_cond")


def scale_values(line, factor):
    return re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(lambda number: f"{float(number.group()) * factor:.6g}",
                                                        quoted.group()), line)


def move_pin(lines, pin, width):
    """Mirrors a pin's shapes across the outline, so a west pin lands on the
    east edge."""
    inside, moved = False, 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f} ;\n"
            moved += 1
    if not moved:
        raise ValueError(f"no shapes of pin {pin}")
    return f"{moved} shapes of {pin} mirrored across x = {width / 2:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a Liberty model or a LEF abstract.")
    kinds = parser.add_subparsers(dest="kind", required=True)
    liberty = kinds.add_parser("liberty", help="scale the table of one arc")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--timing-type", required=True)
    liberty.add_argument("--scale", type=float, required=True)
    lef = kinds.add_parser("lef", help="move one pin to the opposite side")
    lef.add_argument("--pin", required=True)
    for kind in (liberty, lef):
        kind.add_argument("--input", required=True)
        kind.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.input).readlines()
    try:
        if arguments.kind == "liberty":
            done = scale_arc(lines, arguments.pin, arguments.timing_type, arguments.scale)
            done += f" scaled by {arguments.scale:g}"
            banner = f"/* Damaged copy for a check's bad input: {done} */\n"
        else:
            size = next(line for line in lines if line.split()[:1] == ["SIZE"]).split()
            done = move_pin(lines, arguments.pin, float(size[1]))
            banner = f"# Damaged copy for a check's bad input: {done}\n"
    except (ValueError, StopIteration) as error:
        print(f"damage: {error}", file=sys.stderr)
        return 2
    with open(arguments.output, "w") as handle:
        handle.write(banner)
        handle.writelines(lines)
    print(f"damage: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
