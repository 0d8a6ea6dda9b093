#!/usr/bin/env python3
"""Fluting-DFE abstract check"""

# Run inside OpenROAD: openroad -python -exit scripts/check_lef.py ...

import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_settings  # noqa: E402

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"
TOP_LAYER = "M7"
LOWER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOLERANCE = 0.0005

failures = []


def verdict(name, problems):
    for problem in problems[:20]:
        print(f"    {problem}")
    if len(problems) > 20:
        print(f"    and {len(problems) - 20} more")
    print(f"check_lef: {name} {'FAIL' if problems else 'PASS'}", flush=True)
    if problems:
        failures.append(name)


def microns(value, units):
    return round(value / units, 4)


def box_of(box, units):
    return (microns(box.xMin(), units), microns(box.yMin(), units), microns(box.xMax(), units), microns(box.yMax(), units))


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def inside(point, boxes):
    return any(box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE
               for box in boxes)


def covered(region, boxes):
    """Whether the boxes cover the region, slab by slab"""
    edges = sorted({region[0], region[2]} | {box[0] for box in boxes if region[0] < box[0] < region[2]}
                   | {box[2] for box in boxes if region[0] < box[2] < region[2]})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left + TOLERANCE and box[2] >= right - TOLERANCE)
        reached = region[1]
        for low, high in spans:
            if low > reached + TOLERANCE:
                break
            reached = max(reached, high)
        if reached < region[3] - TOLERANCE:
            return False
    return True


def layout_pins(block, units):
    pins = {}
    for bterm in block.getBTerms():
        shapes = sorted((box.getTechLayer().getName(), box_of(box, units))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
    return pins


def abstract_pins(master, units):
    pins = {}
    for mterm in master.getMTerms():
        shapes = sorted((box.getTechLayer().getName(), box_of(box, units))
                        for mpin in mterm.getMPins() for box in mpin.getGeometry())
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)
    return pins


def routed_points(block, units):
    """Each point and via of the signal routing with its net and layer"""
    ends = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    vias = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in ends:
                point = (microns(decoder.getPoint()[0], units), microns(decoder.getPoint()[1], units))
                yield net.getName(), decoder.getLayer().getName(), point
            elif opcode in vias and point is not None:
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                yield net.getName(), via.getTopLayer().getName(), point
            opcode = decoder.next()


def main():
    parser = argparse.ArgumentParser(description="Hold the block's LEF abstract to its final layout.")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--config", required=True, nargs="+", help="flow settings with the M7 bands")
    parser.add_argument("--tech-lef", default=PLATFORM_LEF, help="technology LEF")
    args = parser.parse_args()

    for path in (args.db, args.lef, args.tech_lef, *args.config):
        if not pathlib.Path(path).is_file():
            print(f"check_lef: {path} does not exist")
            print("check_lef: FAIL, cannot run")
            sys.exit(1)
    settings = read_settings(args.config)
    band_width = float(settings["M7_BAND_WIDTH"])
    band_pitch = float(settings["M7_BAND_PITCH"])

    # Read the layout
    layout = odb.dbDatabase.create()
    odb.read_db(layout, args.db)
    block = layout.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), units)
    print(f"check_lef: layout {block.getName()}, die {die}, {len(block.getBTerms())} ports", flush=True)

    # Read the abstract with the kit's technology
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    library = odb.read_lef(abstract, args.lef)
    masters = list(library.getMasters()) if library else []
    header = pathlib.Path(args.lef).read_text().splitlines()[:1]
    if len(masters) != 1:
        print(f"check_lef: {args.lef} holds {len(masters)} macros, not one")
        print("check_lef: FAIL, cannot run")
        sys.exit(1)
    master = masters[0]
    lef_units = abstract.getTech().getDbUnitsPerMicron()
    print(f"check_lef: abstract {master.getName()}, class {master.getType()}, "
          f"{len(master.getMTerms())} pins", flush=True)

    # Name, class, outline and origin
    problems = []
    if master.getName() != block.getName():
        problems.append(f"the abstract is {master.getName()}, the layout {block.getName()}")
    if master.getType() != "BLOCK":
        problems.append(f"the abstract's class is {master.getType()}, not BLOCK")
    size = (microns(master.getWidth(), lef_units), microns(master.getHeight(), lef_units))
    if abs(size[0] - (die[2] - die[0])) > TOLERANCE or abs(size[1] - (die[3] - die[1])) > TOLERANCE:
        problems.append(f"the abstract is {size[0]} x {size[1]} um, the die {die[2] - die[0]} x {die[3] - die[1]} um")
    origin = master.getOrigin()
    origin = (microns(origin[0], lef_units), microns(origin[1], lef_units))
    if abs(origin[0] + die[0]) > TOLERANCE or abs(origin[1] + die[1]) > TOLERANCE:
        problems.append(f"the abstract's origin is {origin}, the die's corner {die[:2]}")
    if not header or "Generated by" not in header[0]:
        problems.append("the first line does not say that the file is generated and by which script")
    print(f"check_lef: outline {size[0]} x {size[1]} um, origin {origin}")
    verdict("outline", problems)

    # Pins, their directions, uses and shapes
    problems = []
    expected = layout_pins(block, units)
    found = abstract_pins(master, lef_units)
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name} is a port of the layout and no pin of the abstract")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} is a pin of the abstract and no port of the layout")
    for name in sorted(set(expected) & set(found)):
        direction, use, shapes = expected[name]
        if found[name][0] != direction:
            problems.append(f"{name} is {found[name][0]} in the abstract and {direction} in the layout")
        if found[name][1] != use:
            problems.append(f"{name} has use {found[name][1]} in the abstract and {use} in the layout")
        if found[name][2] != shapes:
            problems.append(f"{name} has {len(found[name][2])} shapes in the abstract, not the layout's {len(shapes)} "
                            f"(first {found[name][2][:1]} against {shapes[:1]})")
    supplies = [name for name, (_, use, _) in found.items() if use in ("POWER", "GROUND")]
    print(f"check_lef: {len(found)} pins against {len(expected)} ports, supply pins {', '.join(sorted(supplies))}")
    verdict("pins", problems)

    # Obstructions: lower layers whole, M7 bands open
    problems = []
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(box_of(box, lef_units))
    for layer in LOWER_LAYERS:
        if not covered(die, obstructions.get(layer, [])):
            problems.append(f"{layer} is not obstructed over the whole block")
    above = [layer for layer in obstructions if layer not in LOWER_LAYERS + [TOP_LAYER]]
    for layer in above:
        problems.append(f"the abstract obstructs {layer}, above the block's top layer {TOP_LAYER}")
    reserved = []
    left = die[0]
    while left < die[2] - TOLERANCE:
        reserved.append((left, die[1], min(left + band_width, die[2]), die[3]))
        left += band_pitch
    top_pins = [(name, box) for name, (_, _, shapes) in found.items() for layer, box in shapes if layer == TOP_LAYER]
    for band in reserved:
        for box in obstructions.get(TOP_LAYER, []):
            if overlaps(box, band):
                problems.append(f"an {TOP_LAYER} obstruction {box} lies in the band from x {band[0]} to {band[2]} um")
        for name, box in top_pins:
            if overlaps(box, band):
                problems.append(f"pin {name} has an {TOP_LAYER} shape {box} in the band from x {band[0]} to {band[2]} um")
    print(f"check_lef: {len(reserved)} {TOP_LAYER} bands of {band_width:g} um every {band_pitch:g} um, "
          f"{len(obstructions.get(TOP_LAYER, []))} {TOP_LAYER} obstructions")
    verdict("obstructions and bands", problems)

    # Every M7 shape of the layout under an obstruction or its own pin
    problems = []
    blocked = obstructions.get(TOP_LAYER, [])
    counted = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != TOP_LAYER:
                    continue
                counted += 1
                shape = box_of(wire, units)
                own = [box for layer, box in found.get(net.getName(), (0, 0, []))[2] if layer == TOP_LAYER]
                if not covered(shape, blocked + own):
                    problems.append(f"{net.getName()} has an {TOP_LAYER} shape {shape} outside the obstructions and its pins")
    for name, layer, point in routed_points(block, units):
        if layer != TOP_LAYER:
            continue
        counted += 1
        if not inside(point, blocked):
            problems.append(f"{name} is routed on {TOP_LAYER} at {point}, outside the obstructions")
    print(f"check_lef: {counted} {TOP_LAYER} supply shapes and signal route points of the layout read")
    verdict("layout covered", problems)

    if failures:
        print(f"check_lef FAIL: {', '.join(failures)}")
        sys.exit(1)
    print(f"check_lef PASS: {args.lef} holds to the layout's outline and pins and leaves every {TOP_LAYER} band open")


if __name__ == "__main__":
    main()
