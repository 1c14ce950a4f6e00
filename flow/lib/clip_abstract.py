import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-piece", type=float, default=0.0)
    parser.add_argument("--gds", help="the block's layout, read for its routing shapes past the outline")
    parser.add_argument("--outside", help="the list of those shapes that is written, for the parent's router")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the writer bloats each occupied layer's obstruction by its spacing, past the outline and over the pins' way in
    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"error: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    start = text.find("\n  OBS")
    end = text.find("\n  END", start)
    if start < 0 or end < 0:
        sys.exit(f"error: no OBS in {args.lef}")

    layer = None
    clipped = 0
    lines = []
    for line in text[start:end].split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        rect = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)", line)
        if rect and layer is not None:
            x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if box != (x0, y0, x1, y1):
                clipped += 1
                if box[0] >= box[2] or box[1] >= box[3]:
                    continue
                line = rect.group(1) + " ".join(f"{v:g}" for v in box) + rect.group(6)
        lines.append(line)

    text = text[:start] + "\n".join(lines) + text[end:]
    if args.supply_piece > 0:
        text, pieces = split_supply(text, args.supply_piece)
        print(f"supply straps given as {pieces} pieces, joined at multiples of {args.supply_piece:g} um")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"wrote {args.out}: {clipped} obstructions clipped to {width:g} x {height:g} um")
    if args.gds or args.outside:
        if not (args.gds and args.outside):
            sys.exit("error: --gds and --outside go together")
        shapes = outside_shapes(args.gds, text, width, height)
        with open(args.outside, "w") as out:
            out.write(f"# {len(shapes)} shapes of the layout past its outline of {width:g} x {height:g} um, M1 and up,\n"
                      "# in um from the block's origin, written by flow/lib/clip_abstract.py: LAYER X0 Y0 X1 Y1\n")
            out.writelines(f"{layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n" for layer, x0, y0, x1, y1 in shapes)
        print(f"wrote {args.outside}: {len(shapes)} shapes past the outline")


# Clipped to the outline, the abstract leaves out what the layout draws past it: the row rail along the block's
# edge and the supply via stacks on it stand half outside it (9 nm of M1 and M2 and 17 nm of M3 on the lane), and a
# parent's router, not told of them, put a via's M3 end 14 nm from one, and an M2 wire 9 nm from the rail. Those
# shapes, on every routing layer, are listed beside the abstract, and the parent's detailed routing takes them as
# obstructions.
GDS_LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0), "M4": (40, 0), "V4": (45, 0), "M5": (50, 0),
              "V5": (55, 0), "M6": (60, 0), "V6": (65, 0), "M7": (70, 0), "V7": (75, 0), "M8": (80, 0),
              "V8": (85, 0), "M9": (90, 0)}


def outside_shapes(gds, text, width, height):
    import klayout.db as db

    macro = re.search(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    if not macro:
        sys.exit("error: no MACRO in the abstract")
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(macro.group(1))
    if cell is None:
        sys.exit(f"error: no cell {macro.group(1)} in {gds}")
    dbu = layout.dbu
    outline = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
    shapes = []
    for name, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        outside = (db.Region(cell.begin_shapes_rec(index)) - outline).merged()
        if outside.is_empty():
            continue
        for box in outside.decompose_trapezoids_to_region(db.Polygon.TD_simple).each():
            b = box.bbox().to_dtype(dbu)
            if not box.is_box():
                sys.exit(f"error: a shape outside the outline on {name} is not rectilinear: {box}")
            shapes.append((name, b.left, b.bottom, b.right, b.top))
    return shapes


# The drop analysis draws a block's current at the centre of each of its supply pin shapes. A strap given as one shape
# then takes the whole current at its middle, so each strap is given as abutting pieces along its length instead.
# The joints lie on multiples of the piece from the block's origin, the pitch of the parent's straps across it: the
# grid generator puts no via on a strap that crosses a joint, and pieces of equal length drifted across whole runs of
# the parent's straps.
def split_supply(text, piece):
    pin = None
    pieces = 0
    lines = []
    for line in text.split("\n"):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*END\s+(VDD|VSS)\s*$", line):
            pin = None
        rect = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect and pin in ("VDD", "VSS"):
            x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
            vertical = y1 - y0 >= x1 - x0
            start, end = (y0, y1) if vertical else (x0, x1)
            joints = [start]
            step = math.floor(start / piece + 1e-9) + 1
            while step * piece < end - 1e-9:
                joints.append(step * piece)
                step += 1
            joints.append(end)
            for low, high in zip(joints, joints[1:]):
                box = (x0, low, x1, high) if vertical else (low, y0, high, y1)
                lines.append(rect.group(1) + " ".join(f"{v:.3f}" for v in box) + " ;")
            pieces += len(joints) - 1
            continue
        lines.append(line)
    if not pieces:
        sys.exit("error: no supply pin shapes to split")
    return "\n".join(lines), pieces


main()
