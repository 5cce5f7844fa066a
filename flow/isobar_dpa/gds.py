#!/usr/bin/env python3
# ============================================================================
# gds.py : top GDS merged from the DEF, tile and kit cells
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams the top's DEF to GDS with the tile's and the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology first, then cells and the tile")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--block", action="append", required=True, help="GDS of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Layer map and reader settings from the kit's technology; the LEF paths
    # are absolute, since the technology counts them from the DEF's folder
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

    # A block's GDS holds the kit's cells again, which are already read: it is
    # read with the cells of known names skipped, and its top cell takes the
    # place of the abstract that the DEF placed
    for path in arguments.block:
        block_layout = db.Layout()
        block_layout.read(path)
        abstracts = {}
        for block_top in block_layout.top_cells():
            target = layout.cell(block_top.name)
            if target is None:
                print(f"gds: the DEF places no {block_top.name} of {path}", file=sys.stderr)
                return 1
            target.name = f"{block_top.name}_abstract"
            abstracts[block_top.name] = target.cell_index()

        load = db.LoadLayoutOptions()
        load.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, load)

        for name, abstract in abstracts.items():
            drawn = layout.cell(name)
            if drawn is None or drawn.child_instances() != block_layout.cell(name).child_instances():
                print(f"gds: {name} of {path} was not read whole", file=sys.stderr)
                return 1
            for parent in list(layout.cell(abstract).each_parent_cell()):
                placed = [instance for instance in layout.cell(parent).each_inst() if instance.cell_index == abstract]
                for instance in placed:
                    instance.cell_index = drawn.cell_index()
            layout.delete_cell(abstract)

    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: the DEF holds no cell {arguments.top}", file=sys.stderr)
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"gds: top cells {tops}, expected only {arguments.top}", file=sys.stderr)
        return 1

    # Every placed master, the tiles too, comes from a GDS, never from its
    # LEF outline, and no cell came in twice under a changed name
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if empty:
        print(f"gds: {len(empty)} masters have no layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1
    renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
    if renamed:
        print(f"gds: {len(renamed)} cells were read twice: {', '.join(renamed[:10])}", file=sys.stderr)
        return 1

    labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
    print(f"gds: {top.child_instances()} instances of {len(masters)} masters, {labels} labels")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"

    # No dates in the library header, so that a rebuild gives the same file
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
