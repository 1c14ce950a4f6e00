import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's GDS, with the lane cell left empty")
    parser.add_argument("--lane", required=True, help="the lane's GDS")
    parser.add_argument("--lane-cell", default="agg_lane")
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--keep-names", default="", help="pattern of further cells that keep their names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile = db.Layout()
    tile.read(args.tile)
    lane = db.Layout()
    lane.read(args.lane)
    if abs(tile.dbu - lane.dbu) > 1e-12:
        sys.exit(f"error: database units differ, {tile.dbu} in the tile and {lane.dbu} in the lane")

    kit_cells = set()
    for gds in args.kit_gds:
        kit = db.Layout()
        kit.read(gds)
        kit_cells.update(cell.name for cell in kit.each_cell())

    source = lane.cell(args.lane_cell)
    target = tile.cell(args.lane_cell)
    if source is None or target is None:
        sys.exit(f"error: {args.lane_cell} is missing from the tile or the lane")

    # Kit cells and macros keep their names and share the tile's copies. The lane's own vias and other cells get a
    # prefix, since a cell of the same name in the tile need not hold the same shapes.
    mapping = {}

    def copy_contents(cell, copy):
        for index in lane.layer_indexes():
            copy.shapes(tile.layer(lane.get_info(index))).insert(cell.shapes(index))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapped(inst.cell_index)
            copy.insert(array)

    def mapped(index):
        if index in mapping:
            return mapping[index]
        cell = lane.cell(index)
        shared = cell.name in kit_cells or (args.keep_names and re.fullmatch(args.keep_names, cell.name))
        name = cell.name if shared else f"{args.lane_cell}_{cell.name}"
        copy = tile.cell(name)
        if copy is None:
            copy = tile.create_cell(name)
            copy_contents(cell, copy)
        elif not shared:
            sys.exit(f"error: the tile already has a cell {name}")
        mapping[index] = copy.cell_index()
        return mapping[index]

    target.clear()
    copy_contents(source, target)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    tile.write(args.out, save)
    print(f"wrote {args.out}: {args.lane_cell} from {args.lane}, {len(mapping)} cells below it, "
          f"{sum(1 for i in mapping if lane.cell(i).name in kit_cells)} of them kit cells")


main()
