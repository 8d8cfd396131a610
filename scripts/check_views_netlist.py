#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import sys


class Unreadable(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def connections(text):
    """An instance's pin connections, split at the commas of the outer list."""
    parts, depth, current = [], 0, ""
    for char in text:
        depth += char in "({"
        depth -= char in ")}"
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    return parts + [current.strip()] if current.strip() else parts


def statements(path):
    """The netlist's statements with their whitespace evened out, and an instance's pins in name order; in any order."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    found = collections.Counter()
    for part in text.split(";"):
        line = " ".join(part.split())
        instance = re.fullmatch(r"(\S+) (\S+) \((\..*)\)", line)
        if instance:
            line = f"{instance[1]} {instance[2]} ({', '.join(sorted(connections(instance[3])))})"
        if line:
            found[line] += 1
    return found


def without_date(path):
    with open(path, "rb") as stream:
        return re.sub(rb"^\*DATE [^\n]*\n", b"", stream.read(), count=1, flags=re.M)


def report(verdict, label, detail):
    print(f"{'PASS' if verdict else 'FAIL'}  {label}: {detail}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="the netlist, GDS and parasitics views against what sign-off read and wrote")
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True, help="the build folder, as sign-off's configuration names it")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--netlist", help="a netlist in place of the view's")
    parser.add_argument("--corners", default="SS TT FF")
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(args.views, "egr.v")
    layout = os.path.join(args.build, "6_final.def")
    gds = os.path.join(args.views, "egr.gds")
    passed = True
    try:
        sums = {}
        for line in open(os.path.join(args.views, "checksums.txt")):
            if not line.startswith("#") and line.strip():
                value, name = line.split()
                sums[name] = value
        for name in ("egr.gds", "egr.v") + tuple(f"egr_{corner}.spef" for corner in args.corners.split()):
            path = netlist if name == "egr.v" else os.path.join(args.views, name)
            ok = sums.get(name) == digest(path)
            passed &= report(ok, f"checksum {name}", "as listed" if ok else f"{path} differs from checksums.txt")

        ok = digest(netlist) == digest(os.path.join(args.build, "6_final.v"))
        passed &= report(ok, "netlist", f"{'the same as' if ok else 'differs from'} the finish stage's 6_final.v, "
                         "written in one session with the DEF")

        # what sign-off read, by its report
        report_path = os.path.join(args.signoff, "report.json")
        if not os.path.isfile(report_path):
            passed &= report(False, "sign-off's inputs", f"no {report_path} yet, so what sign-off read is unknown")
        else:
            inputs = json.load(open(report_path)).get("inputs", {})
            for label, path, ours in (("layout", layout, digest(layout)), ("GDS", os.path.join(args.build, "6_final.gds"), digest(gds))):
                read = inputs.get(path)
                ok = read == ours
                passed &= report(ok, f"sign-off's {label}", f"{path} as sign-off read it" if ok else
                                 f"sign-off read {path} with {read}, the view's is {ours}" if read else f"{path} is not among sign-off's inputs")

        # the netlist that sign-off wrote from that layout
        written = os.path.join(args.signoff, "layout", "final.v")
        if not os.path.isfile(written):
            passed &= report(False, "sign-off's netlist", f"no {written}")
        else:
            ours, theirs = statements(netlist), statements(written)
            ok = ours == theirs
            first = next(iter((ours - theirs) or (theirs - ours)), "")
            passed &= report(ok, "sign-off's netlist", f"{sum(ours.values())} statements, the same as in {written}, in any order" if ok else
                             f"{sum((ours - theirs).values())} statements only in the view and {sum((theirs - ours).values())} only in "
                             f"{written}, first {first[:100]}")

        for corner in args.corners.split():
            extracted = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
            if not os.path.isfile(extracted):
                passed &= report(False, f"parasitics {corner}", f"no {extracted}")
                continue
            ok = without_date(os.path.join(args.views, f"egr_{corner}.spef")) == without_date(extracted)
            passed &= report(ok, f"parasitics {corner}", f"{'the same as' if ok else 'differ from'} {extracted} but for the date")
    except (OSError, ValueError) as error:
        print(f"FAIL  unreadable: {error}")
        return 2
    print("netlist, GDS and parasitics: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
