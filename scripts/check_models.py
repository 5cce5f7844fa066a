#!/usr/bin/env python3
# ============================================================================
# check_models.py : timing models against their layouts, port by port
# ============================================================================

import argparse
import math
import sys

from check_report import Unreadable, run

CHECKS = ("setup", "hold")


def read_ports(path):
    """{port: (direction, setup, hold)} of a port slack table, and its label."""
    label, ports = None, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                label = label or line[1:].strip()
                continue
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
            name, direction, setup, hold = words
            try:
                ports[name] = (direction, float(setup), float(hold))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable slack: {line.strip()}")
    if not ports:
        raise Unreadable(f"{path} holds no ports")
    return label, ports


def text(value):
    return f"{value:.2f}" if math.isfinite(value) else ("unconstrained" if value > 0 else "-INF")


def compare(report, name, model_path, layout_path, tolerance):
    model_label, model = read_ports(model_path)
    layout_label, layout = read_ports(layout_path)
    report.note(f"{name}: {model_label} against {layout_label}")

    missing = sorted(set(layout) ^ set(model))
    if missing:
        report.item(False, f"{name}: {len(missing)} ports stand on one side only: {', '.join(missing[:8])}")

    worst = {check: (0.0, None) for check in CHECKS}
    timed = 0
    apart = []
    for port in sorted(set(layout) & set(model)):
        for index, check in enumerate(CHECKS, 1):
            on_layout, in_model = layout[port][index], model[port][index]
            if not math.isfinite(on_layout) and on_layout == in_model:
                continue
            if math.isfinite(on_layout) and math.isfinite(in_model):
                timed += 1
                difference = abs(in_model - on_layout)
                if difference > worst[check][0]:
                    worst[check] = (difference, port)
                if difference <= tolerance:
                    continue
                gap = f"{difference:.2f} ps apart"
            else:
                gap = "timed on one side only"
            apart.append(port)
            report.item(False, f"{name} {port} {check}: {text(on_layout)} ps on the layout, "
                               f"{text(in_model)} ps in the model, {gap}")

    if timed == 0:
        report.item(False, f"{name}: no port has a timed check on both sides")
        return
    largest = ", ".join(f"{check} {difference:.2f} ps{f' ({port})' if port else ''}"
                        for check, (difference, port) in worst.items())
    report.item(not apart and not missing,
                f"{name}: {len(layout)} ports, {timed} timed checks, ports beyond {tolerance:g} ps: "
                f"{len(set(apart))}; largest difference {largest}")


def main():
    parser = argparse.ArgumentParser(description="Compares each port's setup and hold slack in a timing "
                                                 "model's context with the same port on the layout.")
    parser.add_argument("--compare", nargs=3, action="append", required=True,
                        metavar=("NAME", "MODEL_PORTS", "LAYOUT_PORTS"))
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    arguments = parser.parse_args()

    def check(report):
        for name, model_path, layout_path in arguments.compare:
            compare(report, name, model_path, layout_path, arguments.tolerance)

    return run(check, "own_timing_models", None)


if __name__ == "__main__":
    sys.exit(main())
