import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-piece", type=float, default=0.0)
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
