import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the platform's layer map and LEF/DEF options, with the LEF files given here rather than those of the .lyt,
    # whose paths count from the DEF's folder
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for gds in args.gds:
        cells.read(gds)

    masters = set()
    for lef in args.lef:
        with open(lef) as text:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

    # each placed master takes the kit's layout in place of its LEF view; vias stay as the DEF reader made them
    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = cells.cell(cell.name)
        if source is None:
            if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
                cell.clear()
                empty.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit(f"error: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # the top's pins also as drawn metal, so that a parent's wires meet metal on the layer's drawing datatype
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells, {copied} pin shapes drawn"
          + (f", empty: {', '.join(sorted(empty))}" if empty else ""))


main()
