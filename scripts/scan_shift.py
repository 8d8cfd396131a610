#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
BUFFER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
FLAVOURS = ["R", "L", "SL"]
MACRO_VIEWS = "views"
BENCH = "tb/egr_scan_tb.sv"


class Unreadable(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise Unreadable(f"netlist {path} has no module {top}")
        body = module.group(1)

        self.ports = {}
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    bits = [name]
                for bit in bits:
                    self.ports[bit] = direction

        self.instances = []
        for cell, name, inner in re.findall(
                r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.S | re.M):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", inner, re.S)}
            self.instances.append(Instance(cell, name, pins))
        if not self.instances:
            raise Unreadable(f"netlist {path} has no instances")

        self.driver = {}
        self.loads = {}
        for inst in self.instances:
            for pin, net in inst.pins.items():
                if not net or net.startswith("{") or "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    # every scan input or scan output reached from a net through buffers and inverters
    def scan_targets(self, net):
        targets = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                targets.append(("port", net, inversions))
            for inst, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(inst.cell) and pin == "SI":
                    targets.append(("flop", inst, inversions))
                elif BUFFER.match(inst.cell) and pin == "A" and "Y" in inst.pins:
                    stack.append((inst.pins["Y"], inversions + bool(INVERTER.match(inst.cell))))
        return targets

    # the port behind a net through buffers and inverters, with clock gates passed at their clock input
    def source(self, net, gates=None):
        inversions = 0
        for _ in range(256):
            if self.ports.get(net) == "input":
                return net, inversions
            if net not in self.driver:
                return None, inversions
            inst, pin = self.driver[net]
            if BUFFER.match(inst.cell):
                inversions += bool(INVERTER.match(inst.cell))
                net = inst.pins.get("A")
            elif CLOCK_GATE.match(inst.cell) and gates is not None:
                gates.add(inst)
                net = inst.pins.get("CLK")
            else:
                return inst.name, inversions
        return None, inversions


def trace_chains(netlist, chains, fabric_chain):
    failures = []
    owner = {}
    results = []
    gates = set()
    for chain in range(chains):
        clock = "clk" if chain != fabric_chain else "hclk"
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        where = net
        while True:
            targets = netlist.scan_targets(net)
            if len(targets) != 1:
                names = ", ".join(t[1] if t[0] == "port" else t[1].name for t in targets[:4])
                what = f"forks to {len(targets)} scan inputs ({names})" if targets else "reaches no scan input or scan output"
                failures.append(f"chain {chain}: {where} {what} after {len(flops)} flops")
                break
            kind, target, count = targets[0]
            inversions += count
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    failures.append(f"chain {chain}: ends at {target} after {len(flops)} flops")
                break
            if target in owner:
                failures.append(f"chain {chain}: {target.name} is already on chain {owner[target]}")
                break
            owner[target] = chain
            flops.append(target)
            inversions += 1

            port, polarity = netlist.source(target.pins.get("SE", ""))
            if port != "scan_en" or polarity % 2:
                failures.append(f"chain {chain}: {target.name} takes its scan enable from {port}")
            port, _ = netlist.source(target.pins.get("CLK", ""), gates)
            if port != clock:
                failures.append(f"chain {chain}: {target.name} is clocked from {port}, not {clock}")
            net = target.pins.get("QN", "")
            where = target.name
        results.append({"chain": chain, "clock": clock, "flops": flops, "parity": inversions % 2})

    for gate in sorted(gates, key=lambda inst: inst.name):
        port, polarity = netlist.source(gate.pins.get("SE", ""))
        if port != "scan_en" or polarity % 2:
            failures.append(f"clock gate {gate.name} takes its test enable from {port}")

    flops = [inst for inst in netlist.instances if SCAN_FLOP.match(inst.cell)]
    lost = [inst.name for inst in flops if inst not in owner]
    if lost:
        failures.append(f"{len(lost)} of {len(flops)} scan flops are on no chain, first {lost[0]}")
    return results, failures, len(flops), len(gates)


# the kit's cell models are written for the regular threshold voltage, so each flavour gets a renamed copy
def cell_models(kit_folder, work):
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(kit_folder, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        raise Unreadable(f"no cell models in {kit_folder}")
    files = []
    for source in sources:
        text = open(source).read()
        for flavour in FLAVOURS:
            path = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(path, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(path)
    return files


def macro_models():
    files = sorted(glob.glob(os.path.join(MACRO_VIEWS, "*.sv")))
    if not files:
        raise Unreadable(f"no macro models in {MACRO_VIEWS}")
    return [os.path.abspath(path) for path in files]


# the simulator's command line is kept by make
def simulate(work, name, files, top, plusargs):
    for path in files:
        if not os.path.isfile(path):
            raise Unreadable(f"no such file {path}")
    file_list = os.path.abspath(os.path.join(work, f"{name}.f"))
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.abspath(os.path.join(work, f"{name}.log"))
    start = time.time()
    result = subprocess.run(["make", "--no-print-directory", "-s", "sim-run", f"SIM_LIST={file_list}",
                             f"SIM_TOP={top}", f"SIM_ARGS={' '.join(plusargs)}", f"SIM_LOG={log}"])
    seconds = time.time() - start
    try:
        text = open(log).read()
    except OSError:
        text = ""
    return result.returncode, text, log, seconds


def patterns(chains, length, flush):
    streams = []
    for chain in range(chains):
        walking = [0] * length
        walking[chain + 1] = 1
        alternating = [(cycle + chain) % 2 for cycle in range(length)]
        streams.append(walking + alternating + [0] * flush)
    return streams


def check_shift(chain, stream, observed, traced, parity):
    known = [cycle for cycle, value in enumerate(observed) if value in "01"]
    measured = None
    polarity = None
    if known:
        first = known[0]
        background = observed[first]
        flips = [cycle for cycle in range(first, min(len(observed), first + chain + 2 + len(stream) // 4))
                 if observed[cycle] in "01" and observed[cycle] != background]
        if flips:
            measured = flips[0] - (chain + 1)
            polarity = int(background)
    delay = traced if traced is not None else measured
    mismatches = []
    if delay is not None:
        expected_parity = parity if parity is not None else polarity
        for cycle in range(delay, len(observed)):
            expected = str(stream[cycle - delay] ^ expected_parity)
            if observed[cycle] != expected:
                mismatches.append(cycle)
    return measured, polarity, mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", default="build/dft/scan")
    parser.add_argument("--top", default="egr")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fabric-chain", type=int, default=15)
    parser.add_argument("--write-chains", help="file for the traced order, one flop a line")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    start = time.time()
    netlist = Netlist(args.netlist, args.top)
    width = len([port for port in netlist.ports if port.startswith("scan_in[")])
    if width != args.chains or len([p for p in netlist.ports if p.startswith("scan_out[")]) != args.chains:
        raise Unreadable(f"netlist has {width} scan inputs, expected {args.chains} chains")
    results, failures, flop_count, gate_count = trace_chains(netlist, args.chains, args.fabric_chain)
    on_chains = sum(len(result["flops"]) for result in results)
    print(f"traced {on_chains} of {flop_count} scan flops, {gate_count} clock gates, in {time.time() - start:.1f} s")
    if args.write_chains:
        with open(args.write_chains, "w") as out:
            for result in results:
                for position, inst in enumerate(result["flops"]):
                    out.write(f"{result['chain']} {position} {inst.name}\n")

    # shift a walking one, then alternating bits, through every chain
    longest = max(len(result["flops"]) for result in results)
    length = longest + args.chains + 8
    streams = patterns(args.chains, length, longest + 4)
    cycles = len(streams[0])
    pattern_file = os.path.abspath(os.path.join(args.work, "patterns.mem"))
    with open(pattern_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
    files = cell_models(args.cells, args.work) + macro_models() + [args.netlist, BENCH]
    status, log, log_path, seconds = simulate(args.work, "shift", files, "egr_scan_tb",
                                              [f"+patterns={pattern_file}", f"+cycles={cycles}"])
    observed = [[] for _ in range(args.chains)]
    for line in log.splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line.strip())
        if match and len(match.group(2)) == args.chains:
            for chain, value in enumerate(reversed(match.group(2).lower())):
                observed[chain].append(value)
    done = re.search(rf"^SHIFT DONE {cycles}$", log, re.M)
    print(f"shift simulation, {cycles} cycles at 10 ns: {seconds:.1f} s, log {log_path}")
    if status != 0 or not done or any(len(values) != cycles for values in observed):
        failures.append(f"shift simulation ended with status {status} after {len(observed[0])} of {cycles} cycles")

    print("chain  clock  flops  inversion  shifted  polarity  mismatches")
    for result in results:
        chain = result["chain"]
        traced = len(result["flops"]) if not any(f.startswith(f"chain {chain}:") for f in failures) else None
        parity = result["parity"] if traced is not None else None
        measured, polarity, mismatches = check_shift(chain, streams[chain], observed[chain], traced, parity)
        print(f"{chain:5}  {result['clock']:5}  {len(result['flops']):5}  "
              f"{'odd' if result['parity'] else 'even':9}  {measured if measured is not None else '-':>7}  "
              f"{'-' if polarity is None else ('inverted' if polarity else 'true'):8}  {len(mismatches)}")
        if not observed[chain]:
            continue
        if measured is None:
            values = "".join(sorted(set(observed[chain])))
            failures.append(f"chain {chain}: scan_out[{chain}] never shows the walking one (values {values} only)")
        elif traced is not None and (measured != traced or polarity != parity):
            failures.append(f"chain {chain}: scan_out[{chain}] shifts {measured} cycles "
                            f"{'inverted' if polarity else 'true'}, the netlist traces {traced}")
        elif mismatches:
            failures.append(f"chain {chain}: scan_out[{chain}] is wrong in {len(mismatches)} cycles, "
                            f"first at cycle {mismatches[0]}")

    for failure in failures:
        print(f"FAIL  {failure}")
    lengths = sorted(len(result["flops"]) for result in results[:args.fabric_chain])
    print(f"FIGURE scan_longest_chain {longest}")
    if failures:
        print(f"FAIL  scan shift: {len(failures)} faults, {time.time() - start:.0f} s")
        return 1
    print(f"PASS  scan shift: {args.chains} chains, {on_chains} flops, core chains {lengths[0]} to {lengths[-1]}, "
          f"fabric chain {len(results[args.fabric_chain]['flops'])}, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
