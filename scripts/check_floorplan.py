#!/usr/bin/env python3
# Floorplan and scan check of a placed database, run under openroad -python
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import odb

ASPECT = 4.0
UTILISATION = 53.0
PLACEMENT_GROWTH = 8.0
MIN_JOINT = 5.0
GAP_KEEPOUT = 10.0
PIN_HALO = 30.0
MIN_GAP = 300.0
TOLERANCE = 0.5

NORTH_ROW = ["u_obs_bank0", "u_belief_p0_h0", "gap", "u_belief_p0_h1", "u_obs_bank1"]
SOUTH_ROW = ["u_path_mem", "u_belief_p1_h0", "u_frame_buf0", "gap", "u_frame_buf1", "u_belief_p1_h1"]
MASTERS = {
    "u_frame_buf": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_obs_bank": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_belief": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_path_mem": "RM_IHPSG13_1P_64x64_c2_bm_bist",
}
PIN_SIDES = {
    "south": [r"s_axis_sample_.*", r"path_list_.*"],
    "north": [r"m_axis_llr_.*"],
    "east": [r"ring_in_.*", r"ring_out_.*"],
    "west": [r"core_clk", r"ring_clk", r"core_rst_n", r"ring_rst_n", r"scan_.*"],
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
FEED_PITCH = 120.0
FEED_OFFSET = {"VDD": 30.0, "VSS": 90.0}
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
SYNCHRONISER_PATTERNS = ["*_sync/stage1*", "*_reset/stages*"]
CLOCK_GATES = r"sg13g2_s?lgcp_\d+"
# Useful skew at CTS puts delay cells into the clock tree
CLOCK_BUFFERS = r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)"
SCAN_BUFFERS = r"sg13g2_(buf_\d+|dlygate4sd\d_1)"


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, name, detail=""):
        if ok:
            self.passes += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failures += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


def macro_pin_centre(block, inst):
    xs, ys = [], []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND") or not mterm.getName().startswith("A_"):
            continue
        box = iterm.getBBox()
        xs.append(microns(block, (box.xMin() + box.xMax()) / 2))
        ys.append(microns(block, (box.yMin() + box.yMax()) / 2))
    return sum(xs) / len(xs), sum(ys) / len(ys)


def check_outline(report, block, core, cell_area, macro_area, macro_widths):
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(abs(width / height - ASPECT) <= 0.02 * ASPECT, "outline aspect",
                 f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1")

    # The floorplan sizes the core from the netlist with scan flops and records
    # the utilisation it used. Placement then adds buffers and tie cells, so the
    # placed figure gets its own margin.
    row_limit = max(
        sum(macro_widths[unit] for unit in row if unit != "gap")
        + MIN_JOINT * (len(row) - 3) + 2 * GAP_KEEPOUT + MIN_GAP
        for row in (NORTH_ROW, SOUTH_ROW))
    report.check(width >= row_limit, "core width", f"{width:.0f} um, macro rows need {row_limit:.0f} um")
    planned = odb.dbDoubleProperty.find(block, "floorplan_utilisation")
    if planned is None:
        report.check(False, "floorplan utilisation", "not recorded in the database")
    elif width <= row_limit + 20.0:
        report.check(planned.getValue() <= UTILISATION + 0.5, "floorplan utilisation",
                     f"{planned.getValue():.1f}%, core set by the macro rows")
    else:
        report.check(abs(planned.getValue() - UTILISATION) <= 0.5, "floorplan utilisation",
                     f"{planned.getValue():.1f}% against {UTILISATION:.0f}%")
    placed = 100.0 * (cell_area + macro_area) / (width * height)
    report.check(placed <= UTILISATION + PLACEMENT_GROWTH, "placed utilisation",
                 f"{placed:.1f}%, at most {UTILISATION + PLACEMENT_GROWTH:.0f}%")


def check_macros(report, block, core, macros):
    expected = [unit for unit in NORTH_ROW + SOUTH_ROW if unit != "gap"]
    found = sorted(macros)
    report.check(found == sorted(expected), "macro set", ", ".join(found))
    if found != sorted(expected):
        return

    middle = (core[1] + core[3]) / 2
    for unit, inst in sorted(macros.items()):
        problems = []
        master = inst.getMaster().getName()
        prefix = next(p for p in MASTERS if unit.startswith(p))
        if master != MASTERS[prefix]:
            problems.append(f"master {master}")
        box = box_um(block, inst.getBBox())
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 \
                or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            problems.append("outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        north = unit in NORTH_ROW
        centre_y = (box[1] + box[3]) / 2
        if (centre_y > middle) != north:
            problems.append("in the wrong row")
        orient = inst.getOrient()
        if orient != ("R0" if north else "MX"):
            problems.append(f"orientation {orient}")
        _, pin_y = macro_pin_centre(block, inst)
        if (pin_y > centre_y) == north:
            problems.append("pins face away from the band")
        row = "north" if north else "south"
        report.check(not problems, f"macro {unit}",
                     "; ".join(problems) if problems else f"{master} {row} {orient} at ({box[0]:.2f}, {box[1]:.2f})")

    for row in (NORTH_ROW, SOUTH_ROW):
        units = [unit for unit in row if unit != "gap"]
        by_x = sorted(units, key=lambda unit: macros[unit].getBBox().xMin())
        report.check(by_x == units, "macro order", " ".join(by_x))

    names = list(macros)
    closest = min(
        (distance(box_um(block, macros[a].getBBox()), box_um(block, macros[b].getBBox())), a, b)
        for i, a in enumerate(names) for b in names[i + 1:])
    report.check(closest[0] >= MIN_JOINT, "macro spacing",
                 f"closest {closest[0]:.2f} um between {closest[1]} and {closest[2]}")


def keepout_boxes(block, core, macros):
    boxes = {}
    for unit, inst in macros.items():
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        if x1 > core[0] + 0.01:
            x1 -= GAP_KEEPOUT - TOLERANCE
        if x2 < core[2] - 0.01:
            x2 += GAP_KEEPOUT - TOLERANCE
        if unit in NORTH_ROW:
            y1 -= PIN_HALO - TOLERANCE
        else:
            y2 += PIN_HALO - TOLERANCE
        boxes[unit] = (x1, y1, x2, y2)
    return boxes


def check_keepouts(report, block, core, macros, cells):
    for unit, keepout in keepout_boxes(block, core, macros).items():
        intruders = [inst.getName() for inst in cells
                     if overlaps(box_um(block, inst.getBBox()), keepout)]
        report.check(not intruders, f"keep-out {unit}",
                     f"{len(intruders)} cells inside, first {intruders[0]}" if intruders else "clear")


def gap_span(block, macros, row, core):
    split = row.index("gap")
    west = [box_um(block, macros[unit].getBBox())[2] for unit in row[:split]]
    east = [box_um(block, macros[unit].getBBox())[0] for unit in row[split + 1:]]
    return (max(west, default=core[0]), min(east, default=core[2]))


def check_pins(report, block, die, core, macros):
    south_gap = gap_span(block, macros, SOUTH_ROW, core)
    north_gap = gap_span(block, macros, NORTH_ROW, core)
    report.check(south_gap[1] - south_gap[0] >= MIN_GAP, "south gap",
                 f"{south_gap[0]:.1f} to {south_gap[1]:.1f} um")
    report.check(north_gap[1] - north_gap[0] >= MIN_GAP, "north gap",
                 f"{north_gap[0]:.1f} to {north_gap[1]:.1f} um")

    wrong = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for s, patterns in PIN_SIDES.items()
                     if any(re.fullmatch(p, name) for p in patterns)), None)
        pins = bterm.getBPins()
        if side is None or not pins:
            wrong.append(f"{name} (no side)" if side is None else f"{name} (unplaced)")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layers.add(shape.getTechLayer().getName())
                x1, y1, x2, y2 = box_um(block, shape)
                centre_x = (x1 + x2) / 2
                centre_y = (y1 + y2) / 2
                on_side = {
                    "south": y1 <= die[1] + 0.01 and south_gap[0] <= centre_x <= south_gap[1],
                    "north": y2 >= die[3] - 0.01 and north_gap[0] <= centre_x <= north_gap[1],
                    "east": x2 >= die[2] - 0.01 and core[1] <= centre_y <= core[3],
                    "west": x1 <= die[0] + 0.01 and core[1] <= centre_y <= core[3],
                }[side]
                if not on_side:
                    wrong.append(f"{name} ({side})")
        count += 1
    report.check(not wrong, "pin sides",
                 f"{count} pins placed" if not wrong else f"{len(wrong)} misplaced: {', '.join(wrong[:6])}")
    report.check(layers <= set(SIGNAL_LAYERS), "pin layers", " ".join(sorted(layers)))


def check_layers(report, block, limits, flow):
    # Limits and flow settings
    routing = limits.get("routing", {})
    report.check(routing.get("top_layer") == SIGNAL_LAYERS[-1], "signal top layer in limits",
                 str(routing.get("top_layer")))
    report.check(routing.get("top_supply_layer") == SUPPLY_LAYERS[-1], "supply top layer in limits",
                 str(routing.get("top_supply_layer")))

    common = (flow / "common.tcl").read_text()
    match = re.search(r"set signal_layers \{(\w+) (\w+)\}", common)
    flow_top = match.group(2) if match else None
    report.check(flow_top == SIGNAL_LAYERS[-1], "flow signal layers",
                 f"{match.group(1)} to {match.group(2)}" if match else f"not found in {flow / 'common.tcl'}")

    # Supply wires
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
    report.check(supply_layers == set(SUPPLY_LAYERS), "supply layers", " ".join(sorted(supply_layers)))

    # Signal wires
    signal_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                signal_layers.add(layer.getName())
    report.check(signal_layers <= set(SIGNAL_LAYERS), "signal wire layers",
                 " ".join(sorted(signal_layers)) if signal_layers else "no signal wires yet")

    # Supply pins
    supply_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_pins[bterm.getName()] = {
                shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
    report.check(set(supply_pins) == {"VDD", "VSS"} and all(
        layers == {"TopMetal1"} for layers in supply_pins.values()), "supply pins",
        ", ".join(f"{net} on {' '.join(sorted(layers))}" for net, layers in supply_pins.items()))


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getName() != ("VDD" if kind == "POWER" else "VSS"):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check(not loose, "supply connections", "every supply pin on VDD or VSS" if not loose
                 else f"{len(loose)} unconnected, first {loose[0]}")


def straps(block, net_name):
    net = block.findNet(net_name)
    found = []
    if net is None:
        return found
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1":
                found.append(box_um(block, shape))
    return found


def check_sources(report, block, config):
    sources = config.get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        strap_boxes = straps(block, net)
        off = [p for p in points if not (p[0] == "TopMetal1" and any(
            b[0] <= p[1] <= b[2] and b[1] <= p[2] <= b[3] for b in strap_boxes))]
        report.check(points and not off, f"power sources {net}",
                     f"{len(points)} points on {len(strap_boxes)} straps" if not off
                     else f"{len(off)} of {len(points)} off the straps, first {off[0]}" if points
                     else "none listed")


def print_sources(block, die):
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x1, y1, x2, y2 in sorted(straps(block, net)):
            points = []
            y = FEED_OFFSET[net]
            while y < die[3]:
                if y1 <= y <= y2:
                    points.append(f'["TopMetal1", {(x1 + x2) / 2:.2f}, {y:.1f}]')
                y += FEED_PITCH
            print("    " + ", ".join(points) + ",")
        print("]")


def check_scan(report, block, cells, required):
    flops = [inst for inst in cells if inst.getMaster().isSequential()
             and not inst.getMaster().getName().startswith("sg13g2_slgcp")
             and not inst.getMaster().getName().startswith("sg13g2_lgcp")]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCE") is None]
    report.check(flops and not plain, "scan flops",
                 f"{len(flops)} flops, all scan" if not plain else f"{len(plain)} without scan, first {plain[0]}")

    # Follow scan_en through port and repair buffers
    enable_nets = {block.findBTerm("scan_en").getNet().getName()}
    frontier = list(enable_nets)
    while frontier:
        net = block.findNet(frontier.pop())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None \
                            and output.getNet().getName() not in enable_nets:
                        enable_nets.add(output.getNet().getName())
                        frontier.append(output.getNet().getName())
    loose = [inst.getName() for inst in flops if inst.findITerm("SCE") is not None
             and (inst.findITerm("SCE").getNet() is None
                  or inst.findITerm("SCE").getNet().getName() not in enable_nets)]
    report.check(not loose, "scan enable", "every scan flop on scan_en" if not loose
                 else f"{len(loose)} not on scan_en, first {loose[0]}")

    ports = {bterm.getName() for bterm in block.getBTerms()}
    expected = {f"scan_{d}[{i}]" for d in ("in", "out") for i in range(8)}
    report.check(expected <= ports, "scan ports", "scan_in[7:0] and scan_out[7:0]")

    stitched = [inst for inst in flops if inst.findITerm("SCD") is not None
                and inst.findITerm("SCD").getNet() is not None]
    if stitched:
        check_chains(report, block, [inst for inst in flops if inst.findITerm("SCE") is not None])
    elif required:
        report.check(False, "scan chains", "no scan data pin connected, the database is not stitched")
    else:
        report.note("scan chains", "not stitched at this stage, so chain count, clock domains and ends are not checked")


def read_flow_file(report, path):
    try:
        return path.read_text()
    except OSError as error:
        report.check(False, f"flow settings {path.name}", f"cannot read {path}: {error.strerror}")
        return None


def flow_line(text, pattern):
    # A setting given twice counts as not found, because the later one wins in Tcl
    matches = list(re.finditer(pattern, text, re.M))
    return matches[0] if len(matches) == 1 else None


def check_scan_settings(report, flow):
    scan = read_flow_file(report, flow / "scan.tcl")
    stitch = read_flow_file(report, flow / "stitch.tcl")
    if scan is None or stitch is None:
        return

    # Scan replacement
    match = flow_line(scan, r"^\s*set_dft_config\s+(.*?)\s*$")
    options = dict(re.findall(r"-(\w+)\s+(\S+)", match.group(1))) if match else {}
    max_chains = options.get("max_chains")
    if match is None:
        report.check(False, "dft settings", f"no single set_dft_config line in {flow / 'scan.tcl'}")
    else:
        ok = max_chains == str(len(CHAIN_CLOCKS)) and options.get("clock_mixing") == "no_mix"
        report.check(ok, "dft settings", match.group(1) if ok
                     else f"{match.group(1)}, want -max_chains {len(CHAIN_CLOCKS)} -clock_mixing no_mix")

    # Clock ports of the two flop groups
    core = flow_line(stitch, r"^\s*set core_nets \[list \[\[\$block findBTerm (\S+)\] getNet\]\]")
    ring = flow_line(stitch, r"^\s*set ring_net \[\[\$block findBTerm (\S+)\] getNet\]")
    if core is None or ring is None:
        report.check(False, "stitch clock ports", f"core_nets or ring_net line not found in {flow / 'stitch.tcl'}")
    else:
        report.check((core.group(1), ring.group(1)) == ("core_clk", "ring_clk"), "stitch clock ports",
                     f"core_flops from {core.group(1)}, ring_flops from {ring.group(1)}")

    # Chains built from each group
    count = flow_line(stitch, r"^\s*set core_chain_count (\S+)\s*$")
    loop = flow_line(stitch, r"^\s*for \{set chain 0\} \{\$chain < \$core_chain_count\}")
    slices = flow_line(stitch, r"^\s*foreach inst \$core_flops \{\s*lappend by_x ")
    appends = re.findall(r"^\s*lappend chains (.+?)\s*$", stitch, re.M)
    if count is None or not count.group(1).isdigit() or loop is None or slices is None \
            or appends.count("[snake $slice]") != 1:
        report.check(False, "stitch chain count",
                     f"core_chain_count, its loop or the slicing of core_flops not found in {flow / 'stitch.tcl'}")
    else:
        core_chains = int(count.group(1))
        ring_chains = appends.count("[snake $ring_flops]")
        others = [line for line in appends if line not in ("[snake $slice]", "[snake $ring_flops]")]
        wanted = (CHAIN_CLOCKS.count("core_clk"), CHAIN_CLOCKS.count("ring_clk"))
        ok = (core_chains, ring_chains) == wanted and not others and str(core_chains + ring_chains) == max_chains
        report.check(ok, "stitch chain count", f"{core_chains} of core_flops and {ring_chains} of ring_flops"
                     + (f", also {' '.join(others)}" if others else "")
                     + ("" if ok else f", want {wanted[0]} and {wanted[1]} within -max_chains {max_chains}"))

    # Chain headers and synchroniser ends
    names = flow_line(stitch, r"^\s*set clock_names \{([^}]*)\}")
    if names is None:
        report.check(False, "stitch chain clocks", f"no single clock_names line in {flow / 'stitch.tcl'}")
    else:
        report.check(names.group(1).split() == CHAIN_CLOCKS, "stitch chain clocks", names.group(1))
    patterns = flow_line(stitch, r"^\s*set synchroniser_patterns \{([^}]*)\}")
    if patterns is None:
        report.check(False, "stitch synchroniser patterns",
                     f"no single synchroniser_patterns line in {flow / 'stitch.tcl'}")
    else:
        report.check(sorted(patterns.group(1).split()) == sorted(SYNCHRONISER_PATTERNS),
                     "stitch synchroniser patterns", patterns.group(1))


def clock_source(net, sources):
    path = []
    while True:
        if net is None:
            source = "no clock net"
            break
        name = net.getName()
        if name in sources:
            source = sources[name]
            break
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            source = ports[0]
            break
        if name in path:
            source = f"a loop through {name}"
            break
        path.append(name)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            source = f"{name} with {len(drivers)} drivers"
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.fullmatch(CLOCK_GATES, master):
            net = inst.findITerm("CLK").getNet()
        elif re.fullmatch(CLOCK_BUFFERS, master):
            net = inst.findITerm("A").getNet()
        else:
            source = f"{inst.getName()} ({master})"
            break
    for name in path:
        sources[name] = source
    return source


def scan_loads(net):
    loads = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                loads.append(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                loads.append(inst)
            elif re.fullmatch(SCAN_BUFFERS, inst.getMaster().getName()):
                frontier += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return loads


def follow_chain(block, index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        return [], None, f"no port scan_in[{index}]"
    net = bterm.getNet()
    chain = []
    seen = set()
    while True:
        loads = scan_loads(net)
        after = chain[-1].getName() if chain else f"scan_in[{index}]"
        if len(loads) != 1:
            return chain, None, f"{len(loads)} scan loads after {after}"
        if isinstance(loads[0], str):
            return chain, loads[0], None
        inst = loads[0]
        if inst.getName() in seen:
            return chain, None, f"loops back to {inst.getName()}"
        chain.append(inst)
        seen.add(inst.getName())
        output = inst.findITerm("Q")
        net = output.getNet() if output is not None else None


def check_chains(report, block, flops):
    sources = {}
    domains = []
    members = {inst.getName(): 0 for inst in flops}
    complete = 0
    for index in range(len(CHAIN_CLOCKS)):
        chain, end, problem = follow_chain(block, index)
        problems = [problem] if problem else []
        if end is not None:
            complete += 1
            if end != f"scan_out[{index}]":
                problems.append(f"ends at {end}")

        clocks = {}
        for inst in chain:
            clock = clock_source(inst.findITerm("CLK").getNet(), sources)
            clocks.setdefault(clock, []).append(inst.getName())
            if inst.getName() in members:
                members[inst.getName()] += 1
        if not chain:
            domains.append("empty")
            problems.append("no flops")
        elif len(clocks) == 1 and next(iter(clocks)) in CHAIN_CLOCKS:
            domains.append(next(iter(clocks)))
        else:
            domains.append("mixed" if len(clocks) > 1 else "off the clock ports")
            ranked = sorted(clocks.items(), key=lambda item: -len(item[1]))
            problems.append("clocked from " + ", ".join(
                f"{clock} ({len(names)}, first {names[0]})" for clock, names in ranked[:3])
                + (f" and {len(ranked) - 3} more sources" if len(ranked) > 3 else ""))

        last = chain[-1].getName() if chain else None
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in SYNCHRONISER_PATTERNS):
            problems.append(f"ends on synchroniser stage {last}")
        report.check(not problems, f"scan chain {index}", "; ".join(problems) if problems else
                     f"{len(chain)} flops on {domains[-1]}, scan_in[{index}] to {end}, ends on {last}")

    report.check(complete == len(CHAIN_CLOCKS), "scan chain count",
                 f"{complete} of {len(CHAIN_CLOCKS)} scan inputs reach a scan output")
    counts = {clock: domains.count(clock) for clock in sorted(set(domains))}
    wanted = {clock: CHAIN_CLOCKS.count(clock) for clock in sorted(set(CHAIN_CLOCKS))}
    report.check(counts == wanted, "scan chain clocks",
                 ", ".join(f"{count} on {clock}" if clock in wanted else f"{count} {clock}"
                           for clock, count in counts.items()))

    missing = [name for name, count in members.items() if count == 0]
    repeated = [name for name, count in members.items() if count > 1]
    report.check(not missing and not repeated, "scan chain cover",
                 f"{len(members)} scan flops, each on one chain" if not missing and not repeated
                 else "; ".join(([f"{len(missing)} on no chain, first {missing[0]}"] if missing else [])
                                + ([f"{len(repeated)} on two chains, first {repeated[0]}"] if repeated else [])))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed otfs_demod")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="signoff/otfs_demod.common.toml")
    parser.add_argument("--limits", default="signoff/otfs_demod.limits.toml")
    parser.add_argument("--flow", type=Path, default=Path("flow"), help="folder of the stage scripts")
    parser.add_argument("--stitched", action="store_true", help="require stitched chains and check them")
    parser.add_argument("--sources", action="store_true", help="print the feed points of the placed straps")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not Path(args.odb).is_file() or odb.read_db(db, args.odb) is None:
        print(f"FAIL cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    if args.sources:
        print_sources(block, die)
        return 0

    report = Report()
    macros = {}
    cells = []
    cell_area = 0.0
    macro_area = 0.0
    macro_widths = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            unit = (inst.getName().split("/")[-2:])[0]
            macros[unit] = inst
            macro_area += area
            macro_widths[unit] = microns(block, master.getWidth())
        elif not master.isFiller():
            cells.append(inst)
            cell_area += area

    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    report.check(not unplaced, "cells placed", f"{len(cells)} cells" if not unplaced
                 else f"{len(unplaced)} unplaced, first {unplaced[0]}")

    check_macros(report, block, core, macros)
    if sorted(macros) == sorted(u for u in NORTH_ROW + SOUTH_ROW if u != "gap"):
        check_outline(report, block, core, cell_area, macro_area, macro_widths)
        check_keepouts(report, block, core, macros, cells)
        check_pins(report, block, die, core, macros)
    check_layers(report, block, tomllib.loads(Path(args.limits).read_text()), args.flow)
    check_supplies(report, block)
    check_sources(report, block, tomllib.loads(Path(args.config).read_text()))
    check_scan_settings(report, args.flow)
    check_scan(report, block, cells, args.stitched)

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
