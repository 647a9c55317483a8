#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and puts the layouts of its cells,
SRAMs and partitions in place of their LEF views.

    gds_merge.py --def 6_final.def --tech sg13g2.lyt --lef TECH.lef ... --gds CELLS.gds ... --out 6_final.gds
"""

import argparse
import os
import re
import sys

import klayout.db as db


def masters(def_file):
    names = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology.create_technology("merge")
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.join(technology.base_path(), config.map_file)
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    design = layout.top_cell()

    # the cells' own layouts replace what the LEF views drew
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, replace)

    # cells that only the GDS files brought stay out of the result
    for cell in list(layout.top_cells()):
        if cell.cell_index() != design.cell_index():
            cell.prune_cell()

    # every component's master needs a layout, or the GDS has holes
    missing = sorted(masters(args.def_file) - drawn)
    if missing:
        print(f"gds_merge: {len(missing)} cells have no layout, such as {missing[0]}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top cell {design.name}, {len(masters(args.def_file))} masters "
          f"from {len(args.gds)} GDS files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
