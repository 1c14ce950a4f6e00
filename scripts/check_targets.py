import argparse
import gzip
import json
import os
import re
import sys

LANE_UTILISATION_PCT = 53.0
LANE_UTILISATION_TOLERANCE_PCT = 3.0
SLVT_SHARE_LIMIT_PCT = 25.0
# the drops of the two levels add on a rail; each level's own share is judged by sign-off
IR_DROP_RAIL_PCT = 3.0
TILE_PLACED_CELLS = 208000

rows = []


class Unreadable(Exception):
    pass


def row(name, level, figure, target, verdict, note=""):
    rows.append({"check": name, "level": level, "figure": figure, "target": target, "verdict": verdict,
                 "note": note})


def read_text(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


def lef_sizes(lef_files, kind):
    sizes = {}
    for path in lef_files:
        text = read_text(path)
        for match in re.finditer(rf"^\s*{kind}\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def check_lane_utilisation(def_file, lef_files):
    text = read_text(def_file)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Unreadable(f"no units in {def_file}")
    scale = float(units.group(1))
    sites = lef_sizes(lef_files, "SITE")
    masters = lef_sizes(lef_files, "MACRO")

    # the core is the extent of the rows, as the floorplan check takes it
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, count, step = match.group(1), *(int(v) for v in match.groups()[1:])
        if site not in sites:
            raise Unreadable(f"no LEF size for site {site}")
        boxes.append((x, y, x + count * step, y + sites[site][1] * scale))
    if not boxes:
        raise Unreadable(f"no rows in {def_file}")
    width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    core_area = width * height / scale ** 2

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"no components in {def_file}")
    used = 0.0
    count = 0
    unknown = set()
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if match.group(1) not in masters:
            unknown.add(match.group(1))
            continue
        used += masters[match.group(1)][0] * masters[match.group(1)][1]
        count += 1
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    share = 100.0 * used / core_area
    low = LANE_UTILISATION_PCT - LANE_UTILISATION_TOLERANCE_PCT
    high = LANE_UTILISATION_PCT + LANE_UTILISATION_TOLERANCE_PCT
    row("utilisation at the floorplan", "agg_lane", f"{share:.1f}%", f"{low:.0f} to {high:.0f}%",
        "PASS" if low <= share <= high else "FAIL",
        f"{used:.0f} of {core_area:.0f} um2 of core, {count} instances, {def_file}")


def slvt_share(netlist):
    text = read_text(netlist)
    flavours = re.findall(r"^\s*\w+_ASAP7_75t_(L|SL|R)\s", text, re.M)
    if not flavours:
        raise Unreadable(f"no ASAP7 cells in {netlist}")
    return len(flavours), flavours.count("SL")


def check_slvt(level, netlist, fallback):
    try:
        total, slvt = slvt_share(netlist)
    except Unreadable as error:
        note = str(error)
        if fallback and os.path.isfile(fallback):
            total, slvt = slvt_share(fallback)
            note += f"; {os.path.basename(fallback)} has {100.0 * slvt / total:.1f}% ({slvt} of {total})"
        row("SLVT share of cells", level, "-", f"at most {SLVT_SHARE_LIMIT_PCT:.0f}%", "FAIL", note)
        return
    share = 100.0 * slvt / total
    row("SLVT share of cells", level, f"{share:.1f}%", f"at most {SLVT_SHARE_LIMIT_PCT:.0f}%",
        "PASS" if share <= SLVT_SHARE_LIMIT_PCT else "FAIL", f"{slvt} of {total} cells, {netlist}")


def ir_drop(report):
    try:
        figures = json.loads(read_text(report)).get("figures", {})
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report}: {error}")
    if "ir_drop_pct" not in figures:
        raise Unreadable(f"no ir_drop_pct in {report}")
    return float(figures["ir_drop_pct"])


def check_ir_drop(lane_report, tile_report):
    lane, tile = ir_drop(lane_report), ir_drop(tile_report)
    total = lane + tile
    row("static IR drop, both levels", "agg_tile", f"{total:.2f}%", f"at most {IR_DROP_RAIL_PCT:.1f}%",
        "PASS" if total <= IR_DROP_RAIL_PCT else "FAIL", f"lane {lane:.2f}% + tile {tile:.2f}%")


def placed_counts(report):
    match = re.search(r"instances:\s*(\d+) cells,\s*(\d+) macros", read_text(report))
    if not match:
        raise Unreadable(f"no instance count in {report}")
    return int(match.group(1)), int(match.group(2))


def check_placed_cells(tile_report, lane_report):
    tile_cells, lanes = placed_counts(tile_report)
    lane_cells, _ = placed_counts(lane_report)
    total = tile_cells + lanes * lane_cells
    row("placed cells, spine and lanes", "agg_tile", f"{total:,}", f"about {TILE_PLACED_CELLS:,}", "report",
        f"spine {tile_cells:,} + {lanes} x lane {lane_cells:,}; {100.0 * total / TILE_PLACED_CELLS - 100:+.0f}%")


def check_port_clocks(level, report):
    text = read_text(report)
    found = 0
    for match in re.finditer(r"^(\w+)\s+\d+ registers, mean\s+([-\d.]+) ps;\s+(\d+) at ports,\s+([-\d.]+) to\s+([-\d.]+) ps, "
                             r"skew\s+([-\d.]+) ps", text, re.M):
        corner, mean, ports, low, high, skew = match.groups()
        row(f"clock at port registers, {corner}", level, f"skew {float(skew):.1f} ps",
            "report only", "report",
            f"insertion {float(low):.1f} to {float(high):.1f} ps at {ports} port registers, mean of all {float(mean):.1f} ps")
        found += 1
    if not found:
        raise Unreadable(f"no clock arrivals in {report}")


def guarded(name, level, check, *args):
    try:
        check(*args)
    except Unreadable as error:
        row(name, level, "-", "-", "FAIL", f"cannot read: {error}")


def main():
    parser = argparse.ArgumentParser(description="the project's targets, from the built results")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane-floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the floorplan areas")
    parser.add_argument("--lane-signoff", help="report.json of the lane's sign-off run")
    parser.add_argument("--tile-signoff", help="report.json of the tile's sign-off run")
    parser.add_argument("--only", nargs="+", choices=["utilisation", "slvt", "ir", "cells", "clocks"])
    parser.add_argument("--level", choices=["agg_lane", "agg_tile"], help="only this level's checks of slvt, ir and clocks")
    args = parser.parse_args()

    build = args.build
    lane = os.path.join(build, "agg_lane")
    tile = os.path.join(build, "agg_tile")
    lane_signoff = args.lane_signoff or os.path.join(build, "signoff/agg_lane/report.json")
    tile_signoff = args.tile_signoff or os.path.join(build, "signoff/agg_tile/report.json")
    selected = set(args.only or ["utilisation", "slvt", "ir", "cells", "clocks"])
    levels = [args.level] if args.level else ["agg_lane", "agg_tile"]
    folders = {"agg_lane": lane, "agg_tile": tile}

    if "utilisation" in selected:
        guarded("utilisation at the floorplan", "agg_lane", check_lane_utilisation, args.lane_floorplan_def, args.lef)
    if "slvt" in selected:
        for level in levels:
            check_slvt(level, os.path.join(folders[level], "final.v"), os.path.join(folders[level], "3_place.v"))
    if "ir" in selected:
        guarded("static IR drop, both levels", "agg_tile", check_ir_drop, lane_signoff, tile_signoff)
    if "cells" in selected:
        guarded("placed cells, spine and lanes", "agg_tile", check_placed_cells,
                os.path.join(tile, "reports/3_place.rpt"), os.path.join(lane, "reports/3_place.rpt"))
    if "clocks" in selected:
        for level in levels:
            guarded("clock at port registers", level, check_port_clocks, level,
                    os.path.join(folders[level], "reports/port_clocks.rpt"))

    widths = [max(len(r[key]) for r in rows + [{key: key}]) for key in ("check", "level", "figure", "target", "verdict")]
    header = ("check", "level", "figure", "target", "verdict")
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)) + "  note")
    for item in rows:
        print("  ".join(item[key].ljust(width) for key, width in zip(header, widths)) + "  " + item["note"])

    failed = [item for item in rows if item["verdict"] == "FAIL"]
    judged = [item for item in rows if item["verdict"] in ("PASS", "FAIL")]
    print(f"\n{len(judged) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
