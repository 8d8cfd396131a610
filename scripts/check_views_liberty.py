#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys

# sample ports of every interface, with the clock they are timed on
INTERFACES = {
    "read return": ("clk", ["rdret_valid", "rdret_tag[0]", "rdret_tag[6]", "rdret_data[0]", "rdret_data[300]", "rdret_data[511]"], []),
    "descriptors": ("clk", ["dsc_valid", "dsc_data[0]", "dsc_data[19]", "dsc_data[29]"], ["dsc_ready"]),
    "credit return": ("clk", ["crd_valid", "crd_port[0]", "crd_code[3]", "crd_arg[0]", "crd_arg[15]"], []),
    "AHB": ("hclk", ["hsel", "htrans[1]", "hwrite", "hready", "hresetn", "haddr[2]", "hsize[1]", "hwdata[0]", "hwdata[31]"],
            ["hreadyout", "hresp", "hrdata[0]", "hrdata[31]"]),
    "cells out": ("clk", [], ["cout_valid", "cout_sop", "cout_eop", "cout_port[2]", "cout_data[0]", "cout_data[300]", "cout_data[511]"]),
    "read request": ("clk", [], ["rdreq_valid", "rdreq_handle[0]", "rdreq_handle[11]", "rdreq_cell[7]", "rdreq_tag[0]"]),
    "release": ("clk", [], ["rel_valid", "rel_handle[0]", "rel_handle[11]"]),
}

# The model is written by the layout tool's timer and held against sta on the same netlist and parasitics.
# Where both take the same arcs they agree to a few tenths of a picosecond, the tables hold 0.01 ps, and a
# delay at the port's load is read between two points of a table that is linear in the load only piecewise,
# hence 1 ps on the side where the model is optimistic. For some cells (OA331x1, AO33x2, the scan flop's hold
# under its scan enable) the kit gives state-dependent arcs, of which the layout tool's timer takes the
# default, slowest one where sta takes the one of the state. At SS the OA331x1's arcs from C1 rising differ
# by up to 17.2 ps at 40 ps of input slew, which the hresetn paths pass (a 16.6 ps gap on the base's final
# layout, where 15 ps had been allowed from the 12 ps seen on an earlier one), so the model may be
# pessimistic by up to 18 ps.
OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 18.0

class Unreadable(Exception):
    pass


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable("a group without its end")


def groups(text, head):
    found, start = [], 0
    pattern = re.compile(head)
    while True:
        match = pattern.search(text, start)
        if not match:
            return found
        end = group_end(text, match.start())
        found.append((match, text[match.end():end]))
        start = end


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        self.templates = {}
        for match, body in groups(self.text, r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{"):
            axes = []
            for number in ("1", "2", "3"):
                variable = re.search(rf"variable_{number}\s*:\s*(\w+)", body)
                index = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', body)
                if variable and index:
                    axes.append((variable[1], numbers(index[1])))
            self.templates[match[1]] = axes

    def pin(self, name):
        found = groups(self.text, r'pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{')
        if not found:
            raise Unreadable(f"no pin {name}")
        return found[0][1]

    def capacitance(self, name):
        return float(re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", self.pin(name), re.M)[1])

    def arcs(self, name, clock, kind):
        """(rise table, fall table) of each timing group of the kind on the clock."""
        found = []
        for _, body in groups(self.pin(name), r"timing\s*\(\s*\)\s*\{"):
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", body)
            early = "sdf_cond" in body
            if not related or related[1] != clock or not timing_type:
                continue
            wanted = {"setup": ("setup_rising", "constraint"), "hold": ("hold_rising", "constraint"),
                      "late": ("rising_edge", "cell"), "early": ("rising_edge", "cell")}[kind]
            if timing_type[1] != wanted[0] or (kind == "early") != early and wanted[1] == "cell":
                continue
            tables = {}
            for edge in ("rise", "fall"):
                label = f"{edge}_constraint" if wanted[1] == "constraint" else f"cell_{edge}"
                table = groups(body, rf"\b{label}\s*\(\s*(\w+)\s*\)\s*\{{")
                if table:
                    match, content = table[0]
                    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', content)]
                    tables[edge] = (self.templates.get(match[1], []), rows)
            found.append(tables)
        return found


def at_zero_slew(axes, rows, load=None):
    """The table's value where every transition is 0 and, for a delay, at the load given."""
    transitions = [index for index, (variable, _) in enumerate(axes) if variable.endswith("transition")]
    loads = [index for index, (variable, _) in enumerate(axes) if variable == "total_output_net_capacitance"]
    for index in transitions:
        if axes[index][1][0] != 0:
            raise Unreadable(f"a transition axis starts at {axes[index][1][0]}, not 0")
    if not axes:
        return rows[0][0]
    if not loads:
        return rows[0][0]
    points = axes[loads[0]][1]
    values = rows[0] if loads[0] == len(axes) - 1 else [row[0] for row in rows]
    at = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
    share = (load - points[at - 1]) / (points[at] - points[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def measure(corner, args, work):
    inputs = " ".join(f"{clock} {{{' '.join('{' + port + '}' for port in ports)}}}" for clock, ports, _ in INTERFACES.values() if ports)
    outputs = " ".join(f"{clock} {{{' '.join('{' + port + '}' for port in ports)}}}" for clock, _, ports in INTERFACES.values() if ports)
    path = os.path.join(work, f"liberty_{corner}.txt")
    env = dict(os.environ, VIEWS_CORNER=corner, VIEWS_NETLIST=args.netlist, VIEWS_SDC=args.sdc.format(corner=corner),
               VIEWS_SPEF=os.path.join(args.views, f"egr_{corner}.spef"), VIEWS_OUT=path,
               VIEWS_INPUTS=inputs, VIEWS_OUTPUTS=outputs)
    with open(os.path.join(work, f"liberty_{corner}.log"), "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/views_liberty_session.tcl"],
                                env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(path):
        raise Unreadable(f"{corner}: the timer stopped with exit code {status}, see {work}/liberty_{corner}.log")
    return path


def compare(corner, lib_path, measured_path, load):
    try:
        lib = Liberty(lib_path)
    except OSError as error:
        raise Unreadable(str(error))
    rows, worst = [], 0.0
    for line in open(measured_path):
        kind, port, edge, clock, value = line.split()
        arcs = [tables[edge] for tables in lib.arcs(port, clock, kind) if edge in tables]
        if not arcs:
            rows.append((False, f"{corner} {kind} {port} {edge}", f"no {kind} arc on {clock} in the model", None))
            continue
        extra = lib.capacitance(port) + load if kind in ("late", "early") else None
        modelled = [at_zero_slew(axes, table, extra) for axes, table in arcs]
        # the worst arc stands for the port, as the timer's worst path does
        model = min(modelled) if kind == "early" else max(modelled)
        # positive where the model is pessimistic: a longer check or late delay, a shorter early delay
        gap = float(value) - model if kind == "early" else model - float(value)
        worst = max(worst, abs(gap))
        rows.append((-OPTIMISTIC_PS <= gap <= PESSIMISTIC_PS, f"{corner} {kind} {port} {edge}",
                     f"model {model:.2f} ps, sta {float(value):.2f} ps, {gap:+.2f} ps pessimistic", gap))
    return rows, worst


def main():
    parser = argparse.ArgumentParser(description="timing models against sta on the whole netlist at the same corner")
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the models were written with, {corner} standing for the corner")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--load", type=float, default=10.0, help="fF at each output, as the constraints give")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--measured", help="a folder of earlier measurements, so that no timer runs")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE in place of the view")
    args = parser.parse_args()

    corners = args.corners.split()
    libs = {corner: os.path.join(args.views, f"egr_{corner}.lib") for corner in corners}
    libs.update(entry.split("=", 1) for entry in args.lib)
    work = os.path.join(args.views, "work")
    print(f"tolerance: {OPTIMISTIC_PS} ps optimistic, {PESSIMISTIC_PS} ps pessimistic; inputs and clocks at 0 ps transition, "
          f"outputs at {args.load} fF")
    try:
        if args.measured:
            measured = {corner: os.path.join(args.measured, f"liberty_{corner}.txt") for corner in corners}
        else:
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = {corner: pool.submit(measure, corner, args, work) for corner in corners}
                measured = {corner: job.result() for corner, job in jobs.items()}
        passed = True
        for corner in corners:
            rows, worst = compare(corner, libs[corner], measured[corner], args.load)
            for verdict, label, detail, _ in rows:
                if not verdict:
                    print(f"FAIL  {label}: {detail}")
            failed = sum(not verdict for verdict, *_ in rows)
            passed &= failed == 0
            beyond = sum(verdict and gap > OPTIMISTIC_PS for verdict, _, _, gap in rows)
            print(f"{'PASS' if not failed else 'FAIL'}  {corner}: {len(rows) - failed} of {len(rows)} arcs within the "
                  f"tolerance, {beyond} of them pessimistic by over {OPTIMISTIC_PS} ps, the farthest {worst:.2f} ps apart")
    except (Unreadable, OSError, ValueError, TypeError) as error:
        print(f"FAIL  unreadable: {error}")
        return 2
    print("timing models: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
