import argparse
import os
import re
import sys

import klayout.db as kdb


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # READ THE DEF
    # The LEF files are given with their full paths, since the reader counts
    # other paths from the DEF's folder: vias would be lost, and a block
    # would stand as a dummy of no size, mirrored copies out of place.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader leaves each cell empty, to be filled from its GDS. A
    # hardened block's GDS brings the standard cells again, so a cell read
    # twice is replaced rather than drawn twice.
    gds_options = kdb.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    # CELLS WITHOUT A LAYOUT
    # They stay empty, as black boxes. Drawn from their LEF pins, the
    # register file's pin squares stood 24 nm from its own M4 supply bars and
    # broke the M4 spacing rule along every pin edge.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and not (allowed and allowed.fullmatch(cell.name))]
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    # TOP CELL ONLY
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.out)
    print(f"merge_gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
