#!/usr/bin/env python3
# ============================================================================
# mutant_job.py : equivalence job for a faulted design against its RTL
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes an eqcheck job for the RTL reference and the faulted netlist under in/.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", required=True, help="NAME=LEVEL of the synchronous reset")
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE of an input held")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hints", default="in/hints")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--unset", default="fixed", help="power-up of the registers that no reset sets")
    arguments = parser.parse_args()

    needed = {}
    try:
        for line in open(f"{arguments.hints}/hints.lec"):
            match = re.match(r"^# the job needs (\w+): (\S+)", line)
            if match:
                needed[match.group(1)] = match.group(2)
    except OSError as error:
        print(f"mutant_job: hints not readable: {error}", file=sys.stderr)
        return 1

    reset_name, reset_level = arguments.reset.split("=")
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))

    # Free registers from the reset on: the fault changes registers that no
    # port shows, so only the outputs are claimed equal
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        "liberty_files: [" + ", ".join(f"'in/{name}'" for name in arguments.liberty) + "]",
        "mode: reset",
        "registers: free",
        f"reset: {{{reset_name}: {reset_level}}}",
        f"reset_cycles: {arguments.reset_cycles}",
        f"unset_registers: {arguments.unset}",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(arguments.clock) + "]",
        f"hints: ['{arguments.hints}']",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [f"{key}: {value}" for key, value in needed.items() if key not in ("mode", "registers")]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
