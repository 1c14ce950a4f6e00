import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
        if rect and layer in args.layers:
            x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if box != (x0, y0, x1, y1):
                clipped += 1
                line = rect.group(1) + " ".join(f"{v:g}" for v in box) + rect.group(6)
        lines.append(line)

    with open(args.out, "w") as out:
        out.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"wrote {args.out}: {clipped} obstructions on {' '.join(args.layers)} clipped to {width:g} x {height:g} um")


main()
