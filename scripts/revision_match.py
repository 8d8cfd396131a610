#!/usr/bin/env python3
import argparse
import sys
from fractions import Fraction

# sections before and after the pins that are skipped line by line
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
STATUSES = {"PLACED", "FIXED", "COVER"}
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGES = ["west", "south", "east", "north", "interior"]


class Unreadable(Exception):
    pass


def microns(value):
    text = f"{float(value):.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def show_point(point):
    return f"{microns(point[0])} {microns(point[1])}"


def show_box(box):
    return f"({show_point(box[:2])}) ({show_point(box[2:])})"


def statements(stream, path):
    tokens = []
    start = 0
    skipping = None
    for number, line in enumerate(stream, 1):
        if skipping:
            if "END" in line and line.split()[:2] == ["END", skipping]:
                skipping = None
            continue
        words = line.split()
        if not tokens and words[:1] == ["END"]:
            yield number, words
            continue
        for word in words:
            if not tokens:
                start = number
            tokens.append(word)
            if word == ";":
                yield start, tokens
                if tokens[0] in SECTIONS:
                    skipping = tokens[0]
                    tokens = []
                    break
                tokens = []
    if skipping:
        raise Unreadable(f"{path}: section {skipping} has no END")
    if tokens:
        raise Unreadable(f"{path} line {start}: {' '.join(tokens[:4])} has no closing ;")


class Words:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def more(self):
        return self.index < len(self.tokens)

    def peek(self):
        return self.tokens[self.index] if self.more() else None

    def take(self):
        if not self.more():
            raise Unreadable(f"{self.where}: ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, word):
        found = self.take()
        if found != word:
            raise Unreadable(f"{self.where}: {found} where {word} was expected")

    def integer(self):
        found = self.take()
        try:
            return int(found)
        except ValueError:
            raise Unreadable(f"{self.where}: {found} where a number was expected")

    def point(self, scale):
        self.expect("(")
        x = Fraction(self.integer(), scale)
        y = Fraction(self.integer(), scale)
        self.expect(")")
        return (x, y)


def parse_pin(tokens, scale, where):
    words = Words(tokens[:-1], where)
    words.expect("-")
    name = words.take()
    words.where = f"{where} pin {name}"
    pin = {"name": name, "net": None, "special": False, "direction": None, "use": None, "ports": []}

    def port():
        if not pin["ports"]:
            pin["ports"].append({"shapes": [], "place": None})
        return pin["ports"][-1]

    while words.more():
        words.expect("+")
        key = words.take()
        if key == "NET":
            pin["net"] = words.take()
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words.take()
            if pin["direction"] not in DIRECTIONS:
                raise Unreadable(f"{words.where}: DIRECTION {pin['direction']}")
        elif key == "USE":
            pin["use"] = words.take()
            if pin["use"] not in USES:
                raise Unreadable(f"{words.where}: USE {pin['use']}")
        elif key == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
        elif key in ("LAYER", "POLYGON", "VIA"):
            layer = words.take()
            rules = []
            while words.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rules.append((words.take(), words.integer()))
            if key == "LAYER":
                (x0, y0), (x1, y1) = words.point(scale), words.point(scale)
                coords = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif key == "POLYGON":
                coords = []
                while words.peek() == "(":
                    coords.append(words.point(scale))
                if len(coords) < 3:
                    raise Unreadable(f"{words.where}: POLYGON with {len(coords)} points")
                coords = tuple(coords)
            else:
                coords = words.point(scale)
            port()["shapes"].append((key, layer, tuple(rules), coords))
        elif key in STATUSES:
            target = port()
            if target["place"]:
                raise Unreadable(f"{words.where}: two placements in one port")
            x, y = words.point(scale)
            orient = words.take()
            if orient not in ORIENTS:
                raise Unreadable(f"{words.where}: orientation {orient}")
            target["place"] = (key, x, y, orient)
        else:
            raise Unreadable(f"{words.where}: unexpected statement + {key}")
    if pin["net"] is None:
        raise Unreadable(f"{words.where}: no NET")
    return pin


def parse_row(tokens, scale, where):
    words = Words(tokens[:-1], where)
    words.expect("ROW")
    row = {"name": words.take(), "site": words.take()}
    row["x"], row["y"] = Fraction(words.integer(), scale), Fraction(words.integer(), scale)
    row["orient"] = words.take()
    row["count"] = (1, 1)
    row["step"] = (Fraction(0), Fraction(0))
    if words.peek() == "DO":
        words.take()
        columns = words.integer()
        words.expect("BY")
        row["count"] = (columns, words.integer())
        if words.peek() == "STEP":
            words.take()
            row["step"] = (Fraction(words.integer(), scale), Fraction(words.integer(), scale))
    if words.more() and words.peek() != "+":
        raise Unreadable(f"{where}: {words.peek()} in a ROW")
    return row


def read_def(path):
    design = {"path": path, "units": None, "die": None, "rows": [], "pins": None}
    try:
        stream = open(path, encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    declared = None
    with stream:
        for number, tokens in statements(stream, path):
            where = f"{path} line {number}"
            key = tokens[0]
            if declared is not None:
                if tokens[:2] == ["END", "PINS"]:
                    if len(design["pins"]) != declared:
                        raise Unreadable(f"{where}: PINS declares {declared} pins and lists {len(design['pins'])}")
                    declared = None
                    if design["units"] and design["die"] and design["rows"]:
                        break
                    continue
                pin = parse_pin(tokens, design["units"], where)
                if pin["name"] in design["pins"]:
                    raise Unreadable(f"{where}: pin {pin['name']} listed twice")
                design["pins"][pin["name"]] = pin
            elif key == "UNITS":
                if len(tokens) != 5 or tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                    raise Unreadable(f"{where}: {' '.join(tokens)}")
                design["units"] = int(tokens[3])
            elif key == "DIEAREA":
                if design["die"] or not design["units"]:
                    raise Unreadable(f"{where}: DIEAREA repeated or ahead of UNITS")
                words = Words(tokens[1:-1], where)
                points = []
                while words.more():
                    points.append(words.point(design["units"]))
                if len(points) < 2:
                    raise Unreadable(f"{where}: DIEAREA with {len(points)} points")
                design["die"] = points
            elif key == "ROW":
                if not design["units"]:
                    raise Unreadable(f"{where}: ROW ahead of UNITS")
                design["rows"].append(parse_row(tokens, design["units"], where))
            elif key == "PINS":
                if design["pins"] is not None or not design["units"]:
                    raise Unreadable(f"{where}: PINS repeated or ahead of UNITS")
                if len(tokens) != 3 or not tokens[1].isdigit():
                    raise Unreadable(f"{where}: {' '.join(tokens)}")
                declared = int(tokens[1])
                design["pins"] = {}
            elif tokens == ["END", "DESIGN"]:
                break
            elif key not in STATEMENTS and key not in SECTIONS:
                raise Unreadable(f"{where}: unexpected statement {key}")
    if declared is not None:
        raise Unreadable(f"{path}: PINS has no END")
    for item, text in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("rows", "ROW"), ("pins", "PINS")):
        if not design[item]:
            raise Unreadable(f"{path}: no {text}" + (" entries" if item == "pins" and design[item] is not None else ""))
    design["core"] = core_box(design["rows"], path)
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    design["box"] = (min(xs), min(ys), max(xs), max(ys))
    return design


# Rows abut, so a site is taken to be as wide as a row's x step and as high as the pitch between rows of the site.
def core_box(rows, path):
    sizes = {}
    for site in {row["site"] for row in rows}:
        own = [row for row in rows if row["site"] == site]
        widths = [row["step"][0] for row in own if row["step"][0] > 0]
        heights = [row["step"][1] for row in own if row["step"][1] > 0]
        levels = sorted({row["y"] for row in own})
        heights += [upper - lower for lower, upper in zip(levels, levels[1:])]
        if not widths or not heights:
            raise Unreadable(f"{path}: the rows do not give the size of site {site}")
        sizes[site] = (min(widths), min(heights))
    boxes = []
    for row in rows:
        width, height = sizes[row["site"]]
        if row["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x1 = row["x"] + (row["count"][0] - 1) * row["step"][0] + width
        y1 = row["y"] + (row["count"][1] - 1) * row["step"][1] + height
        boxes.append((row["x"], row["y"], x1, y1))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def shape_points(shape):
    kind, _, _, coords = shape
    if kind == "LAYER":
        return [coords[:2], coords[2:]]
    if kind == "POLYGON":
        return list(coords)
    return [coords]


# edge of the die that the placed pin shapes reach, the nearest one to the origin if several
def pin_edge(pin, box):
    placed = [port for port in pin["ports"] if port["place"]]
    if not placed:
        return None, None
    _, x, y, orient = placed[0]["place"]
    turn = ORIENTS[orient]
    points = [(x, y)]
    for shape in placed[0]["shapes"]:
        for px, py in shape_points(shape):
            tx, ty = turn(px, py)
            points.append((x + tx, y + ty))
    low_x = min(p[0] for p in points)
    low_y = min(p[1] for p in points)
    high_x = max(p[0] for p in points)
    high_y = max(p[1] for p in points)
    reach = {"west": (low_x <= box[0], x - box[0]), "south": (low_y <= box[1], y - box[1]),
             "east": (high_x >= box[2], box[2] - x), "north": (high_y >= box[3], box[3] - y)}
    touched = [(distance, EDGES.index(edge), edge) for edge, (hit, distance) in reach.items() if hit]
    edge = min(touched)[2] if touched else "interior"
    along = (y, x) if edge in ("west", "east") else (x, y)
    return edge, along


def edge_orders(design):
    orders = {edge: [] for edge in EDGES}
    for pin in design["pins"].values():
        edge, along = pin_edge(pin, design["box"])
        if edge:
            orders[edge].append((along, pin["name"]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in orders.items()}


def show_shape(shape):
    kind, _, rules, coords = shape
    text = " ".join(f"{rule} {value}" for rule, value in rules)
    if kind == "LAYER":
        text += " " + show_box(coords)
    elif kind == "POLYGON":
        text += " polygon " + " ".join(f"({show_point(point)})" for point in coords)
    else:
        text += f" via ({show_point(coords)})"
    return text.strip()


# layers in runs, such as M9 x130 M8 x9
def show_layers(shapes):
    runs = []
    for shape in shapes:
        if runs and runs[-1][0] == shape[1]:
            runs[-1][1] += 1
        else:
            runs.append([shape[1], 1])
    return " ".join(layer if count == 1 else f"{layer} x{count}" for layer, count in runs) or "none"


def compare_pin(first, second, report):
    name = first["name"]
    for field in ("net", "special", "direction", "use"):
        if first[field] != second[field]:
            report(f"pin {name} {field}", str(first[field]), str(second[field]))
    if len(first["ports"]) != len(second["ports"]):
        report(f"pin {name} ports", str(len(first["ports"])), str(len(second["ports"])))
        return
    for index, (one, other) in enumerate(zip(first["ports"], second["ports"])):
        label = f"pin {name}" + (f" port {index + 1}" if len(first["ports"]) > 1 else "")
        layers = [[shape[:2] for shape in port["shapes"]] for port in (one, other)]
        if layers[0] != layers[1]:
            report(f"{label} layer", show_layers(one["shapes"]), show_layers(other["shapes"]))
        geometry = [[(kind, rules, coords) for kind, _, rules, coords in port["shapes"]] for port in (one, other)]
        if len(geometry[0]) != len(geometry[1]):
            report(f"{label} shapes", len(geometry[0]), len(geometry[1]))
        elif geometry[0] != geometry[1]:
            index = next(i for i, (a, b) in enumerate(zip(*geometry)) if a != b)
            count = len(geometry[0])
            report(f"{label} shape" + (f" {index + 1} of {count}" if count > 1 else ""),
                   show_shape(one["shapes"][index]), show_shape(other["shapes"][index]))
        places = [port["place"] or ("unplaced", None, None, None) for port in (one, other)]
        if places[0][0] != places[1][0]:
            report(f"{label} status", places[0][0], places[1][0])
        if places[0][1:3] != places[1][1:3] and None not in places[0][1:3] + places[1][1:3]:
            report(f"{label} position", show_point(places[0][1:3]), show_point(places[1][1:3]))
        if places[0][3] != places[1][3] and None not in (places[0][3], places[1][3]):
            report(f"{label} orientation", places[0][3], places[1][3])


def summary(design, orders):
    counts = ", ".join(f"{edge} {len(orders[edge])}" for edge in EDGES if orders[edge])
    width = design["box"][2] - design["box"][0]
    height = design["box"][3] - design["box"][1]
    return (f"note  {design['path']}: {design['units']} units per um, die {microns(width)} x {microns(height)} um, "
            f"core {show_box(design['core'])}, {len(design['pins'])} pins ({counts})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="DEF of one revision")
    parser.add_argument("second", help="DEF of the other revision")
    parser.add_argument("--limit", type=int, default=40, help="differences printed")
    args = parser.parse_args()

    designs = [read_def(args.first), read_def(args.second)]
    orders = [edge_orders(design) for design in designs]
    for design, order in zip(designs, orders):
        print(summary(design, order))

    differences = []

    def report(item, first, second):
        differences.append(f"FAIL  {item}: {first} against {second}")

    first, second = designs
    if first["units"] != second["units"]:
        report("units per um", first["units"], second["units"])
    if first["die"] != second["die"]:
        report("die", " ".join(f"({show_point(p)})" for p in first["die"]),
               " ".join(f"({show_point(p)})" for p in second["die"]))
    if first["core"] != second["core"]:
        report("core", show_box(first["core"]), show_box(second["core"]))

    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in second["pins"]:
            differences.append(f"FAIL  pin {name}: only in {first['path']}")
        elif name not in first["pins"]:
            differences.append(f"FAIL  pin {name}: only in {second['path']}")
        else:
            compare_pin(first["pins"][name], second["pins"][name], report)

    for edge in EDGES:
        one, other = orders[0][edge], orders[1][edge]
        if one == other:
            continue
        index = next((i for i, (a, b) in enumerate(zip(one, other)) if a != b), min(len(one), len(other)))
        names = [names[index] if index < len(names) else "the end" for names in (one, other)]
        report(f"order {edge}", f"{names[0]} at place {index + 1} of {len(one)}",
               f"{names[1]} at place {index + 1} of {len(other)}")

    for line in differences[:args.limit]:
        print(line)
    if len(differences) > args.limit:
        print(f"note  {len(differences) - args.limit} more differences not listed")
    if differences:
        print(f"FAIL  revision match: {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        return 1
    print(f"PASS  revision match: units, die, core and {len(first['pins'])} pins with their edge order are identical")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
