#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


class Unreadable(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    return match[1]


def orient(x, y, orientation):
    """A point of a pin's shape, relative to its placement, turned as the placement says."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = tuple(int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    pins = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)[1]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise Unreadable(f"pin {name} is not placed")
            px, py, orientation = int(placed[1]), int(placed[2]), placed[3]
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                a = orient(int(x0), int(y0), orientation)
                b = orient(int(x1), int(y1), orientation)
                shapes.append((layer, box(px + a[0], py + a[1], px + b[0], py + b[1])))
        pins[name] = {"direction": direction, "use": use[1] if use else "SIGNAL", "shapes": sorted(shapes)}
    return text, scale, die, pins


def via_shapes(def_text, lef_text):
    """{via: [(layer, box)]} of the DEF's own vias and the technology LEF's."""
    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(def_text, "VIAS"), re.M):
        shapes = [(layer, box(*map(int, values))) for layer, *values in
                  re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\w+) (\w+) (\w+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", body)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
                raise Unreadable(f"via {name} has an origin, offset or pattern, which this check does not read")
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                half_x, half_y = width // 2 + int(ex), height // 2 + int(ey)
                shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
        vias[name] = shapes
    scale = int(re.search(r"DATABASE MICRONS (\d+)", lef_text)[1]) if lef_text else 1000
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        shapes, layer = [], None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\w+)", line)
            if match:
                layer = match[1]
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if match and layer:
                shapes.append((layer, box(*(round(float(value) * scale) for value in match.groups()))))
        vias.setdefault(name, shapes)
    return vias


def supply_shapes(def_text, vias, layers):
    """(net, layer, box) of every special wire and via on the layers given."""
    shapes = []
    for entry in re.split(r"\n\s*- ", section(def_text, "SPECIALNETS"))[1:]:
        net = entry.split()[0]
        for wire in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", entry)[1:]:
            match = re.match(r"\s*(\w+) (\d+)(.*)", wire, re.S)
            if not match:
                continue
            layer, width, rest = match[1], int(match[2]), match[3]
            points, x, y = [], None, None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            via = re.search(r"\)\s+(\w+)\s*(?:$|\n|;)", rest)
            if via and via[1] in vias:
                vx, vy = points[-1]
                for via_layer, (x0, y0, x1, y1) in vias[via[1]]:
                    if via_layer in layers:
                        shapes.append((net, via_layer, (vx + x0, vy + y0, vx + x1, vy + y1)))
                points = points[:-1]
            elif via:
                raise Unreadable(f"via {via[1]} of {net} is defined neither in the DEF nor in the technology LEF")
            if layer not in layers or len(points) < 2:
                continue
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    shapes.append((net, layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                elif x0 == x1:
                    shapes.append((net, layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                else:
                    raise Unreadable(f"a diagonal special wire of {net} on {layer}")
    return shapes


def read_lef(path, scale):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"no macro in {path}")
    body = macro[2]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    def dbu(value):
        return round(float(value) * scale)
    outline = (dbu(origin[1]) if origin else 0, dbu(origin[2]) if origin else 0, dbu(size[1]), dbu(size[2]))
    def shapes_of(block):
        found, layer = [], None
        for line in block.splitlines():
            match = re.match(r"\s*LAYER (\w+)", line)
            if match:
                layer = match[1]
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if match:
                found.append((layer, box(*(dbu(value) for value in match.groups()))))
        return sorted(found)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pins[name] = {"direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL",
                      "shapes": shapes_of(block)}
    obstructions = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    return macro[1], outline, pins, shapes_of(obstructions[1]) if obstructions else []


def report(verdict, label, detail=""):
    print(f"{'PASS' if verdict else 'FAIL'}  {label}" + (f": {detail}" if detail else ""))
    return verdict


def main():
    parser = argparse.ArgumentParser(description="the abstract's outline, pins and obstructions against the routed DEF")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", help="technology LEF, for the vias that the DEF does not define")
    parser.add_argument("--pins", help="pin table to hold against the DEF too")
    args = parser.parse_args()

    try:
        def_text, scale, die, def_pins = read_def(args.def_file)
        name, outline, lef_pins, obstructions = read_lef(args.lef, scale)
        vias = via_shapes(def_text, open(args.tech_lef).read() if args.tech_lef else "")
        supplies = supply_shapes(def_text, vias, SUPPLY_LAYERS)
    except (OSError, Unreadable, TypeError, AttributeError) as error:
        print(f"FAIL  unreadable: {error}")
        return 2

    passed = True
    width, height = die[2] - die[0], die[3] - die[1]
    passed &= report(outline == (die[0], die[1], width, height), "outline",
                     f"{width / scale:g} x {height / scale:g} um from ({die[0] / scale:g}, {die[1] / scale:g})")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    passed &= report(not missing and not extra, "pin names",
                     f"{len(def_pins)} in both" if not missing and not extra else
                     f"missing {missing[:5]}, not in the DEF {extra[:5]}")
    wrong = []
    for pin in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = def_pins[pin], lef_pins[pin]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            wrong.append(f"{pin} is {theirs['direction']} {theirs['use']}, the DEF has {ours['direction']} {ours['use']}")
        elif ours["shapes"] != theirs["shapes"]:
            first = next((shape for shape in theirs["shapes"] if shape not in ours["shapes"]), None) or theirs["shapes"][:1]
            wrong.append(f"{pin}: {len(theirs['shapes'])} shapes, the DEF has {len(ours['shapes'])}, "
                         f"first apart {first}")
    for line in wrong[:10]:
        report(False, f"pin {line}")
    layers = collections.Counter(layer for pin in def_pins.values() for layer, _ in pin["shapes"])
    passed &= report(not wrong, "pin shapes", f"{len(wrong)} pins differ" if wrong else
                     "every pin's layers and rectangles, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    whole = box(0, 0, width, height)
    layers_seen = sorted({layer for layer, _ in obstructions})
    unexpected = [layer for layer in layers_seen if layer not in SIGNAL_LAYERS + SUPPLY_LAYERS]
    passed &= report(not unexpected, "obstruction layers", f"{' '.join(layers_seen)}" + (f", not routing layers {unexpected}" if unexpected else ""))
    for layer in SIGNAL_LAYERS:
        covered = any(shape_layer == layer and inside(whole, shape) for shape_layer, shape in obstructions)
        passed &= report(covered, f"obstruction {layer}", "the whole outline" if covered else "not over the whole outline")

    if not supplies:
        passed &= report(False, "supply shapes", f"none on {' '.join(SUPPLY_LAYERS)} in the DEF")
    else:
        by_layer = collections.defaultdict(list)
        for pin, entry in lef_pins.items():
            for layer, shape in entry["shapes"]:
                by_layer[(pin, layer)].append(shape)
        blocked = collections.defaultdict(list)
        for layer, shape in obstructions:
            blocked[layer].append(shape)
        loose = [(net, layer, shape) for net, layer, shape in supplies
                 if not any(inside(shape, other) for other in by_layer[(net, layer)] + blocked[layer])]
        counts = collections.Counter(layer for _, layer, _ in supplies)
        passed &= report(not loose, "supply shapes covered",
                         f"{len(loose)} of {len(supplies)} outside every pin and obstruction, first {loose[0]}" if loose else
                         "each of " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
                         + " lies within a pin of its net or an obstruction")

    if args.pins:
        try:
            rows = list(csv.DictReader(line for line in open(args.pins) if not line.startswith("#")))
        except OSError as error:
            print(f"FAIL  unreadable: {error}")
            return 2
        signal = {pin for pin, entry in def_pins.items() if entry["use"] not in ("POWER", "GROUND")}
        apart = []
        for row in rows:
            entry = def_pins.get(row["pin"])
            if not entry or len(entry["shapes"]) != 1:
                apart.append(f"{row['pin']} has no single shape in the DEF")
                continue
            layer, (x0, y0, x1, y1) = entry["shapes"][0]
            edge = ("west" if x0 == die[0] else "east" if x1 == die[2] else "north" if y1 == die[3] else "south" if y0 == die[1] else "none")
            x, y = (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale
            if (row["edge"], row["layer"]) != (edge, layer) or abs(float(row["x_um"]) - x) > 0.0005 or abs(float(row["y_um"]) - y) > 0.0005:
                apart.append(f"{row['pin']} {row['edge']} {row['layer']} ({row['x_um']}, {row['y_um']}), "
                             f"the DEF has {edge} {layer} ({x:.3f}, {y:.3f})")
        absent = sorted(signal - {row["pin"] for row in rows})
        for line in apart[:10]:
            report(False, f"pin table {line}")
        passed &= report(not apart and not absent, "pin table",
                         f"{len(rows)} signal pins at their edge, layer and centre" if not apart and not absent else
                         f"{len(apart)} rows apart, {len(absent)} pins missing {absent[:5]}")

    print(f"abstract {name}: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
