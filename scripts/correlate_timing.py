#!/usr/bin/env python3
# ============================================================================
# correlate_timing.py : flow slack against sign-off slack per endpoint
# ============================================================================
"""Compare the endpoint slacks that the flow's timer gives on a final layout
(setup at SS, hold at FF, one corner a session) with sign-off's own endpoint
slacks of the same layout, and print the offsets that the repair margins
rest on. Slack is in ps. The offset is flow minus sign-off, so a positive
offset means that the flow reads the endpoint better than sign-off does.
The most optimistic offsets over all endpoints are listed too, each with its
class (endpoint pin from startpoint pin, or port), since a wire that the
flow reads fast can bind in a later layout."""

import argparse
import statistics
import sys
from pathlib import Path

CASES = (("setup", "SS", "max"), ("hold", "FF", "min"))


def read_flow(path):
    slacks = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise SystemExit(f"correlate: {path}:{number} is not 'endpoint<TAB>slack'")
            name, slack = fields[0], float(fields[1])
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_signoff(path, side):
    slacks = {}
    starts = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise SystemExit(f"correlate: {path}:{number} has {len(fields)} fields, expected 7")
            name, slack = fields[5], float(fields[4]) * 1000.0
            if slack < slacks.get(name, float("inf")):
                slacks[name] = slack
                starts[name] = fields[6]
    return slacks, starts


def pin_class(name):
    if "/" not in name:
        return "port"
    return name.rsplit("/", 1)[1].split("[")[0]


def endpoint_class(name, start):
    return f"{pin_class(name)} from {pin_class(start)}"


def compare(level, kind, corner, flow, signoff, starts, worst_count):
    lines = []
    common = sorted(set(flow) & set(signoff))
    if not common:
        raise SystemExit(f"correlate: {level} {kind} {corner}: no endpoint in both timers")
    offsets = [flow[name] - signoff[name] for name in common]
    worst_signoff = sorted(common, key=lambda name: signoff[name])[:worst_count]
    worst_offsets = [flow[name] - signoff[name] for name in worst_signoff]
    lines.append(f"{level} {kind} at {corner}: flow WNS {min(flow.values()):.1f} ps, "
                 f"sign-off WNS {min(signoff.values()):.1f} ps")
    lines.append(f"  endpoints: {len(common)} in both, {len(set(flow) - set(signoff))} only in the flow, "
                 f"{len(set(signoff) - set(flow))} only in sign-off")
    lines.append(f"  offset over all common endpoints: mean {statistics.fmean(offsets):+.1f}, "
                 f"least {min(offsets):+.1f}, most {max(offsets):+.1f} ps")
    lines.append(f"  offset over sign-off's {worst_count} worst: mean {statistics.fmean(worst_offsets):+.1f}, "
                 f"least {min(worst_offsets):+.1f}, most {max(worst_offsets):+.1f} ps")
    lines.append(f"  {'endpoint':<60} {'flow':>8} {'sign-off':>9} {'offset':>7}")
    for name in worst_signoff:
        lines.append(f"  {name:<60} {flow[name]:8.1f} {signoff[name]:9.1f} {flow[name] - signoff[name]:+7.1f}")

    # Most optimistic over all endpoints
    optimistic = sorted(common, key=lambda name: signoff[name] - flow[name])[:worst_count]
    lines.append(f"  {worst_count} most optimistic offsets over all endpoints:")
    lines.append(f"  {'endpoint':<60} {'flow':>8} {'sign-off':>9} {'offset':>7}  class")
    for name in optimistic:
        lines.append(f"  {name:<60} {flow[name]:8.1f} {signoff[name]:9.1f} {flow[name] - signoff[name]:+7.1f}  "
                     f"{endpoint_class(name, starts[name])}")
    classes = {}
    for name in optimistic:
        classes.setdefault(endpoint_class(name, starts[name]), []).append(flow[name] - signoff[name])
    for label, values in sorted(classes.items(), key=lambda item: -max(item[1])):
        lines.append(f"  class {label}: {len(values)} of them, most {max(values):+.1f} ps")
    return lines, max(worst_offsets), max(flow[name] - signoff[name] for name in common)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="folder of correlate.tcl's endpoint files")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the func mode")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--note", default="", help="line for the report's head, such as where the flow's parasitics came from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report = [f"# Generated by scripts/correlate_timing.py for {args.level}; offset = flow - sign-off, in ps"]
    if args.note:
        report.append(f"# {args.note}")
    for kind, corner, side in CASES:
        flow_file = Path(args.flow) / f"{kind}_{corner}.tsv"
        signoff_file = Path(args.signoff) / corner / "sta.tsv"
        for path in (flow_file, signoff_file):
            if not path.is_file():
                print(f"correlate: {path} is missing", file=sys.stderr)
                return 1
        signoff, starts = read_signoff(signoff_file, side)
        lines, most, most_all = compare(args.level, kind, corner, read_flow(flow_file),
                                        signoff, starts, args.worst)
        report.extend(lines)
        report.append(f"  most optimistic offset among the worst: {most:+.1f} ps")
        report.append(f"  most optimistic offset over all endpoints: {most_all:+.1f} ps")
    Path(args.output).write_text("\n".join(report) + "\n", encoding="utf-8")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
