#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# the specification's limit on the SLVT share of standard cells
LIMIT_PCT = 25.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fill and decap cells are placed by the layout, carry no logic and come in one flavour, so they are
# left out of both counts. Macros are not standard cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
        if not section:
            raise Unreadable(f"DEF {path} has no end of its components")
        found = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(found) != int(section.group(1)):
            raise Unreadable(f"DEF {path} lists {len(found)} of {section.group(1)} components")
        return "DEF", found
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    if not re.search(r"\bmodule\b", text):
        raise Unreadable(f"{path} is neither a DEF nor a Verilog netlist")
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return "netlist", [master for master in found if master not in ("module", "input", "output", "wire")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()

    kind, found = masters(args.design)
    flavours = Counter()
    physical = 0
    other = Counter()
    for master in found:
        match = STANDARD_CELL.match(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise Unreadable(f"{kind} {args.design} has no standard cells")

    share = 100.0 * flavours["SL"] / cells
    print(f"{kind} {args.design}: {cells} standard cells, not counting {physical} tap, fill and decap cells "
          f"and {sum(other.values())} others ({', '.join(sorted(other)) or 'none'})")
    for flavour, name in [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")]:
        if flavours[flavour]:
            print(f"  {name:5} {flavours[flavour]:7}  {100.0 * flavours[flavour] / cells:5.1f} %")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL  SLVT share {share:.2f} % of standard cells, above {args.limit:.0f} %")
        return 1
    print(f"PASS  SLVT share {share:.2f} % of standard cells, at most {args.limit:.0f} %")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
