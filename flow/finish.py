"""GDS merge of a routed level."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--macro-gds", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # take the layer map from the platform's technology, with absolute LEF paths
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefdef.lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + args.macro_lef
    lefdef.read_lef_with_def = False

    # read the routed DEF
    print(f"finish: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"finish: the DEF has no cell {args.top}")

    # drop the abstract views of the cells, keeping the vias of the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # read the cell layouts into the same cells
    cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in cell_gds + args.macro_gds:
        print(f"finish: merging {path}")
        layout.read(path)

    # copy the level alone into a clean layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # check that every cell has a layout, macros aside
    macros = set()
    for path in args.macro_lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in macros)
    if empty:
        sys.exit(f"finish: no layout for {len(empty)} cells, first {empty[0]}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"finish: cells outside the level, first {orphans[0]}")

    merged.write(args.output)
    print(f"finish: wrote {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
