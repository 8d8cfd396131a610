#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SETTINGS = [
    "die_width", "die_height", "core_margin", "site_width", "row_height", "target_utilization",
    "macro_halo", "macro_edge_reach", "pair_channel", "central_channel", "macro_masters", "cell_lefs", "macro_lefs",
    "signal_layers", "top_signal_layer", "clock_layers", "power_layers", "pin_layers(west)",
    "pin_layers(east)", "pin_layers(north)", "pin_layers(south)", "scan_chains", "fabric_chain",
    "sync_first_stage_pattern", "scan_flop_map", "reorder_pattern", "refcount_pattern",
    "group_table_pattern", "scheduler_pattern", "counter_patterns", "seed_regions", "revision_regions",
]


class Unreadable(Exception):
    pass


def read_settings(path):
    lines = [f"source {{{path}}}"]
    for name in SETTINGS:
        lines.append("puts \"" + name + "\\t[string map {\\n { }} [set {" + name + "}]]\"")
    script = "\n".join(lines) + "\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        if "\t" in line:
            name, value = line.split("\t", 1)
            values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Unreadable(f"settings {path} lack {missing}")
    return values


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"DEF {path} has no units or die area")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"DEF {path} has no components")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"DEF {path} has no pins")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    wires_above = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"DEF {path} has no nets")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        body = match.group(2).split("+", 1)
        nets[name] = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])]
        if len(body) > 1 and re.search(r"\b(ROUTED|NEW) M(8|9)\b", body[1]):
            wires_above.add(name)
    design["nets"] = nets
    design["wires_above"] = wires_above
    return design


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"not a metal layer: {name}")
    return int(match.group(1))


def core_box(settings):
    margin = float(settings["core_margin"])
    return (margin, margin, float(settings["die_width"]) - margin, float(settings["die_height"]) - margin)


# the plan's reading: synthesized cells, flops counted as their scan twins, over the core less the macros
def utilization(settings, design, netlist, sizes):
    macro_masters = tcl_list(settings["macro_masters"])
    pattern, replacement = tcl_list(settings["scan_flop_map"])
    replacement = re.sub(r"\\(\d)", r"\\g<\1>", replacement)
    cell_area = 0.0
    for master, _ in netlist:
        if master in macro_masters:
            continue
        master = re.sub(f"^{pattern}$", replacement, master)
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        cell_area += sizes[master][0] * sizes[master][1]
    macro_area = 0.0
    for comp in design["components"].values():
        if comp["master"] in macro_masters:
            macro_area += sizes[comp["master"]][0] * sizes[comp["master"]][1]
    core = core_box(settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * cell_area / (core_area - macro_area), cell_area, core_area, macro_area


def load(def_file, settings_file, netlist_file):
    settings = read_settings(settings_file)
    design = read_def(def_file)
    netlist = read_netlist(netlist_file or os.path.join(os.path.dirname(def_file), "synth.v"))
    if not netlist:
        raise Unreadable("the netlist has no cells")
    sizes = read_lef_sizes(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    return settings, design, netlist, sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="?", default="flow/settings.tcl")
    parser.add_argument("--netlist")
    parser.add_argument("--target", type=float)
    args = parser.parse_args()
    settings, design, netlist, sizes = load(args.def_file, args.settings, args.netlist)
    value, cells, core, macros = utilization(settings, design, netlist, sizes)
    target = args.target if args.target is not None else float(settings["target_utilization"])
    print(f"cells {cells:.1f} um2, core {core:.1f} um2, macros {macros:.1f} um2")
    print(f"FIGURE utilization_pct {value:.2f}")
    ok = abs(value - target) <= 1.0
    print(f"{'PASS' if ok else 'FAIL'}  utilization {value:.2f} % against {target:.0f} +-1 %")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
