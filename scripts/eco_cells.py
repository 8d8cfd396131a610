#!/usr/bin/env python3
"""Cells that a change on a routed layout added, resized and removed, from the start and final DEF.

Fillers, decaps and taps are left out, since the finish stage places them again. With --draw, writes
ImageMagick draw commands that ring each cell on a picture of the whole die (as flow/picture.tcl saves
it): red for added cells, yellow for resized ones, cyan for removed ones at their old places.
"""
import argparse
import re
import sys

SKIP = re.compile(r"FILLER|DECAP|TAPCELL", re.IGNORECASE)


def read_def(path):
    """Units, die box and each component's master and placed point."""
    units = None
    die = None
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(v) for v in match.groups())
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    point = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                    cells[match.group(1)] = (match.group(2), tuple(int(v) for v in point.groups()) if point else None)
    if units is None or die is None or not cells:
        sys.exit(f"eco cells: {path} has no units, die area or components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("final", help="DEF of the layout after the change")
    parser.add_argument("--draw", help="write ImageMagick draw commands for an 800-pixel picture of the die")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    final_units, final_die, final = read_def(args.final)
    if (units, die) != (final_units, final_die):
        sys.exit("eco cells: the two DEFs differ in units or die area")

    kinds = {"added": [], "resized": [], "removed": []}
    for name, (master, point) in final.items():
        if SKIP.search(master):
            continue
        if name not in start:
            kinds["added"].append((name, master, point))
        elif start[name][0] != master:
            kinds["resized"].append((name, master, point))
    for name, (master, point) in start.items():
        if not SKIP.search(master) and name not in final:
            kinds["removed"].append((name, master, point))

    for kind, cells in kinds.items():
        print(f"eco cells: {len(cells)} {kind}")
        for name, master, point in sorted(cells):
            where = f"{point[0] / units:.2f} {point[1] / units:.2f}" if point else "unplaced"
            print(f"  {kind} {name} {master} at {where}")

    if args.draw:
        scale = args.width / (die[2] - die[0])
        colours = {"added": "red", "resized": "yellow", "removed": "cyan"}
        with open(args.draw, "w") as stream:
            stream.write("# scripts/eco_cells.py: rings around the cells that the change touched\n")
            for kind, cells in kinds.items():
                for _name, _master, point in cells:
                    if point is None:
                        continue
                    x = (point[0] - die[0]) * scale
                    y = (die[3] - point[1]) * scale
                    stream.write(f"stroke {colours[kind]} circle {x:.1f},{y:.1f} {x + 5:.1f},{y:.1f}\n")


if __name__ == "__main__":
    main()
