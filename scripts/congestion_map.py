#!/usr/bin/env python3
"""Draw the global route's usage of each gcell from its routing guides, as a PPM picture."""
import argparse
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_def(path):
    die = None
    steps = {}
    macros = []
    units = 1000
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("TRACKS"):
                parts = line.split()
                axis, step, layer = parts[1], int(parts[6]), parts[8]
                # horizontal layers are counted by their Y tracks, vertical ones by their X tracks
                if (layer in HORIZONTAL and axis == "Y") or (layer in VERTICAL and axis == "X"):
                    steps[layer] = step
            elif line.startswith("PINS"):
                break
    with open(path) as stream:
        text = stream.read()
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        macros.append((name, master, int(x), int(y), orient))
    return die, steps, macros, units


def macro_sizes(lefs, units):
    sizes = {}
    for path in lefs:
        with open(path) as stream:
            text = stream.read()
        for master, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[master] = (round(float(width) * units), round(float(height) * units))
    return sizes


def read_guides(path, gcell):
    demand = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.strip() != "(":
                continue
            seen = set()
            for entry in lines:
                entry = entry.strip()
                if entry == ")":
                    break
                x0, y0, x1, y1, layer = entry.split()
                if layer not in HORIZONTAL and layer not in VERTICAL:
                    continue
                # a box of one gcell only joins layers, and a wire takes tracks only along its direction
                along_x = int(x1) - int(x0) > gcell
                along_y = int(y1) - int(y0) > gcell
                if not (along_x and layer in HORIZONTAL or along_y and layer in VERTICAL):
                    continue
                for column in range(int(x0) // gcell, (int(x1) - 1) // gcell + 1):
                    for row in range(int(y0) // gcell, (int(y1) - 1) // gcell + 1):
                        seen.add((layer, column, row))
            for key in seen:
                demand[key] = demand.get(key, 0) + 1
    return demand


def read_adjustments(path, revision):
    with open(path) as stream:
        table = re.search(r"^set layer_adjustments_of \{(.*?)^\}", stream.read(), re.M | re.S)
    match = table and re.search(r"^\s*" + re.escape(revision) + r" \{([^}]*)\}", table.group(1), re.M)
    if not match:
        sys.exit("congestion_map: no layer_adjustments_of entry for %s in %s" % (revision, path))
    adjustment = {}
    words = match.group(1).split()
    for layers, share in zip(words[0::2], words[1::2]):
        first, _, last = layers.partition("-")
        for number in range(int(first[1:]), int((last or first)[1:]) + 1):
            adjustment["M%d" % number] = float(share)
    return adjustment


def colour(usage):
    # blue below half, through green and yellow to red at full use, dark red above it
    stops = [(0.0, (40, 60, 160)), (0.5, (40, 170, 90)), (0.8, (235, 215, 40)), (1.0, (225, 40, 30)),
             (1.3, (110, 0, 0))]
    if usage <= 0:
        return (235, 235, 235)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the macros' outlines")
    parser.add_argument("--settings", required=True, help="the flow's settings, for layer_adjustments_of")
    parser.add_argument("--revision", default="base", help="revision whose global-route adjustments apply")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell edge in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    die, steps, macros, units = read_def(args.def_file)
    if die is None or any(layer not in steps for layer in HORIZONTAL + VERTICAL):
        sys.exit("congestion_map: the DEF has no die area or no tracks for M2 to M7")
    gcell = round(args.gcell * units)
    adjustment = read_adjustments(args.settings, args.revision)
    demand = read_guides(args.guides, gcell)
    if not demand:
        sys.exit("congestion_map: no guides on M2 to M7 in " + args.guides)

    # macros block M1 to M4 under them
    sizes = macro_sizes(args.lef, units)
    blocked = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit("congestion_map: no LEF size for " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocked.append((x, y, x + width, y + height))

    columns = (die[2] - die[0]) // gcell
    rows = (die[3] - die[1]) // gcell
    worst = 0.0
    total_demand = 0
    total_capacity = 0.0
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            centre_x = column * gcell + gcell // 2
            centre_y = row * gcell + gcell // 2
            under_macro = any(x0 <= centre_x < x1 and y0 <= centre_y < y1 for x0, y0, x1, y1 in blocked)
            usage = 0.0
            for group in (HORIZONTAL, VERTICAL):
                used = 0
                capacity = 0.0
                for layer in group:
                    if under_macro and layer in ("M2", "M3", "M4"):
                        continue
                    used += demand.get((layer, column, row), 0)
                    capacity += gcell / steps[layer] * (1.0 - adjustment.get(layer, 0.0))
                total_demand += used
                total_capacity += capacity
                if capacity > 0:
                    usage = max(usage, used / capacity)
            worst = max(worst, usage)
            line.extend([colour(usage)] * args.scale)
        for _ in range(args.scale):
            pixels.append(line)

    # macro outlines in black
    height = len(pixels)
    for x0, y0, x1, y1 in blocked:
        left, right = x0 * args.scale // gcell, min(x1 * args.scale // gcell, columns * args.scale - 1)
        top, bottom = height - 1 - min(y1 * args.scale // gcell, height - 1), height - 1 - y0 * args.scale // gcell
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = (0, 0, 0)
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = (0, 0, 0)

    with open(args.output, "wb") as stream:
        stream.write(b"P6\n%d %d\n255\n" % (columns * args.scale, height))
        for line in pixels:
            stream.write(bytes(value for pixel in line for value in pixel))
    print("congestion map: %d x %d gcells, worst gcell at %.0f%% of its tracks, %.1f%% of all tracks used"
          % (columns, rows, 100 * worst, 100 * total_demand / total_capacity))


if __name__ == "__main__":
    main()
