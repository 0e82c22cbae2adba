import argparse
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


# Layer name to (layer, datatype), from the LEF/DEF map of the technology
def read_layer_map(path):
    text = open(path).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


# Pin rectangles of a LEF macro by layer, in microns
def lef_pin_rects(lef_paths, macro):
    rects = []
    for path in lef_paths:
        inside = False
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                return rects
            elif inside and words[0] == "OBS":
                layer = None
                inside = "obs"
            elif inside is True and words[0] == "LAYER":
                layer = words[1]
            elif inside is True and words[0] == "RECT" and layer:
                rects.append((layer, [float(value) for value in words[1:5]]))
            elif inside == "obs" and words[0] == "PIN":
                inside = True
    return rects


def main():
    args = parse_args()
    layers = read_layer_map(args.tech)

    # READ THE DEF
    # The LEF files are given with their full paths, since the technology
    # file's own paths count from the DEF's folder and vias would be lost.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader leaves each cell empty, to be filled from its GDS.
    for path in args.gds:
        layout.read(path)

    # CELLS WITHOUT A LAYOUT
    # They keep their LEF pins as drawn metal and pin shapes, so that the
    # wires and supply vias that end on them land on metal.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if not allowed or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
            continue
        for name, (x1, y1, x2, y2) in lef_pin_rects(args.lef, cell.name):
            box = kdb.DBox(x1, y1, x2, y2)
            for purpose in (name, name + ".PIN"):
                if purpose in layers:
                    number, datatype = layers[purpose]
                    cell.shapes(layout.layer(number, datatype)).insert(box)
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
