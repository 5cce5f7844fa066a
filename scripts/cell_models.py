#!/usr/bin/env python3
# ============================================================================
# cell_models.py : run-time cell models for each Vt flavour
# ============================================================================

import argparse
import re
import sys

# The kit's models carry no delay, so a flop clocked through more buffers
# than its neighbour would take the neighbour's new output at the same edge.
# Each flop output gets 10 ps, which no zero-delay clock tree outlasts.
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_R$")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (\w+)\);", re.M)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Copies of the kit's cell models under other Vt names.")
    parser.add_argument("--model", action="append", required=True, help="a model file of the kit's RVT cells")
    parser.add_argument("--flavour", action="append", required=True, help="name suffix, such as L or SL")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Each model file declares the same primitives; one copy of each is kept
    modules, primitives = [], {}
    for path in arguments.model:
        text = open(path).read()
        for body in PRIMITIVE.findall(text):
            primitives.setdefault(body.split()[1], body)
        modules += list(MODULE.finditer(text))
    if not modules:
        print(f"cell_models: no cell models in {', '.join(arguments.model)}")
        return 1

    lines = ["`timescale 1ns/10ps", ""] + list(primitives.values()) + [""]
    flops = 0
    for match in modules:
        body = match.group(0)
        if FLOP.match(f"{match.group(1)}_ASAP7_75t_R"):
            body, changed = FLOP_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", body)
            if changed != 1:
                print(f"cell_models: {match.group(1)} has {changed} flop outputs, one was expected")
                return 1
            flops += 1
        for flavour in arguments.flavour:
            lines += ["`celldefine", body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"), "`endcelldefine", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {len(modules)} cells, {flops} flops delayed, as {', '.join(arguments.flavour)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
