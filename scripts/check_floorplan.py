#!/usr/bin/env python3
import argparse
import fnmatch
import re
import statistics
import sys

from utilization import Unreadable, core_box, layer_number, load, tcl_list, unescape, utilization

EDGES = {
    "west": ["rdreq_*", "rdret_*"],
    "east": ["cout_*", "crd_*"],
    "north": ["dsc_*", "rel_*"],
    "south": ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
              "hreadyout", "hresp", "hrdata*", "scan_*", "clk", "rst_n"],
}

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


failures = []


def item(name, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
    if not ok:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="?", default="flow/settings.tcl")
    parser.add_argument("--netlist")
    parser.add_argument("--utilization-max", type=float,
                        help="percent; the outline is given, so the utilization need only stay below this")
    args = parser.parse_args()

    settings, design, netlist, sizes = load(args.def_file, args.settings, args.netlist)

    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    die_width = float(settings["die_width"])
    die_height = float(settings["die_height"])
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    halo = float(settings["macro_halo"])
    core = core_box(settings)
    macro_masters = tcl_list(settings["macro_masters"])

    def size(name):
        master = components[name]["master"]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        return sizes[master]

    def box(name):
        comp = components[name]
        width, height = size(name)
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)

    # outline
    die = design["die"]
    item("outline", abs(die[2] - die_width) < 1e-3 and abs(die[3] - die_height) < 1e-3 and die[0] == 0 and die[1] == 0
         and abs(die_width - 2 * die_height) < 1e-3,
         f"die {die[2]:.3f} x {die[3]:.3f} um, settings {die_width:.3f} x {die_height:.3f} um, 2:1")
    unplaced = [name for name, comp in components.items() if not comp["placed"]]
    item("placed", not unplaced, f"{len(unplaced)} unplaced, first {unplaced[:3]}" if unplaced else f"{len(components)} instances")

    # utilization as the plan defines it
    value, cell_area, core_area, macro_area = utilization(settings, design, netlist, sizes)
    macro_names = [name for name, comp in components.items() if comp["master"] in macro_masters]
    target = float(settings["target_utilization"])
    if args.utilization_max is None:
        ok, bound = abs(value - target) <= 1.0, f"target {target:.0f} +-1 %"
    else:
        ok, bound = value <= args.utilization_max, f"at most {args.utilization_max:.0f} %"
    item("utilization", ok,
         f"{value:.2f} % (cells {cell_area:.1f} um2 with scan twins, core {core_area:.1f} um2, "
         f"macros {macro_area:.1f} um2), {bound}")
    placed_area = sum(size(name)[0] * size(name)[1] for name, comp in components.items()
                      if comp["master"] not in macro_masters and not comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"note  placed cells take {100.0 * placed_area / (core_area - macro_area):.2f} % of the core less the macros")

    # macros: count, orientation, grid, edge, pin edges facing their channel, keep-outs
    expected = {"reorder_pattern": ("fakeregfile_128x64", 8), "refcount_pattern": ("fakeregfile_128x64", 2),
                "group_table_pattern": ("fakeram7_256x32", 1)}
    groups = {}
    for key, (master, count) in expected.items():
        found = sorted(name for name in macro_names
                       if components[name]["master"] == master and fnmatch.fnmatchcase(name, settings[key]))
        groups[key] = found
        item(f"macros {settings[key]}", len(found) == count, f"{len(found)} of {master}, expected {count}")
    for name in macro_names:
        comp = components[name]
        x0, y0, x1, y1 = box(name)
        orient = ORIENT_NAMES.get(comp["orient"], comp["orient"])
        item(f"macro {name} orientation", orient in ("R0", "MY"), orient)
        on_grid = (abs((x0 - core[0]) / site - round((x0 - core[0]) / site)) < 1e-3
                   and abs((y0 - core[1]) / row - round((y0 - core[1]) / row)) < 1e-3)
        item(f"macro {name} grid", on_grid, f"at {x0:.3f} {y0:.3f}")
        # flush means within the rows that it takes to put the macro's pins on the M4 tracks
        reach = float(settings["macro_edge_reach"])
        flush = (y0 - core[1] < reach - 1e-6 and y0 >= core[1]) or (core[3] - y1 < reach - 1e-6 and y1 <= core[3])
        item(f"macro {name} edge", flush, f"{y0:.3f} to {y1:.3f} in a core of {core[1]:.3f} to {core[3]:.3f}")
        pin_x = x0 if orient == "R0" else x1
        facing = x1 if orient == "R0" else x0
        partner = None
        for other in macro_names:
            ox0, oy0, ox1, oy1 = box(other)
            other_orient = ORIENT_NAMES.get(components[other]["orient"])
            if other == name or abs(oy0 - y0) > 1e-3:
                continue
            if orient == "R0" and other_orient == "MY" and 0 < x0 - ox1 < 2 * float(settings["pair_channel"]):
                partner = (other, x0 - ox1)
            if orient == "MY" and other_orient == "R0" and 0 < ox0 - x1 < 2 * float(settings["pair_channel"]):
                partner = (other, ox0 - x1)
        if name in groups["group_table_pattern"]:
            center = (core[0] + core[2]) / 2
            item(f"macro {name} pin edge", abs(pin_x - center) < abs(facing - center),
                 f"pins at x {pin_x:.3f}, toward the core's centre")
        else:
            channel = float(settings["pair_channel"])
            ok = partner is not None and abs(partner[1] - channel) <= 1.0
            item(f"macro {name} pin edge", ok,
                 f"faces {partner[0]} across {partner[1]:.3f} um" if partner else "faces no macro across a channel")
        inside = [other for other, comp in components.items()
                  if other not in macro_names and comp["placed"]
                  and box(other)[0] < x1 + halo - 1e-6 and box(other)[2] > x0 - halo + 1e-6
                  and box(other)[1] < y1 + halo - 1e-6 and box(other)[3] > y0 - halo + 1e-6]
        item(f"macro {name} keep-out", not inside,
             f"{len(inside)} cells within {halo} um, first {inside[:3]}" if inside else f"none within {halo} um")
    reorder = groups["reorder_pattern"]
    for edge, edge_rows in (("north", [n for n in reorder if box(n)[1] > die_height / 2]),
                            ("south", [n for n in reorder if box(n)[1] < die_height / 2])):
        xs = sorted(box(n)[0] for n in edge_rows)
        ends = sorted(box(n)[2] for n in edge_rows)
        if len(xs) == 4:
            central = xs[2] - ends[1]
            item(f"reorder central channel {edge}", abs(central - float(settings["central_channel"])) <= 1.0,
                 f"{central:.3f} um between the west and east pairs")

    # pins: sides, layers, order
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for edge, patterns in EDGES.items():
        layers = tcl_list(settings[f"pin_layers({edge})"])
        members = [name for name in signal_pins if any(fnmatch.fnmatchcase(name.split("[")[0], p) for p in patterns)]
        wrong = []
        for name in members:
            pin = signal_pins[name]
            if pin["x"] is None:
                wrong.append(name)
                continue
            side = {"west": abs(pin["x"]) < 1.0, "east": abs(pin["x"] - die_width) < 1.0,
                    "south": abs(pin["y"]) < 1.0, "north": abs(pin["y"] - die_height) < 1.0}[edge]
            if not side or pin["layer"] not in layers:
                wrong.append(name)
        item(f"pins {edge}", members and not wrong,
             f"{len(members)} pins on {'/'.join(layers)}" + (f", {len(wrong)} elsewhere, first {wrong[:3]}" if wrong else ""))
    others = [name for name in signal_pins
              if not any(fnmatch.fnmatchcase(name.split("[")[0], p) for ps in EDGES.values() for p in ps)]
    item("pins without an interface", not others, f"{others[:5]}" if others else "none")
    for bus, edge in (("rdret_data", "west"), ("cout_data", "east")):
        means = []
        for slice_index in range(8):
            ys = [signal_pins.get(f"{bus}[{bit}]", {}).get("y") for bit in range(64 * slice_index, 64 * slice_index + 64)]
            means.append(statistics.mean(ys) if None not in ys else None)
        ok = None not in means and all(a > b for a, b in zip(means, means[1:]))
        item(f"pins {bus} slice order", ok, "slices 0 to 7 from north to south" if ok else f"mean y {means}")
    for name in ("clk", "rst_n"):
        pin = signal_pins.get(name)
        ok = pin is not None and pin["x"] is not None and abs(pin["x"] - die_width / 2) < float(settings["central_channel"]) / 2
        item(f"pin {name} centre", ok, f"x {pin['x']:.3f} of {die_width:.3f}" if ok else "not in the central channel")

    # routing layers
    low, high = [layer_number(part) for part in settings["signal_layers"].split("-")]
    clock_low, clock_high = [layer_number(part) for part in settings["clock_layers"].split("-")]
    power = [layer_number(layer) for layer in tcl_list(settings["power_layers"])]
    ok = (1 <= low <= high == layer_number(settings["top_signal_layer"]) == 7 and 1 <= clock_low <= clock_high <= 7
          and all(layer > high for layer in power))
    item("routing layers", ok, f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                               f"power {settings['power_layers']}")
    high_pins = [name for name, pin in signal_pins.items() if pin["layer"] and layer_number(pin["layer"]) > 7]
    item("pin layers", not high_pins, f"{high_pins[:3]}" if high_pins else "all at or below M7")
    item("signal wires", not design["wires_above"],
         f"{len(design['wires_above'])} nets above M7" if design["wires_above"] else "none above M7")

    # scan chains
    pin_nets = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            pin_nets[(comp, pin)] = net
    port_net = {name: pin["net"] for name, pin in pins.items()}
    flops = [name for name, comp in components.items() if SCAN_FLOP.match(comp["master"])]
    chains = int(settings["scan_chains"])

    def forward(net, seen):
        sinks = []
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                if pin.startswith("scan_out"):
                    sinks.append(("PIN", pin))
            elif SCAN_FLOP.match(components[comp]["master"]) and pin == "SI":
                sinks.append((comp, pin))
            elif BUFFER.match(components[comp]["master"]) and pin == "A":
                out = pin_nets.get((comp, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    sinks += forward(out, seen)
        return sinks

    clock_of = {}

    def source_port(net, through_gates):
        for _ in range(64):
            if net in clock_of:
                return clock_of[net]
            terms = nets.get(net, [])
            ports = [pin for comp, pin in terms if comp == "PIN"]
            if ports:
                return ports[0]
            driver = None
            for comp, pin in terms:
                master = components[comp]["master"]
                if BUFFER.match(master) and pin == "Y":
                    driver = pin_nets.get((comp, "A"))
                elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                    driver = pin_nets.get((comp, "CLK"))
            if driver is None:
                return None
            net = driver
        return None

    chain_of = {}
    lengths = []
    domains = []
    for chain in range(chains):
        name = f"scan_in[{chain}]"
        flops_in_chain = []
        problem = None
        net = port_net.get(name)
        seen = set()
        while net is not None:
            sinks = forward(net, {net})
            if len(sinks) != 1:
                problem = f"{len(sinks)} scan loads after {flops_in_chain[-1] if flops_in_chain else name}"
                break
            comp, pin = sinks[0]
            if comp == "PIN":
                if pin != f"scan_out[{chain}]":
                    problem = f"ends at {pin}"
                break
            if comp in seen:
                problem = f"loops at {comp}"
                break
            seen.add(comp)
            flops_in_chain.append(comp)
            net = pin_nets.get((comp, "QN"))
        if net is None and problem is None:
            problem = "broken" if flops_in_chain else f"{name} is not connected"
        for flop in flops_in_chain:
            chain_of.setdefault(flop, []).append(chain)
        clocks = {source_port(pin_nets.get((flop, "CLK")), True) for flop in flops_in_chain}
        domains.append(clocks)
        lengths.append(len(flops_in_chain))
        last = flops_in_chain[-1] if flops_in_chain else ""
        if not problem and fnmatch.fnmatchcase(last, settings["sync_first_stage_pattern"]):
            problem = f"ends on the synchronizer stage {last}"
        if not problem and len(clocks) != 1:
            problem = f"mixes clocks {sorted(str(c) for c in clocks)}"
        item(f"scan chain {chain}", problem is None and len(flops_in_chain) > 0,
             problem or f"{len(flops_in_chain)} flops on {sorted(clocks)[0]}")
    core_lengths = lengths[:int(settings["fabric_chain"])]
    item("scan chains balanced", min(core_lengths) > 0 and max(core_lengths) - min(core_lengths) <= 1,
         f"chains 0 to {int(settings['fabric_chain']) - 1} hold {min(core_lengths)} to {max(core_lengths)} flops")
    item("scan fabric chain", domains[int(settings["fabric_chain"])] == {"hclk"},
         f"chain {settings['fabric_chain']} on {sorted(str(c) for c in domains[int(settings['fabric_chain'])])}")
    off_chain = [flop for flop in flops if len(chain_of.get(flop, [])) != 1]
    item("scan flops on one chain", flops and not off_chain,
         f"{len(flops)} scan flops" + (f", {len(off_chain)} on none or several, first {off_chain[:3]}" if off_chain else ""))
    plain = [name for name, comp in components.items() if re.match(r"^DFF\w*_ASAP7", comp["master"])]
    item("flops without scan", not plain, f"{len(plain)}, first {plain[:3]}" if plain else "none")
    bad_enable = [flop for flop in flops if source_port(pin_nets.get((flop, "SE")), False) != "scan_en"]
    item("scan enable", flops and not bad_enable,
         f"{len(bad_enable)} SE pins not on scan_en, first {bad_enable[:3]}" if bad_enable else "every SE on scan_en")

    # the scheduler's credit counters and free-entry count stay in the scheduler's region (R5)
    seeds = tcl_list(settings["seed_regions"])
    regions = {seeds[i]: [float(v) for v in seeds[i + 2].split()] for i in range(0, len(seeds) - 2, 3)}
    if "scheduler" not in regions:
        raise Unreadable("the settings give no scheduler region")
    shares = regions["scheduler"]
    width, height = core[2] - core[0], core[3] - core[1]
    region = (core[0] + shares[0] * width, core[1] + shares[1] * height,
              core[0] + shares[2] * width, core[1] + shares[3] * height)

    def inside(name):
        x0, y0, x1, y1 = box(name)
        return region[0] <= (x0 + x1) / 2 <= region[2] and region[1] <= (y0 + y1) / 2 <= region[3]

    counter_patterns = tcl_list(settings["counter_patterns"])
    counters = [name for name in components if any(fnmatch.fnmatchcase(name, p) for p in counter_patterns)
                and SCAN_FLOP.match(components[name]["master"])]
    scheduler = [name for name in components if fnmatch.fnmatchcase(name, settings["scheduler_pattern"])
                 and name not in counters]
    area = f"x {region[0]:.1f} to {region[2]:.1f}, y {region[1]:.1f} to {region[3]:.1f}"
    xs = sorted((box(name)[0] + box(name)[2]) / 2 for name in scheduler)
    ys = sorted((box(name)[1] + box(name)[3]) / 2 for name in scheduler)
    middle = (xs[len(xs) // 2], ys[len(ys) // 2]) if scheduler else (None, None)
    item("scheduler region", bool(scheduler) and region[0] <= middle[0] <= region[2] and region[1] <= middle[1] <= region[3],
         f"{len(scheduler)} scheduler cells, median at {middle[0]:.1f} {middle[1]:.1f}, region {area}" if scheduler
         else "no scheduler cells")
    outside = [name for name in counters if not inside(name)]
    item("scheduler counters", len(counters) > 0 and not outside,
         f"{len(counters)} counter flops" + (f", {len(outside)} outside, first {outside[:3]}" if outside else " inside"))

    # units that only one revision has stay in their own regions
    revision = tcl_list(settings["revision_regions"])
    for index in range(0, len(revision) - 2, 3):
        unit, patterns = revision[index], revision[index + 1].split()
        shares = [float(v) for v in revision[index + 2].split()]
        region = (core[0] + shares[0] * width, core[1] + shares[1] * height,
                  core[0] + shares[2] * width, core[1] + shares[3] * height)
        area = f"x {region[0]:.1f} to {region[2]:.1f}, y {region[1]:.1f} to {region[3]:.1f}"

        def matches(name):
            return any(fnmatch.fnmatchcase(name, p) for p in patterns)

        in_netlist = [name for _, name in netlist if matches(unescape(name))]
        if not in_netlist:
            print(f"note  {unit} region: the netlist has no {' '.join(patterns)} cells, so there is none")
            continue
        members = [name for name in components if matches(name)]
        outside = [name for name in members
                   if not (region[0] - 1e-3 <= box(name)[0] and box(name)[2] <= region[2] + 1e-3
                           and region[1] - 1e-3 <= box(name)[1] and box(name)[3] <= region[3] + 1e-3)]
        item(f"{unit} region", len(members) >= len(in_netlist) and not outside,
             f"{len(members)} cells of {len(in_netlist)} in the netlist"
             + (f", {len(outside)} outside {area}, first {outside[:3]}" if outside else f" inside {area}"))
        placed = [name for name, comp in components.items()
                  if comp["placed"] and comp["master"] not in macro_masters
                  and region[0] <= (box(name)[0] + box(name)[2]) / 2 <= region[2]
                  and region[1] <= (box(name)[1] + box(name)[3]) / 2 <= region[3]]
        taps = [name for name in placed if components[name]["master"].startswith("TAPCELL")]
        cells = sum(size(name)[0] * size(name)[1] for name in placed if name not in taps)
        others = [name for name in placed if name not in taps and not matches(name)]
        region_area = (region[2] - region[0]) * (region[3] - region[1])
        print(f"note  {unit} region {area}: placed cells take {100.0 * cells / region_area:.1f} % of its "
              f"{region_area:.1f} um2 ({cells:.1f} um2 in {len(placed) - len(taps)} cells, "
              f"{len(others)} of them not {' '.join(patterns)}, and {len(taps)} taps)")

    print(f"{'FAIL' if failures else 'PASS'}  floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  unreadable input: {error}")
        sys.exit(2)
