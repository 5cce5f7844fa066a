#!/usr/bin/env python3
# ============================================================================
# job.py : equivalence job file for a netlist against its RTL
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes an eqcheck job for the inputs under in/.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hints", default="in/hints")
    parser.add_argument("--wall", type=int, default=900)
    arguments = parser.parse_args()

    # Keys that the synthesis hints ask for
    needed = {}
    try:
        for line in open(f"{arguments.hints}/hints.lec"):
            match = re.match(r"^# the job needs (\w+): (\S+)", line)
            if match:
                needed[match.group(1)] = match.group(2)
    except OSError as error:
        print(f"job: hints not readable: {error}", file=sys.stderr)
        return 1

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        "liberty_files: [" + ", ".join(f"'in/{name}'" for name in arguments.liberty) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(arguments.clock) + "]",
        f"hints: ['{arguments.hints}']",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {arguments.wall}",
    ]
    lines += [f"{key}: {value}" for key, value in needed.items()]

    # Several clocks: glitches and crossings are left to the crossing check
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
