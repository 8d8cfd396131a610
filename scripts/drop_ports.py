#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drop_ports.py NETLIST [PORT...]")
    text = open(sys.argv[1]).read()
    ports = set(sys.argv[2:])
    if not ports:
        sys.stdout.write(text)
        return

    header = re.search(r"\bmodule\s+egr\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("drop_ports.py: no module egr in " + sys.argv[1])
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports.py: no port " + " ".join(sorted(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit("drop_ports.py: no output declaration of " + port)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
