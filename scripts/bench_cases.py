#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import time

from scan_shift import Unreadable, macro_models, simulate


def bench_files(design, sources):
    try:
        data = json.load(open(design))
        files = data["files"] + data["bench"]["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"design {design}: {error}")
    if sources:
        moved = []
        for path in files:
            match = re.match(r"^(?:build/[^/]+/src/)?((?:rtl|tb|model)/.*)$", path)
            if not match:
                raise Unreadable(f"design {design}: {path} is outside rtl/, tb/ and model/")
            moved.append(os.path.join(sources, match.group(1)))
        files = moved
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="+", help="names given to the bench as +test=NAME")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", help="folder with rtl/, tb/ and model/ that stands in for the design's")
    parser.add_argument("--expect-fail", action="store_true",
                        help="every test must fail on its checks, as on sources without the change")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    clock_gate = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_SEQ_RVT_*.v")))
    if not clock_gate:
        raise Unreadable(f"no clock gate model in {args.cells}")
    files = clock_gate[:1] + macro_models() + bench_files(args.design, args.sources)
    what = args.sources or f"the sources of {args.design}"

    failed = 0
    for test in args.tests:
        status, log, log_path, seconds = simulate(args.work, test, files, "egr_tb", [f"+test={test}"])
        passed = status == 0 and re.search(r"^BENCH PASS\b", log, re.M) is not None
        failing = re.search(r"^BENCH FAIL\b", log, re.M) is not None
        errors = [line for line in log.splitlines() if line.startswith("error")]
        print(f"{test} on {what}: {'bench pass' if passed else 'bench fail' if failing else 'no verdict'}, "
              f"{seconds:.0f} s, log {log_path}")
        for line in errors[:4]:
            print(f"  {line}")
        if args.expect_fail:
            ok = failing and errors and not passed
            print(f"{'PASS' if ok else 'FAIL'}  {test} fails on {what}")
        else:
            ok = passed
            print(f"{'PASS' if ok else 'FAIL'}  {test} passes on {what}")
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        start = time.time()
        status = main()
        print(f"run time {time.time() - start:.0f} s")
        sys.exit(status)
    except (Unreadable, OSError) as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
