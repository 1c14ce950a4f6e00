import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="joins the flat timing sessions and fails on negative slack")
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    header = []
    table = []
    bodies = []
    problems = []
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode}_{corner}"
            log = os.path.join(args.folder, session + ".log")
            report = os.path.join(args.folder, session + ".txt")
            summary = None
            if os.path.isfile(log):
                with open(log) as text:
                    for line in text:
                        if line.startswith(f"SUMMARY {mode} {corner} "):
                            summary = line.split()
            if summary is None or not os.path.isfile(report):
                problems.append(f"{session}: the session did not finish, see {log}")
                table.append([mode, corner] + ["-"] * 8)
                continue
            setup_wns, setup_tns, hold_wns, hold_tns = summary[4], summary[5], summary[7], summary[8]
            table.append([mode, corner, setup_wns, setup_tns, hold_wns, hold_tns] + summary[10:14])
            with open(report) as text:
                lines = text.read().splitlines()
            if not header:
                header = [line for line in lines[1:7] if line and not line.startswith("mode ")]
            bodies.append(f"==== {mode}, {corner}\n" + "\n".join(lines))
            for label, value in (("setup", setup_wns), ("hold", hold_wns)):
                if float(value) < 0:
                    problems.append(f"{session}: {label} slack {value} ps")

    print("flat timing of agg_tile with its lanes linked in as netlists")
    print("\n".join(header))
    print()
    titles = ["mode", "corner", "setup WS", "setup TNS", "hold WS", "hold TNS",
              "setup out", "hold out", "setup in", "hold in"]
    print(" ".join(f"{title:>10}" for title in titles))
    for line in table:
        print(" ".join(f"{value:>10}" for value in line))
    print("all figures in ps; WS is the worst slack, and out and in are the worst slack of paths that leave or "
          "enter a lane")
    print()
    if problems:
        print("\n".join("FAIL  " + problem for problem in problems))
    else:
        print("no negative slack")
    print()
    print("\n\n".join(bodies))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
