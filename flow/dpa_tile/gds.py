#!/usr/bin/env python3
# ============================================================================
# gds.py : tile GDS from the final DEF and the kit's cells
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Reader settings and layer map from the kit's technology. The LEF paths are
    # given absolute, because the technology would count them from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.cells]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # Every placed cell must come from a cell GDS, never from its LEF outline
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: the DEF holds no cell {arguments.top}", file=sys.stderr)
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"gds: top cells {tops}, expected only {arguments.top}", file=sys.stderr)
        return 1
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        print(f"gds: {len(empty)} masters have no layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1

    # Port labels on the pin shapes
    labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
    print(f"gds: {top.child_instances()} instances, {labels} labels")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"

    # No dates in the library header, so that a rebuild gives the same file
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
