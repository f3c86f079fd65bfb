#!/usr/bin/env python3
"""GDS of the final layout"""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="cell without a layout, kept empty")
    args = parser.parse_args()

    # technology and its layer map, with LEF paths made absolute
    # The platform's .lyt names its LEFs relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning.
    tech = kdb.Technology()
    tech.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(lef_dir, name + ".lef") for name in args.black_box]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"gds: missing {lef}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # read the layout, and empty every cell that the cells' GDS replaces
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # merge the standard cells by name
    cell_gds = [os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
    for gds in cell_gds:
        print(f"gds: merging {gds}")
        layout.read(gds)

    # keep only the top cell's tree
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # every cell but the black boxes must have a layout
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    missing = [name for name in empty if name not in args.black_box]
    for name in empty:
        print(f"gds: {'black box' if name in args.black_box else 'EMPTY'} {name}")
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    for name in orphans:
        print(f"gds: ORPHAN {name}")

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")
    if missing or orphans:
        sys.exit(f"gds: {len(missing)} cells without layout, {len(orphans)} orphans")


if __name__ == "__main__":
    main()
