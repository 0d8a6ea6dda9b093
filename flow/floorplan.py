#!/usr/bin/env python3
"""Fluting-DFE floorplan"""

import argparse
import math
import pathlib
import re

import pin_plan


def read_settings(paths):
    settings = {}
    for line in "\n".join(pathlib.Path(path).read_text() for path in paths).splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def synthesized_area(report, top):
    text = pathlib.Path(report).read_text()
    match = re.search(r"Chip area for (?:top )?module '\\%s': ([0-9.]+)" % re.escape(top), text)
    if not match:
        raise SystemExit(f"floorplan: no chip area for {top} in {report}")
    return float(match[1])


def macro_size(lef_dir, master):
    text = (pathlib.Path(lef_dir) / f"{master}.lef").read_text()
    match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    return float(match[1]), float(match[2])


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan scripts of the physical flow.")
    parser.add_argument("--config", required=True, nargs="+", help="flow settings (flow/config.mk and flow/layout.mk)")
    parser.add_argument("--stat", required=True, help="synthesis statistics with the chip area")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF files")
    parser.add_argument("--out", required=True, help="folder for the generated Tcl")
    args = parser.parse_args()

    settings = read_settings(args.config)
    top = settings["DESIGN_NAME"]
    utilization = float(settings["FLOORPLAN_UTILIZATION"])
    channel = float(settings["BANK_CHANNEL"])
    clearance = float(settings["MACRO_CLEARANCE"])
    band_width = float(settings["M7_BAND_WIDTH"])
    band_pitch = float(settings["M7_BAND_PITCH"])

    # Check the fixed outline against this synthesis
    die_width, die_height = (float(value) for value in settings["DIE_AREA"].split()[2:])
    left, bottom, right, top_edge = (float(value) for value in settings["CORE_AREA"].split())
    width, height = right - left, top_edge - bottom
    area = synthesized_area(args.stat, top)
    starting = 100 * area / (width * height)
    print(f"floorplan: {area:.0f} um2 of cells and macros in a core of {number(width)} x {number(height)} um, "
          f"utilization {starting:.1f}%, aspect {width / height:.2f}")
    if abs(starting - utilization) > 1:
        raise SystemExit(f"floorplan: starting utilization {starting:.1f}% is more than one point from {utilization:g}%")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Macro sites
    bank_width, bank_height = macro_size(args.lef_dir, "fakeram_256x64")
    context_width, context_height = macro_size(args.lef_dir, "fakeram7_64x256")
    param_width, param_height = macro_size(args.lef_dir, "fakeram7_128x64")
    bank0_x = left
    bank1_x = left + bank_width + channel
    # Spread each column over the core height, flush with the south and north
    # edges, with the gaps on the M4 track pitch so the macro pins stay on track
    track = 0.048
    rows = 3 if height >= 3 * bank_height + 2 * clearance else 2
    step = math.floor((height - bank_height) / (rows - 1) / track + 1e-6) * track
    if step < bank_height + clearance:
        raise SystemExit("floorplan: the core is too short for two bank macros a column")
    columns = []
    for bank, x, orientation in ((0, bank0_x, "MY"), (1, bank1_x, "R0")):
        columns.append((f"*bank{bank}_ram[0-{rows - 1}]*", rows, x, orientation))
    if rows == 2:
        columns.append(("*bank[01]_ram2*", 2, bank1_x + bank_width + clearance, "MY"))
    columns = [("{%s}" % pattern, count, x, orientation) for pattern, count, x, orientation in columns]
    banks_right = max(x for _, _, x, _ in columns) + bank_width
    context_x = max(snap(left + float(settings["CONTEXT_RAM_X"]) * width, 0.216), banks_right + clearance)
    param_x = snap(left + float(settings["PARAM_RAM_X"]) * width, 0.216)
    param_y = top_edge - param_height
    if height < context_height + param_height + clearance and abs(param_x - context_x) < context_width + clearance:
        raise SystemExit("floorplan: the core is too short for the context and parameter memories")

    lines = [
        "# Fluting-DFE macro placement",
        "",
        "proc macros {master pattern count} {",
        "    set names {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {",
        "            lappend names [$inst getName]",
        "        }",
        "    }",
        "    if {[llength $names] != $count} {",
        '        error "found [llength $names] $master macros named $pattern, expected $count"',
        "    }",
        "    return [lsort -dictionary $names]",
        "}",
        "",
    ]
    titles = {
        "MY": "pins facing east",
        "R0": "pins facing west",
    }
    for index, (pattern, count, x, orientation) in enumerate(columns):
        heights = " ".join(number(bottom + row * step) for row in range(count))
        title = ("Bank 0 at the west edge", "Bank 1 across the channel", "Third macros of both banks")[index]
        lines += [
            f"# {title}, {titles[orientation]}",
            f"foreach name [macros fakeram_256x64 {pattern} {count}] y {{{heights}}} {{",
            f"    place_macro -macro_name $name -location [list {number(x)} $y] -orientation {orientation}",
            "}",
            "",
        ]
    lines += [
        "# Context memory on the south edge under the first filter stages, pins facing west",
        "foreach name [macros fakeram7_64x256 *context_ram* 1] {",
        f"    place_macro -macro_name $name -location {{{number(context_x)} {number(bottom)}}} -orientation R0",
        "}",
        "",
        "# Parameter memory on the north edge near the register port",
        "foreach name [macros fakeram7_128x64 *param_ram* 1] {",
        f"    place_macro -macro_name $name -location {{{number(param_x)} {number(param_y)}}} -orientation R0",
        "}",
        "",
    ]

    # Reserved M7 bands
    lines += [
        f"# Keep M7 free in one band of {number(band_width)} um in every {number(band_pitch)} um for the top level",
        "set block [ord::get_db_block]",
        "set layer [[ord::get_db_tech] findLayer M7]",
        f"set height [ord::microns_to_dbu {number(die_height)}]",
        f"for {{set band 0}} {{$band < {number(die_width)}}} {{set band [expr {{$band + {number(band_pitch)}}}]}} {{",
        f"    set end [expr {{min($band + {number(band_width)}, {number(die_width)})}}]",
        "    odb::dbObstruction_create $block $layer [ord::microns_to_dbu $band] 0 [ord::microns_to_dbu $end] $height",
        "}",
        "",
    ]
    (out / "macros.tcl").write_text("\n".join(lines))
    print(f"floorplan: wrote {out / 'macros.tcl'} ({rows} macros a bank column)")

    # Pin plan
    pins = pin_plan.plan((die_width, die_height))
    lines = ["# Fluting-DFE pin placement, written by flow/floorplan.py from flow/pin_plan.py", ""]
    for name, edge, layer, box in pins:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        size = (box[2] - box[0], box[3] - box[1])
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{number(centre[0])} {number(centre[1])}}} "
                     f"-pin_size {{{number(size[0])} {number(size[1])}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {out / 'pins.tcl'} ({len(pins)} pins)")


if __name__ == "__main__":
    main()
