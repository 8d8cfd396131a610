#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

# the specification's limits on the core clock tree
LIMITS = {"insertion_ps": 350.0, "skew_ps": 80.0, "slew_ps": 60.0}

MACROS = ["fakeregfile_128x64", "fakeram7_256x32"]
ISSUES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
CORNERS = ["SS", "TT", "FF"]

# Each clock pin's latency is taken midway between its early and late arrival, so that the timing
# derates of the constraints, which hold for data and clock alike, do not count as skew.
TIMER_SCRIPT = """
if {[catch {
  foreach lib {@LIBS@} {
    read_liberty $lib
  }
  read_verilog {@NETLIST@}
  link_design egr
  @PARASITICS@
  set ::clock_tree_built 1
  read_sdc {@SDC@}
  set_propagated_clock [all_clocks]
  set pins [all_registers -clock @CLOCK@ -clock_pins]
  foreach cell [get_cells -quiet -filter {@MACRO_FILTER@}] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  set seen [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set values {}
    foreach property {arrival_min_rise arrival_max_rise slew_max_rise} {
      set value [get_property $pin $property]
      lappend values [expr {$value eq "" ? "NONE" : $value}]
    }
    lassign $values early late slew
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in {@MACROS@} ? "macro" : "register"}]
    puts "PIN $kind $name $early $late $slew"
  }
} message]} {
  puts "UNREADABLE $message"
  exit 2
}
puts "DONE"
exit 0
"""


class Unreadable(Exception):
    pass


def liberty_files(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavor in ["LVT", "RVT", "SLVT"]:
        for group, issue in ISSUES.items():
            stem = f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{issue}.lib"
            path = os.path.join(folder, stem + ".gz") if group != "SEQ" else os.path.join(folder, stem)
            files.append(path)
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Unreadable(f"no timing view {missing[0]}")
    return files


def read_limits(path):
    limits = dict(LIMITS)
    if path is None:
        return limits
    try:
        with open(path, "rb") as stream:
            given = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"limits {path}: {error}")
    for key, value in given.items():
        if key not in limits or not isinstance(value, (int, float)):
            raise Unreadable(f"limits {path}: unknown or bad entry {key}")
        limits[key] = float(value)
    return limits


def start_corner(corner, args, work):
    libs = " ".join("{" + path + "}" for path in liberty_files(args.platform, corner))
    parasitics = f"read_spef {{{args.spef}}}" if args.spef else ""
    script = TIMER_SCRIPT
    for key, value in {
        "@LIBS@": libs,
        "@NETLIST@": args.netlist,
        "@PARASITICS@": parasitics,
        "@SDC@": args.sdc,
        "@CLOCK@": args.clock,
        "@MACRO_FILTER@": " || ".join(f"ref_name == {macro}" for macro in MACROS),
        "@MACROS@": " ".join(MACROS),
    }.items():
        script = script.replace(key, value)
    path = os.path.join(work, f"clock_{corner}.tcl")
    with open(path, "w") as stream:
        stream.write(script)
    try:
        return subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", path], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise Unreadable(f"{corner}: the timer did not start: {error}")


def finish_corner(corner, process, args):
    try:
        text, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise Unreadable(f"{corner}: the timer did not finish in {args.timeout} s")
    failed = re.search(r"^UNREADABLE (.*)$", text, re.M)
    if failed:
        raise Unreadable(f"{corner}: {failed.group(1)}")
    if process.returncode != 0 or not re.search(r"^DONE$", text, re.M):
        raise Unreadable(f"{corner}: the timer stopped with exit code {process.returncode}")
    pins = []
    for kind, name, early, late, slew in re.findall(r"^PIN (\w+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        try:
            values = [float(early), float(late), float(slew)]
        except ValueError:
            raise Unreadable(f"{corner}: no arrival at {name}")
        if any(value != value or abs(value) > 1e6 for value in values):
            raise Unreadable(f"{corner}: no arrival at {name}")
        pins.append((kind, name, (values[0] + values[1]) / 2, values[2]))
    if not any(kind == "register" for kind, *_ in pins):
        raise Unreadable(f"{corner}: no register clock pin of {args.clock}")
    if not any(kind == "macro" for kind, *_ in pins):
        raise Unreadable(f"{corner}: no macro clock pin of {args.clock}")
    return pins


def judge(label, value, limit):
    verdict = "PASS" if value <= limit else "FAIL"
    print(f"{verdict}  {label:<28} {value:7.1f} ps  (limit {limit:.0f} ps)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew of the core clock tree")
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="?", help="parasitics; without them the timer takes wires as ideal")
    parser.add_argument("--sdc", default="constraints/egr_func.sdc")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limits", help="TOML file with insertion_ps, skew_ps and slew_ps")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        limits = read_limits(args.limits)
        for path in [args.netlist, args.sdc] + ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
        print(f"parasitics: {'extracted, ' + args.spef if args.spef else 'none, wires ideal'}")
        passed = True
        with tempfile.TemporaryDirectory(prefix="clock_tree_check.") as work:
            # one timer a corner, side by side
            processes = {}
            try:
                for corner in CORNERS:
                    processes[corner] = start_corner(corner, args, work)
                timed = {corner: finish_corner(corner, processes[corner], args) for corner in CORNERS}
            finally:
                for process in processes.values():
                    if process.poll() is None:
                        process.kill()
                        process.wait()
            for corner in CORNERS:
                pins = timed[corner]
                latencies = [latency for _, _, latency, _ in pins]
                registers = [latency for kind, _, latency, _ in pins if kind == "register"]
                macros = [(latency, name) for kind, name, latency, _ in pins if kind == "macro"]
                mean = sum(latencies) / len(latencies)
                register_mean = sum(registers) / len(registers)
                print(f"{corner}: {len(registers)} register clock pins at {min(registers):.1f} to {max(registers):.1f} ps, "
                      f"{len(macros)} macro clock pins at {min(macros)[0]:.1f} to {max(macros)[0]:.1f} ps")
                earliest, name = min(macros)
                print(f"{corner}: macros {register_mean - max(macros)[0]:.1f} to {register_mean - earliest:.1f} ps "
                      f"ahead of the registers' mean, {name} earliest")
                passed &= judge(f"{corner} insertion mean", mean, limits["insertion_ps"])
                passed &= judge(f"{corner} insertion max", max(latencies), limits["insertion_ps"])
                passed &= judge(f"{corner} skew", max(latencies) - min(latencies), limits["skew_ps"])
                if corner == "TT":
                    slew, name = max((slew, name) for _, name, _, slew in pins)
                    print(f"TT: slowest clock edge at {name}")
                    passed &= judge("TT clock pin slew", slew, limits["slew_ps"])
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 2
    print("clock tree: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
