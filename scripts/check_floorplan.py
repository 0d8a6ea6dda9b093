#!/usr/bin/env python3
"""Fluting-DFE floorplan check"""

# Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py ...

import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import pin_plan  # noqa: E402
from floorplan import read_settings  # noqa: E402

UTILIZATION = 46
ASPECT = 1.6
CLEARANCE = 14
CHANNEL = 20
BAND_WIDTH = 4
BAND_PITCH = 12
TOP_LAYER = "M7"
CHAINS = {index: "clk" for index in range(8)} | {8: "reg_clk"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def verdict(name, problems):
    for problem in problems:
        failures.append(f"{name}: {problem}")
    print(f"check_floorplan: {name} {'ok' if not problems else 'FAILED'}", flush=True)
    for problem in problems[:10]:
        print(f"    {problem}")
    if len(problems) > 10:
        print(f"    and {len(problems) - 10} more")


def check_settings(settings):
    wanted = {
        "FLOORPLAN_UTILIZATION": UTILIZATION,
        "FLOORPLAN_ASPECT": ASPECT,
        "MACRO_CLEARANCE": CLEARANCE,
        "BANK_CHANNEL": CHANNEL,
        "M7_BAND_WIDTH": BAND_WIDTH,
        "M7_BAND_PITCH": BAND_PITCH,
    }
    problems = []
    for name, value in wanted.items():
        if name not in settings or float(settings[name]) != value:
            problems.append(f"{name} is {settings.get(name, 'missing')}, the target is {value:g}")
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the target is {TOP_LAYER}")
    verdict("flow settings", problems)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def check_outline(block, stat, settings):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    problems = []
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        fixed = [float(value) for value in settings.get(name, "").split()]
        if len(fixed) != 4 or any(abs(have - want) > 0.0005 for have, want in zip(box, fixed)):
            problems.append(f"{name} is {' '.join(f'{value:g}' for value in box)} in the layout, "
                            f"{settings.get(name, 'missing')} in the settings")
    match = re.search(r"Chip area for (?:top )?module '\\fluting_dfe': ([0-9.]+)", pathlib.Path(stat).read_text())
    if not match:
        problems.append(f"no synthesized area in {stat}")
    else:
        utilization = 100 * float(match[1]) / (width * height)
        print(f"check_floorplan: core {width:.2f} x {height:.2f} um, starting utilization {utilization:.1f}%")
        if abs(utilization - UTILIZATION) > 1:
            problems.append(f"starting utilization {utilization:.1f}%, the target is {UTILIZATION}%")
    if abs(width / height / ASPECT - 1) > 0.03:
        problems.append(f"aspect {width / height:.2f}, the target is {ASPECT}")
    verdict("outline", problems)
    return core


def gap(first, second):
    """Clear distance between two boxes, 0 where they touch or overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return max(dx, dy)


def covered(region, blockages):
    area = (region[2] - region[0]) * (region[3] - region[1])
    inside = 0
    for box in blockages:
        width = min(region[2], box[2]) - max(region[0], box[0])
        height = min(region[3], box[3]) - max(region[1], box[1])
        inside += max(width, 0) * max(height, 0)
    return inside >= 0.99 * area


def check_macros(block, core):
    macros = {inst.getName(): (inst, box_of(block, inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()}
    blockages = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages()]
    problems = []
    for name, (_, box) in macros.items():
        edges = {
            "west": (core[0], box[1], box[0], box[3]),
            "east": (box[2], box[1], core[2], box[3]),
            "south": (box[0], core[1], box[2], box[1]),
            "north": (box[0], box[3], box[2], core[3]),
        }
        for edge, region in edges.items():
            distance = region[2] - region[0] if edge in ("west", "east") else region[3] - region[1]
            if 0.01 < distance < CLEARANCE - 0.01 and not covered(region, blockages):
                problems.append(f"{name} is {distance:.2f} um from the {edge} core edge, an unblocked sliver")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            first, second = macros[name][1], macros[other][1]
            distance = gap(first, second)
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            if overlap_x > 0.01 and overlap_y > 0.01:
                problems.append(f"{name} overlaps {other}")
            elif distance < CLEARANCE - 0.01 and max(overlap_x, overlap_y) > 0:
                problems.append(f"{name} and {other} are {distance:.2f} um apart, less than {CLEARANCE} um")
    verdict("macro keep-outs", problems)
    return macros


def check_orientation(macros, core):
    problems = []
    banks = {bank: [(name, inst, box) for name, (inst, box) in macros.items() if re.search(rf"bank{bank}_ram", name)] for bank in (0, 1)}
    for bank in (0, 1):
        if len(banks[bank]) != 3:
            problems.append(f"bank {bank} has {len(banks[bank])} macros, expected 3")
    if problems:
        verdict("macro orientation", problems)
        return
    column0 = [entry for entry in banks[0] if abs(entry[2][0] - core[0]) < 0.01]
    bank1_x = min(entry[2][0] for entry in banks[1])
    column1 = [entry for entry in banks[1] if abs(entry[2][0] - bank1_x) < 0.01]
    for name, inst, box in column0:
        if inst.getOrient() != "MY":
            problems.append(f"{name} at the west edge is {inst.getOrient()}, its pins must face east (MY)")
    for name, inst, box in column1:
        if inst.getOrient() != "R0":
            problems.append(f"{name} of bank 1 is {inst.getOrient()}, its pins must face west (R0)")
    if len(column0) < 2:
        problems.append("bank 0 does not stand at the west edge of the core")
    if column0 and column1:
        channel = column1[0][2][0] - column0[0][2][2]
        print(f"check_floorplan: bank channel {channel:.2f} um")
        if abs(channel - CHANNEL) > 2:
            problems.append(f"bank channel {channel:.2f} um, the target is about {CHANNEL} um")
    for name, (inst, box) in macros.items():
        if "context_ram" in name:
            if inst.getOrient() != "R0" or abs(box[1] - core[1]) > 0.01:
                problems.append(f"{name} must stand on the south edge facing west (R0), it is {inst.getOrient()} at y {box[1]:.2f}")
        if "param_ram" in name and abs(box[3] - core[3]) > 0.01:
            problems.append(f"{name} must stand on the north edge, its top is at y {box[3]:.2f}")
    verdict("macro orientation", problems)


def check_pins(block):
    die = box_of(block, block.getDieArea())
    planned = {name: (layer, box) for name, _, layer, box in pin_plan.plan((die[2], die[3]))}
    problems = []
    found = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found.add(name)
        if name not in planned:
            problems.append(f"{name} is not in the pin plan")
            continue
        layer, want = planned[name]
        shapes = [(box.getTechLayer().getName(), box_of(block, box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            problems.append(f"{name} is not placed")
        for shape_layer, box in shapes:
            if shape_layer != layer or any(abs(have - plan) > 0.0005 for have, plan in zip(box, want)):
                problems.append(f"{name} is on {shape_layer} at {' '.join(f'{value:.3f}' for value in box)}, "
                                f"the plan puts it on {layer} at {' '.join(f'{value:.3f}' for value in want)}")
        if len(shapes) > 1:
            problems.append(f"{name} has {len(shapes)} shapes, the plan gives one")
    for name in sorted(set(planned) - found):
        problems.append(f"{name} of the pin plan is not a port of the design")
    print(f"check_floorplan: {len(found)} signal pins against {len(planned)} in the pin plan")
    verdict("pin plan", problems)


def check_bands(block):
    die = box_of(block, block.getDieArea())
    bands = []
    left = die[0]
    while left < die[2] - 0.01:
        bands.append((left, min(left + BAND_WIDTH, die[2])))
        left += BAND_PITCH
    obstructions = [box_of(block, item.getBBox()) for item in block.getObstructions()
                    if item.getBBox().getTechLayer() and item.getBBox().getTechLayer().getName() == TOP_LAYER]
    problems = []
    for start, end in bands:
        if not covered((start, die[1], end, die[3]), obstructions):
            problems.append(f"the M7 band from x {start:.2f} to {end:.2f} um has no routing blockage")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is None:
                    continue
                if LAYERS.index(layer.getName()) > LAYERS.index(TOP_LAYER):
                    problems.append(f"{net.getName()} has a shape on {layer.getName()}")
                elif layer.getName() == TOP_LAYER:
                    shape = box_of(block, wire)
                    for start, end in bands:
                        if shape[0] < end - 0.001 and shape[2] > start + 0.001:
                            problems.append(f"{net.getName()} has an M7 shape at x {shape[0]:.3f} in the band at {start:.2f}")
    routed = 0
    for net, layer, low, high in routed_spans(block):
        routed += 1
        if LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            problems.append(f"{net} is routed on {layer}")
        elif layer == TOP_LAYER:
            for start, end in bands:
                if start - 0.03 < high and low < end + 0.03:
                    problems.append(f"{net} is routed on M7 from x {low:.3f} to {high:.3f} in the band at {start:.2f}")
    print(f"check_floorplan: {len(bands)} M7 bands of {BAND_WIDTH} um every {BAND_PITCH} um, "
          f"{routed} routed wire spans {'read' if routed else '(no signal routing yet)'}")
    verdict("M7 reservation", problems)


def routed_spans(block):
    """Each point, segment and via of the signal routing, with its net, its
    layer and the x extent in um that it covers, so that a wrong-way jog
    across a band is seen as well as a wire inside one."""
    ends = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    vias = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        x = None
        previous = None
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in starts:
                previous = None
            elif opcode in ends:
                x = microns(block, decoder.getPoint()[0])
                layer = decoder.getLayer().getName()
                low, high = x, x
                if previous is not None and previous[0] == layer:
                    low, high = min(x, previous[1]), max(x, previous[1])
                yield net.getName(), layer, low, high
                previous = (layer, x)
            elif opcode in vias and x is not None:
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                yield net.getName(), via.getTopLayer().getName(), x, x
                previous = None
            opcode = decoder.next()


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def unbuffered(net):
    """The net that a chain of buffers repeats."""
    for _ in range(64):
        if net is None:
            return None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"BUF|HB", drivers[0].getInst().getMaster().getName()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def same(first, second):
    first, second = unbuffered(first), unbuffered(second)
    return first is not None and second is not None and first.getName() == second.getName()


def check_chains(block, chains_file):
    problems = []
    chains = {}
    for line in pathlib.Path(chains_file).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        index, clock, position, name = line.split()
        chains.setdefault(int(index), []).append((clock, int(position), name))
    if sorted(chains) != sorted(CHAINS):
        problems.append(f"chains {sorted(chains)}, expected {sorted(CHAINS)}")
    listed = set()
    for index, entries in sorted(chains.items()):
        expected = CHAINS.get(index)
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        for clock, position, name in sorted(entries, key=lambda entry: entry[1]):
            inst = block.findInst(name)
            if inst is None:
                problems.append(f"chain {index}: {name} is not in the design")
                break
            listed.add(name)
            if clock != expected or clock_port(inst.findITerm("CLK")) != expected:
                problems.append(f"chain {index}: {name} is not clocked by {expected}")
            if not same(inst.findITerm("SI").getNet(), net):
                problems.append(f"chain {index}: {name} at {position} is not stitched to the stage before")
            net = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{index}]").getNet()
        if not same(out, net):
            problems.append(f"chain {index}: scan_out[{index}] is not driven by its last stage")
        if entries and "first_stage" in entries[-1][2]:
            problems.append(f"chain {index} ends on a synchronizer's first stage")
        print(f"check_floorplan: chain {index} on {expected} has {len(entries)} flops")
    scan = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    if scan - listed:
        problems.append(f"{len(scan - listed)} scan flops are in no chain")
    verdict("scan chains", problems)


def main():
    parser = argparse.ArgumentParser(description="Check the placed design and the flow settings against the floorplan and scan targets.")
    parser.add_argument("--config", required=True, nargs="+", help="flow settings (flow/config.mk and flow/layout.mk)")
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--stat", required=True, help="synthesis statistics with the chip area")
    parser.add_argument("--chains", required=True, help="scan chain order written by the flow")
    args = parser.parse_args()

    settings = read_settings(args.config)
    check_settings(settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    core = check_outline(block, args.stat, settings)
    macros = check_macros(block, core)
    check_orientation(macros, core)
    check_pins(block)
    check_bands(block)
    check_chains(block, args.chains)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: design and settings meet the floorplan and scan targets")


if __name__ == "__main__":
    main()
