#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import time

from scan_shift import Unreadable, cell_models, macro_models, simulate

BENCH = "scripts/reset_check.sv"
CONTROL = ["rdreq_valid", "cout_valid", "cout_port", "cout_sop", "cout_eop", "dsc_ready", "rel_valid",
           "hreadyout", "hresp"]

# In functional mode scan_out shows the last flop of each chain, a data register in most chains, so it is
# reported but not held. Its shifting is checked by the scan shift simulation.
SHOWN = CONTROL + ["scan_out"]


def rtl_files(design, rtl):
    try:
        files = json.load(open(design))["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"design {design}: {error}")
    if rtl:
        files = [os.path.join(rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
                 for path in files]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", default="build/dft/reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder that stands in for rtl/")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--core-hold", type=int, default=48, help="core cycles with rst_n low")
    parser.add_argument("--fabric-hold", type=int, default=16, help="fabric cycles with hresetn low")
    parser.add_argument("--check-from", type=int, default=16, help="core cycle of the reset from which outputs count")
    parser.add_argument("--core-after", type=int, default=400, help="core cycles after rst_n rises")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if args.netlist:
        design = [args.netlist]
        cells = cell_models(args.cells, args.work)
    else:
        design = rtl_files(args.design, args.rtl)
        cells = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_SEQ_RVT_*.v")))
        if not cells:
            raise Unreadable(f"no clock gate model in {args.cells}")
    files = cells + macro_models() + design + [BENCH]
    plusargs = [f"+core_hold={args.core_hold}", f"+fabric_hold={args.fabric_hold}",
                f"+check_from={args.check_from}", f"+core_after={args.core_after}"]
    status, log, log_path, seconds = simulate(args.work, "reset", files, "egr_reset_tb", plusargs)
    what = args.netlist or f"RTL of {args.design}" + (f" from {args.rtl}" if args.rtl else "")
    print(f"four-state reset simulation of {what}: {seconds:.1f} s, log {log_path}")
    print(f"rst_n low for {args.core_hold} core cycles, hresetn for {args.fabric_hold} fabric cycles, "
          f"outputs checked from core cycle {args.check_from} to {args.core_after} cycles after release")

    failures = []
    done = re.search(r"^RESET CHECK DONE (\d+) (\d+)$", log, re.M)
    if status != 0 or not done:
        failures.append(f"the simulation ended with status {status} before its last cycle")
        for line in [line for line in log.splitlines() if re.search(r"error|assert", line, re.I)][:5]:
            print(f"  {line}")

    unknown = {}
    for name, cycle, value in re.findall(r"^UNKNOWN (\w+) (\d+) ([01xz]+)$", log, re.M):
        unknown.setdefault(name, []).append((int(cycle), value))
    for name in unknown:
        if name not in SHOWN:
            raise Unreadable(f"the bench checks {name}, which is no control output here")
    print("output       kind     domain  unknown cycles  first")
    for name in SHOWN:
        domain = "hclk" if name.startswith("h") else "clk"
        rows = unknown.get(name, [])
        first = f"{rows[0][0]} ({rows[0][1]})" if rows else "-"
        kind = "control" if name in CONTROL else "data"
        print(f"{name:12} {kind:8} {domain:6}  {len(rows):14}  {first}")
        if rows and name in CONTROL:
            last = rows[-1][0]
            failures.append(f"{name} is unknown in {len(rows)} {domain} cycles, from cycle {rows[0][0]} to {last}")

    ready = re.search(r"^READY (-?\d+)$", log, re.M)
    if ready:
        print(f"dsc_ready rises {ready.group(1)} core cycles after rst_n")
    else:
        print("dsc_ready does not rise within the run")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  reset check: {len(failures)} faults")
        return 1
    print(f"PASS  reset check: no control output unknown, {done.group(1)} core and {done.group(2)} fabric cycles")
    return 0


if __name__ == "__main__":
    try:
        start = time.time()
        status = main()
        print(f"run time {time.time() - start:.0f} s")
        sys.exit(status)
    except (Unreadable, OSError) as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
