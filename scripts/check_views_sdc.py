#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

SLACK_PS = 1.0
ARRIVAL_PS = 0.1


class Unreadable(Exception):
    pass


def session(args, mode, corner, sdc, helper, label):
    if helper and args.own_from:
        return read_session(os.path.join(args.own_from, f"{label}.txt"))
    path = os.path.join(args.work, f"{label}.txt")
    env = dict(os.environ, VIEWS_CORNER=corner, VIEWS_NETLIST=args.netlist, VIEWS_HELPER="1" if helper else "0",
               VIEWS_SPEF=os.path.join(args.views, f"egr_{corner}.spef"), VIEWS_SDC=sdc, VIEWS_OUT=path)
    # the helper leaves the macros out of the mean only where OpenROAD's database is open
    timer = "openroad" if helper else "sta"
    if os.path.exists(path):
        os.remove(path)
    with open(os.path.join(args.work, f"{label}.log"), "w") as log:
        status = subprocess.run([timer, "-no_init", "-no_splash", "-exit", "scripts/views_sdc_session.tcl"], env=env,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(path):
        raise Unreadable(f"{label}: {timer} stopped with exit code {status}, see {args.work}/{label}.log")
    return read_session(path)


def read_session(path):
    found = {}
    for line in open(path):
        words = line.split()
        found[" ".join(words[:-1])] = None if words[-1] == "none" else float(words[-1])
    return found


def signoff_figures(args):
    """Sign-off's slack figures in ps by (mode, corner), if its report judged this layout."""
    report = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report):
        return None, f"no {report}"
    data = json.load(open(report))
    read = data.get("inputs", {}).get(args.layout)
    if read is None:
        return None, f"{report} names no {args.layout} among the files it read"
    if read != hashlib.sha256(open(args.layout, "rb").read()).hexdigest():
        return None, f"{report} judged another {args.layout}"
    figures = {}
    for name, value in data.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(\w+)_ns", name)
        if match:
            figures[(match[2], match[3], "max" if match[1] == "setup" else "min")] = value * 1000
    return figures, f"sign-off's {report}"


def stated_arrivals(sdc):
    found = {clock: float(mean) for clock, mean in
             re.findall(r"^# (\w+): mean (-?[\d.]+) ps, \S+ early -?[\d.]+ ps and late -?[\d.]+ ps$", open(sdc).read(), re.M)}
    if not found:
        raise Unreadable(f"{sdc} states no clock arrival")
    return found


def main():
    parser = argparse.ArgumentParser(description="each mode's view constraints against sign-off's slack")
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--modes", required=True, help="MODE=ORIGINAL_SDC ...")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--layout", required=True, help="the DEF that sign-off read, as its report names it")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sdc", action="append", default=[], help="MODE_CORNER=FILE in place of the view")
    parser.add_argument("--work")
    parser.add_argument("--own-from", help="a folder of earlier runs with the helper, so that only the views are timed")
    args = parser.parse_args()
    args.work = args.work or os.path.join(args.views, "work", "sdc")
    os.makedirs(args.work, exist_ok=True)

    modes = dict(entry.split("=", 1) for entry in args.modes.split())
    corners = args.corners.split()
    views = {(mode, corner): os.path.join(args.views, f"egr_{mode}_{corner}.sdc") for mode in modes for corner in corners}
    for entry in args.sdc:
        label, path = entry.split("=", 1)
        views[tuple(label.split("_", 1))] = path
    try:
        figures, source = signoff_figures(args)
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for mode, original in modes.items():
                for corner in corners:
                    jobs[(mode, corner, "view")] = pool.submit(session, args, mode, corner, views[(mode, corner)], False, f"{mode}_{corner}_view")
                    # the helper's own run gives the arrival and the ports' slack, and stands in for sign-off until
                    # its report is there
                    jobs[(mode, corner, "own")] = pool.submit(session, args, mode, corner, original, True, f"{mode}_{corner}_own")
            results = {key: job.result() for key, job in jobs.items()}
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL  unreadable: {error}")
        return 2

    print(f"reference: {source if figures is not None else 'own run of the constraints with the helper (' + source + ')'}")
    print(f"tolerance: {SLACK_PS} ps on slack, {ARRIVAL_PS} ps on the stated mean arrival")
    passed = True
    for mode in modes:
        for corner in corners:
            view, own = results[(mode, corner, "view")], results[(mode, corner, "own")]
            try:
                stated = stated_arrivals(views[(mode, corner)])
            except (Unreadable, OSError) as error:
                stated = {}
                print(f"FAIL  {mode} {corner} arrival: {error}")
                passed = False
            for clock, value in stated.items():
                helper = own.get(f"arrival {clock}")
                ok = helper is not None and abs(value - helper) <= ARRIVAL_PS
                passed &= ok
                print(f"{'PASS' if ok else 'FAIL'}  {mode} {corner} {clock} arrival: stated {value:.3f} ps, the helper's "
                      + (f"{helper:.3f} ps" if helper is not None else "none"))
            for side, word in (("max", "setup"), ("min", "hold")):
                reference = figures.get((mode, corner, side)) if figures is not None else own[f"worst {side}"]
                value = view[f"worst {side}"]
                ok = reference is not None and value is not None and abs(value - reference) <= SLACK_PS
                passed &= ok
                print(f"{'PASS' if ok else 'FAIL'}  {mode} {corner} {word}: "
                      + (f"{value:.1f} ps against {reference:.1f} ps" if ok or (reference is not None and value is not None)
                         else f"no slack, view {value}, reference {reference}"))
            # each interface's worst slack with the view against the helper's reference register
            apart = {}
            for key, value in view.items():
                if key.split()[0] in ("from", "to") and (value is None) != (own.get(key) is None):
                    apart[key] = "timed on one side only"
                elif key.split()[0] in ("from", "to") and value is not None and abs(value - own[key]) > SLACK_PS:
                    apart[key] = f"{value:.1f} ps against {own[key]:.1f} ps"
            ports = sum(key.split()[0] in ("from", "to") and value is not None for key, value in view.items())
            for key, detail in apart.items():
                print(f"FAIL  {mode} {corner} ports {key}: {detail}")
            passed &= not apart
            print(f"{'PASS' if not apart else 'FAIL'}  {mode} {corner} ports: {ports - len(apart)} of {ports} interface "
                  "slacks equal the helper's")
    print("view constraints: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
