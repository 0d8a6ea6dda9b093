#!/usr/bin/env python3
"""Fluting-DFE hand-off views"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_settings  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
TOP = "fluting_dfe"
MACROS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
LIBRARY_GROUPS = ["AO_{}_{}_nldm_211120.lib.gz", "INVBUF_{}_{}_nldm_220122.lib.gz", "OA_{}_{}_nldm_211120.lib.gz",
                  "SEQ_{}_{}_nldm_220123.lib", "SIMPLE_{}_{}_nldm_211120.lib.gz"]
# Supply of each corner, and the side that its output arcs serve: the slow
# model times setup and the fast model hold
CORNERS = {"SS": (0.63, "max"), "FF": (0.77, "min")}
MODES = {"func": ROOT / "constraints/func.sdc", "shift": ROOT / "constraints/shift.sdc"}
CLOCKS = ["clk", "reg_clk"]
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_LAYER = "M7"
MODEL_LIMIT_PS = 0.5
LOAD_STEP = 8
SCRIPT = "scripts/views.py"


def say(message):
    print(f"views: {message}", flush=True)


def fail(message):
    print(f"{pathlib.Path(sys.argv[0]).stem} FAIL: {message}", flush=True)
    sys.exit(1)


def existing(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{what} {path} does not exist")
    return path


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def session(script, environment, log, threads, timeout=3600, program="openroad"):
    """One OpenROAD or OpenSTA session, its output in a log"""
    command = [program, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as output:
        try:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                     env=os.environ | environment, stdin=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            fail(f"{script.name} ran out of its {timeout} s, see {log}")
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    if process.returncode != 0 or any(line.startswith("[ERROR") for line in lines):
        tail = "\n".join(lines[-12:])
        fail(f"{script.name} exited with {process.returncode}, see {log}:\n{tail}")
    return lines


# Kit libraries

def seq_without_gate_condition(source, target):
    """Sequential library with the clock gates' GCLK arcs unconditional

    OpenSTA passes no clock edge through an ICG arc whose 'when' holds
    whatever the enable, so sign-off times the kit's clock gates without
    that condition. The views are timed the same way.
    """
    lines = []
    stack = []
    removed = 0
    for line in source.read_text().splitlines(keepends=True):
        stripped = line.strip()
        if stack[-2:] == ["pin GCLK", "timing"] and stripped == 'when : "(ENA) + (!ENA * SE)";':
            line = line[:len(line) - len(line.lstrip())] + "\n"
            removed += 1
        opened = re.match(r"(\w+)\s*\((.*)\)\s*\{", stripped)
        if opened:
            stack.append(f"pin {opened[2].strip()}" if opened[1] == "pin" else opened[1])
        elif stripped.endswith("{"):
            stack.append("")
        for _ in range(stripped.count("}")):
            stack.pop()
        lines.append(line)
    if not removed:
        fail(f"no clock gate condition found in {source}")
    target.write_text("".join(lines))
    return removed


def corner_libraries(corner, folder):
    """The corner's cell and macro libraries"""
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            source = existing(PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{group.format(flavour, corner)}", "library")
            if group.startswith("SEQ"):
                target = folder / source.name
                seq_without_gate_condition(source, target)
                source = target
            files.append(source)
    files += [existing(PLATFORM / "lib/NLDM" / f"{macro}.lib", "macro library") for macro in MACROS]
    return files


# Abstract

def bands(die, settings):
    """Reserved M7 bands as x intervals, counted from the die's west edge"""
    width = float(settings["M7_BAND_WIDTH"])
    pitch = float(settings["M7_BAND_PITCH"])
    found = []
    left = die[0]
    while left < die[2] - 0.001:
        found.append((left, min(left + width, die[2])))
        left += pitch
    return found


def subtract(box, holes):
    """Rectangles covering box less the holes, in vertical slabs"""
    holes = [(max(box[0], hole[0]), max(box[1], hole[1]), min(box[2], hole[2]), min(box[3], hole[3]))
             for hole in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({box[0], box[2]} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        bottom = box[1]
        for low, high in spans + [(box[3], box[3])]:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
    return pieces


def write_lef(layout, settings, path):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    supply = [shape[1] for port in layout["ports"] if port["use"] in ("POWER", "GROUND")
              for shape in port["shapes"] if shape[0] == TOP_LAYER]
    reserved = bands(die, settings)
    columns = []
    previous = die[0]
    for left, right in reserved + [(die[2], die[2])]:
        if left > previous:
            columns.append((previous, die[1], left, die[3]))
        previous = right
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}

    lines = [f"# {TOP} abstract. Generated by {SCRIPT} from the final layout; do not edit.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {TOP}",
             "  CLASS BLOCK ;",
             f"  ORIGIN {number(-die[0])} {number(-die[1])} ;",
             f"  FOREIGN {TOP} 0 0 ;",
             f"  SIZE {number(width)} BY {number(height)} ;",
             "  SYMMETRY X ;"]
    for port in sorted(layout["ports"], key=lambda port: (port["use"] not in ("POWER", "GROUND"), port["name"])):
        lines += [f"  PIN {port['name']}",
                  f"    DIRECTION {directions[port['direction']]} ;",
                  f"    USE {port['use']} ;",
                  "    PORT"]
        for layer in sorted({shape[0] for shape in port["shapes"]}):
            lines.append(f"      LAYER {layer} ;")
            for _, box in sorted(shape for shape in port["shapes"] if shape[0] == layer):
                lines.append(f"        RECT {' '.join(number(value) for value in box)} ;")
        lines += ["    END", f"  END {port['name']}"]

    # Obstruct the lower layers whole, and M7 outside its bands and supply pins
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        pieces = [tuple(die)] if layer != TOP_LAYER else \
            [piece for column in columns for piece in subtract(column, supply)]
        for piece in pieces:
            lines.append(f"      RECT {' '.join(number(value) for value in piece)} ;")
    lines += ["  END", f"END {TOP}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))
    return len(reserved), len(columns)


def edge_of(box, die):
    if box[0] <= die[0] + 0.001:
        return "west"
    if box[2] >= die[2] - 0.001:
        return "east"
    if box[1] <= die[1] + 0.001:
        return "south"
    if box[3] >= die[3] - 0.001:
        return "north"
    return "inside"


def write_pin_table(layout, path):
    """Signal pins as an RST table, a bus's bits on one row where they stand in order at one pitch"""
    die = layout["die"]
    order = {"west": 0, "north": 1, "east": 2, "south": 3, "inside": 4}
    pins = []
    for port in layout["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            continue
        if len(port["shapes"]) != 1:
            fail(f"port {port['name']} has {len(port['shapes'])} shapes; the pin table needs one")
        layer, box = port["shapes"][0]
        edge = edge_of(box, die)
        position = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        match = re.fullmatch(r"(.*)\[(\d+)\]", port["name"])
        base, bit = (match[1], int(match[2])) if match else (port["name"], None)
        pins.append((order[edge], position, edge, layer, port["direction"].lower(), base, bit))
    pins.sort()

    rows = []
    for pin in pins:
        _, position, edge, layer, direction, base, bit = pin
        if rows:
            last = rows[-1]
            step = round(position - last["last"], 4)
            if (bit is not None and last["base"] == base and last["edge"] == edge and last["layer"] == layer
                    and last["bits"][-1] + 1 == bit and (last["step"] is None or abs(step - last["step"]) < 0.0005)):
                last["bits"].append(bit)
                last["last"] = position
                last["step"] = step
                continue
        rows.append({"base": base, "bits": [] if bit is None else [bit], "edge": edge, "layer": layer,
                     "direction": direction, "first": position, "last": position, "step": None})

    table = [("Pin", "Dir", "Edge", "Layer", "Position (um)")]
    for row in rows:
        name = row["base"] if not row["bits"] else \
            f"{row['base']}[{row['bits'][0]}]" if len(row["bits"]) == 1 else \
            f"{row['base']}[{row['bits'][0]}] to [{row['bits'][-1]}]"
        axis = "y" if row["edge"] in ("west", "east") else "x"
        where = f"{axis} = {row['first']:.3f}" if row["step"] is None else \
            f"{axis} = {row['first']:.3f} to {row['last']:.3f}, every {row['step']:.3f}"
        table.append((f"``{name}``", row["direction"], row["edge"], row["layer"], where))
    widths = [max(len(row[column]) for row in table) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by {SCRIPT} from the final layout; do not edit.", "", rule,
             " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines += [rule, ""]
    path.write_text("\n".join(lines))
    return len(pins), len(rows)


# Timing models

def liberty_session(job):
    mode, corner, out, work, layout_db, spef, libraries, threads, load = job
    sdc = work / f"{mode}_views.sdc"
    library = f"{TOP}_{mode}_{corner.lower()}"
    raw = work / f"{library}.raw.lib"
    facts = work / f"{library}.json"
    started = time.monotonic()
    lines = session(ROOT / "scripts/views_liberty.tcl", {
        "VIEWS_DB": str(layout_db), "VIEWS_SPEF": str(spef), "VIEWS_SDC": str(sdc), "VIEWS_CORNER": corner,
        "VIEWS_MODE": mode, "VIEWS_LIBRARY": library, "VIEWS_LIB_OUT": str(raw), "VIEWS_FACTS": str(facts),
        "VIEWS_LIBS": " ".join(str(path) for path in libraries), "VIEWS_LOAD": load,
        "VIEWS_LOAD_STEP": str(LOAD_STEP)},
        work / f"{library}.log", threads)
    for line in lines:
        if line.startswith("views_liberty: worst"):
            say(f"{mode} {corner}: {line.split(': ', 1)[1]}")
    return mode, corner, raw, json.loads(facts.read_text()), time.monotonic() - started


def finish_liberty(raw, text, facts, die_area, volts, path):
    """Timing model with its header, footprint area, leakage and supply pins"""
    header = f"/* {TOP} timing model, {facts['mode']} mode at {facts['corner']}. " \
             f"Generated by {SCRIPT} from the final layout; do not edit. */\n"
    text, count = re.subn(r'comment\s*:\s*"";', f'comment : "{TOP}, {facts["mode"]} mode, {facts["corner"]}";', text)
    if count != 1:
        fail(f"{raw} has no empty library comment")
    text, count = re.subn(r"(\n  nom_voltage\s*:\s*[0-9.]+;\n)",
                          rf"\1  voltage_map (VDD, {volts});\n  voltage_map (VSS, 0.0);\n", text)
    if count != 1:
        fail(f"{raw} has no nom_voltage")
    leakage_pw = facts["leakage_mw"] * 1e9
    text, count = re.subn(r"\n    area : [0-9.]+ *\n",
                          f"\n    area : {die_area:.4f};\n    cell_leakage_power : {leakage_pw:.1f};\n", text)
    if count != 1:
        fail(f"{raw} has no cell area")
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        text, count = re.subn(rf'    pin\("{supply}"\) \{{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}}\n',
                              f"    pg_pin ({supply}) {{\n      pg_type : {kind};\n      voltage_name : {supply};\n    }}\n",
                              text)
        if count != 1:
            fail(f"{raw} has no plain input pin {supply} to make a supply pin")
    path.write_text(header + text)


def interpolate(index, values, point):
    """A table's value at a point, linear as a timer reads it"""
    if len(index) < 2:
        return values[0]
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            break
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / span


EDGES = {"rise": 0, "fall": 1}


def arc_position(kind, table, side):
    """Which of a port's slacks (max rise, max fall, min rise, min fall) a table serves"""
    if kind.startswith(("setup_", "hold_")) and table in ("rise_constraint", "fall_constraint"):
        return EDGES[table.split("_")[0]] + (0 if kind.startswith("setup_") else 2)
    if kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
        return EDGES[table.split("_")[1]] + (0 if side == "max" else 2)
    return None


def move_arcs(text, source, side, move):
    """The model with each port arc's table moved by move(pin, position, delay, index, values)

    position is the port slack that the table serves, and delay tells a
    clock-to-output from a setup or hold constraint. The clock tree arcs and
    the transition tables stay as they are.
    """
    lines = text.splitlines(keepends=True)
    pin = kind = table = None
    index = []
    moved = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        opened = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if opened:
            pin, kind, table = opened[1], None, None
            continue
        found = re.match(r"timing_type : (\w+);", stripped)
        if found:
            kind = found[1]
            continue
        found = re.match(r"(\w+)\((?:scalar|template_\d+)\)\s*\{", stripped)
        if found:
            table, index = found[1], []
            continue
        found = re.match(r'index_1\("([^"]+)"\);', stripped)
        if found:
            index = [float(value) for value in found[1].split(",")]
            continue
        found = re.match(r'values\("([^"]+)"\);', stripped)
        if not found or kind in (None, "min_clock_tree_path", "max_clock_tree_path") or table.endswith("_transition"):
            continue
        position = arc_position(kind, table, side)
        if position is None:
            fail(f"{source}: {pin} has a {kind} {table} table that no port slack moves")
        values = [float(value) for value in found[1].split(",")]
        new = move(pin, position, kind.endswith("_edge"), index, values)
        lines[number] = line.replace(found[1], ",".join(f"{value:.5f}" for value in new))
        moved += 1
    if not moved:
        fail(f"{source}: no port arc was moved")
    return "".join(lines), moved


def derated_model(raw, facts, side):
    """The model with each port arc moved by the slack that the derates take

    write_timing_model leaves set_timing_derate out. Each input's setup and
    hold constraints take the difference between its slack without and with
    the derates, edge by edge. Each output's clock-to-output takes that of
    its side (max at the slow corner, min at the fast one), at the
    constraints' load and, in proportion to the arc, at the other loads.
    """
    slacks = facts["slacks"]
    load = facts["load_ff"]
    sign = 1 if side == "max" else -1

    def move(pin, position, delay, index, values):
        shifts = []
        for name, factor in (("", 1), ("_loaded", LOAD_STEP)):
            ports = slacks["plain" + name], slacks["block" + name]
            if pin not in ports[0] or ports[0][pin][position] is None or ports[1][pin][position] is None:
                fail(f"{raw}: {pin} has an arc but no slack to move it by")
            shifts.append((interpolate(index, values, factor * load), ports[0][pin][position] - ports[1][pin][position]))
        if not delay:
            return [value + shifts[0][1] for value in values]
        (first, shift), (second, loaded_shift) = shifts
        slope = (loaded_shift - shift) / (second - first) if second != first else 0.0
        return [value + sign * (shift + slope * (value - first)) for value in values]

    return move_arcs(raw.read_text(), raw, side, move)


def calibrated_model(text, source, differences, side):
    """The model with each arc that gives more slack than the block moved back

    differences holds, by port, the model's slack at the top level less the
    block's own, edge by edge. Where that is positive the arc moves by it:
    a constraint grows, and a clock-to-output grows at the slow corner and
    shrinks at the fast one. Arcs that give less slack stay.
    """
    sign = 1 if side == "max" else -1

    def move(pin, position, delay, index, values):
        difference = differences.get(pin, [None] * 4)[position]
        if difference is None or difference <= 0:
            return values
        return [value + (sign if delay else 1) * difference for value in values]

    return move_arcs(text, source, side, move)


def write_wrapper(ports, path):
    """A netlist that takes every pin of the model to a port of its own"""
    widths = {}
    for name, direction in ports.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found[1], int(found[2])) if found else (name, None)
        if base in widths and (widths[base][0] != direction or (widths[base][1] is None) != (bit is None)):
            fail(f"port {name} does not fit the ports before it")
        widths[base] = (direction, None if bit is None else max(bit, widths.get(base, (direction, 0))[1]))
    lines = [f"// {TOP} model wrapper. Generated by {SCRIPT}; do not edit.",
             f"module {TOP}_wrapper ({', '.join(widths)});"]
    for base, (direction, top) in widths.items():
        lines.append(f"  {direction} {'' if top is None else f'[{top}:0] '}{base};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{base}({base})' for base in widths)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def model_differences(model_slacks, facts, side):
    """Largest optimism of the model against the block, judged and not, and each port's"""
    block = facts["slacks"]["block"]
    judged, unjudged = (-1e9, ""), (-1e9, "")
    differences = {}
    labels = ["setup rise", "setup fall", "hold rise", "hold fall"]
    for port, values in block.items():
        if port not in model_slacks:
            fail(f"port {port} is missing at the top level")
        output = facts["ports"][port] == "output"
        for position, (ours, theirs) in enumerate(zip(values, model_slacks[port])):
            if (ours is None) != (theirs is None):
                fail(f"{port} {labels[position]}: timed {'in the block only' if theirs is None else 'at the top only'}")
            if ours is None:
                continue
            difference = (theirs - ours, f"{port} {labels[position]}")
            differences.setdefault(port, [None] * 4)[position] = theirs - ours
            if not output or (position < 2) == (side == "max"):
                judged = max(judged, difference)
            else:
                unjudged = max(unjudged, difference)
    return judged, unjudged, differences


def time_models(out, work, facts, threads):
    """Each model timed at the top level against the block's own port slacks

    The inputs are judged on setup and hold, and the outputs on the side
    that their corner's model serves. An arc that gives more slack than the
    block moves back by the difference, and a model that still gives over
    MODEL_LIMIT_PS more stops the views.
    """
    write_wrapper(facts[next(iter(facts))]["ports"], work / f"{TOP}_wrapper.v")
    for (mode, corner), found in sorted(facts.items()):
        boundary = (out / f"{TOP}_{mode}.sdc").read_text()
        (work / f"{mode}_top.sdc").write_text("\n".join(
            line for line in boundary.splitlines() if not line.startswith("set_driving_cell")) + "\n")
        name = f"{TOP}_{mode}_{corner.lower()}"
        side = CORNERS[corner][1]
        for attempt in ("derated", "calibrated"):
            slacks = work / f"{name}_{attempt}_top.json"
            session(ROOT / "scripts/views_model_check.tcl", {
                "VIEWS_MODEL": str(out / f"{name}.lib"), "VIEWS_WRAPPER": str(work / f"{TOP}_wrapper.v"),
                "VIEWS_SDC": str(work / f"{mode}_top.sdc"), "VIEWS_CORNER": corner, "VIEWS_SLACKS": str(slacks)},
                work / f"{name}_{attempt}_top.log", threads, program="sta")
            (judged, where), (unjudged, other), differences = model_differences(
                json.loads(slacks.read_text()), found, side)
            say(f"{mode} {corner} {attempt} model at the top level: at most {judged:+.2f} ps against the block "
                f"({where}); outputs on the {'min' if side == 'max' else 'max'} side {unjudged:+.2f} ps ({other}), "
                "not judged")
            if attempt == "derated":
                path = out / f"{name}.lib"
                text, _ = calibrated_model(path.read_text(), path, differences, side)
                path.write_text(text)
        if judged > MODEL_LIMIT_PS:
            fail(f"the {mode} {corner} model gives {judged:.2f} ps more slack than the block at {where}")


# Boundary constraints

def boundary_sdc(mode, source, arrivals, path):
    """Clocks, drivers, loads, budgets and port exceptions of one mode"""
    text = source.read_text()
    references = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]", text, re.M))
    if not references:
        fail(f"{source} sets no port budget against the mean clock arrival")
    corners = list(arrivals)
    lines = [f"# {TOP} boundary constraints, {mode} mode. Generated by {SCRIPT} from {source.relative_to(ROOT)} "
             "and the final layout; do not edit.", "",
             "# Mean clock arrival at the registers after each clock pin, in ps, by corner"]
    for corner in corners:
        values = " ".join(f"{clock} {arrivals[corner][clock]:.1f}" for clock in sorted(arrivals[corner]))
        lines.append(f"set {TOP}_arrival({corner}) {{{values}}}")
    lines += ["", f"# Corner of the arrivals below, {' or '.join(corners)}",
              f"if {{![info exists {TOP}_corner]}} {{", f"    set {TOP}_corner {corners[0]}", "}"]
    for variable, clock in sorted(references.items()):
        lines.append(f"set {variable} [dict get ${TOP}_arrival(${TOP}_corner) {clock}]")

    kept = 0
    comment = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            comment.append(line)
            continue
        if not stripped:
            comment = []
            continue
        delay = re.match(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$", stripped)
        if delay:
            kind, variable, side, value, ports = delay.groups()
            if variable not in references:
                fail(f"{source}: {variable} is no mean clock arrival")
            sign = "+" if kind == "input" else "-"
            body = f"set_{kind}_delay -clock {references[variable]} -{side} " \
                   f"[expr {{{value} {sign} ${variable}}}] {ports}"
        elif re.match(r"(create_clock|set_clock_uncertainty|set_load|set_max_delay|set_false_path)\b", stripped):
            body = stripped
        elif re.match(r"set_case_analysis .*\[get_ports ", stripped):
            body = stripped
        elif stripped.startswith("set_driving_cell"):
            comment.append("# The clock ports have no driver, as in the timing models, since the arrivals count from the pins.")
            body = stripped.replace("[all_inputs]", "[all_inputs -no_clocks]")
        elif re.match(r"set \w+ \[get_ports", stripped):
            body = stripped
        else:
            comment = []
            continue
        if comment:
            lines += [""] + comment
            comment = []
        lines.append(body)
        kept += 1
    path.write_text("\n".join(lines) + "\n")
    return kept


# Checksums

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views of the final layout.")
    parser.add_argument("--final", required=True, help="final results folder with 6_final.odb and 6_final.gds")
    parser.add_argument("--spef-dir", required=True, help="folder with the extracted SS.spef, TT.spef and FF.spef")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--config", nargs="+", default=[ROOT / "flow/config.mk", ROOT / "flow/layout.mk"],
                        help="flow settings with the M7 bands")
    parser.add_argument("--threads", type=int, default=1, help="threads of each OpenROAD session")
    parser.add_argument("--jobs", type=int, default=2, help="OpenROAD sessions at a time")
    args = parser.parse_args()

    final = pathlib.Path(args.final)
    spef_dir = pathlib.Path(args.spef_dir)
    out = pathlib.Path(args.out)
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    layout_db = existing(final / "6_final.odb", "final database").resolve()
    gds = existing(final / "6_final.gds", "final GDS")
    spefs = {corner: existing(spef_dir / f"{corner}.spef", "parasitics").resolve() for corner in ("SS", "TT", "FF")}
    for corner, spef in spefs.items():
        if spef.stat().st_mtime < layout_db.stat().st_mtime:
            fail(f"{spef} is older than {layout_db}: extract the final layout again")
    settings = read_settings(args.config)
    say(f"final layout {layout_db}, parasitics {spef_dir}, output {out}")

    # Read the layout and write the netlists
    lines = session(ROOT / "scripts/views_layout.tcl", {
        "VIEWS_DB": str(layout_db), "VIEWS_FACTS": str(work / "layout.json"),
        "VIEWS_NETLIST": str((out / f"{TOP}.v").resolve()), "VIEWS_NETLIST_PG": str((out / f"{TOP}_pg.v").resolve()),
        "VIEWS_TOP_LAYER": TOP_LAYER}, work / "layout.log", args.threads)
    for line in lines:
        if line.startswith("views_layout: "):
            say(line.split(": ", 1)[1])
    layout = json.loads((work / "layout.json").read_text())
    if layout["design"] != TOP:
        fail(f"the final database holds {layout['design']}, not {TOP}")
    die = layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    # Write the abstract and the pin table
    count, columns = write_lef(layout, settings, out / f"{TOP}.lef")
    say(f"wrote {TOP}.lef: die {number(die[2] - die[0])} x {number(die[3] - die[1])} um, "
        f"{len(layout['ports'])} pins, {count} M7 bands left open, M7 obstructed in {columns} columns")
    pins, rows = write_pin_table(layout, out / f"{TOP}_pins.rst")
    say(f"wrote {TOP}_pins.rst: {pins} signal pins in {rows} rows")

    # Write the timing models, each mode and corner in a session of its own
    # With several corners loaded, write_timing_model gives the fast view the
    # slow clock-to-output.
    loads = {}
    for mode, source in MODES.items():
        text = existing(source, "constraints").read_text()
        stripped = "\n".join(line for line in text.splitlines() if not line.startswith("set_driving_cell"))
        if stripped == text.rstrip("\n"):
            fail(f"{source} has no set_driving_cell to leave out")
        # The driving cell would count into every arc of the model.
        (work / f"{mode}_views.sdc").write_text(stripped + "\n")
        found = re.search(r"^set_load (\S+) \[all_outputs\]$", text, re.M)
        if not found:
            fail(f"{source} sets no load on all outputs")
        loads[mode] = found[1]
    jobs = []
    for corner in CORNERS:
        folder = work / f"lib_{corner}"
        folder.mkdir(exist_ok=True)
        libraries = corner_libraries(corner, folder)
        jobs += [(mode, corner, out, work, layout_db, spefs[corner], libraries, args.threads, loads[mode])
                 for mode in MODES]
    say(f"{len(jobs)} timing model sessions, {args.jobs} at a time")
    facts = {}
    raws = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, corner, raw, found, seconds in pool.map(liberty_session, jobs):
            facts[(mode, corner)] = found
            raws[(mode, corner)] = raw
            arrivals = ", ".join(f"{clock} {found['clocks'][clock]['mean_ps']:.1f} ps" for clock in sorted(found["clocks"]))
            say(f"{mode} {corner} model in {seconds:.0f} s: mean arrival {arrivals}, leakage {found['leakage_mw']:.3f} mW")

    # Write each mode's models with the derates in their port arcs
    for (mode, corner), raw in sorted(raws.items()):
        volts, side = CORNERS[corner]
        text, moved = derated_model(raw, facts[(mode, corner)], side)
        path = out / f"{TOP}_{mode}_{corner.lower()}.lib"
        finish_liberty(raw, text, facts[(mode, corner)], die_area, volts, path)
        say(f"wrote {path.name}: {moved} port tables moved by the derates")

    # Write the boundary constraints
    for mode, source in MODES.items():
        arrivals = {corner: {clock: facts[(mode, corner)]["clocks"][clock]["mean_ps"] for clock in CLOCKS}
                    for corner in CORNERS}
        kept = boundary_sdc(mode, source, arrivals, out / f"{TOP}_{mode}.sdc")
        say(f"wrote {TOP}_{mode}.sdc: {kept} commands")

    # Time each model at the top level against the block's own port slacks
    time_models(out, work, facts, args.threads)

    # Copy the GDS and the parasitics
    shutil.copyfile(gds, out / f"{TOP}.gds")
    say(f"copied {gds} to {TOP}.gds")
    for corner, spef in spefs.items():
        shutil.copyfile(spef, out / f"{TOP}_{corner}.spef")
    say(f"copied the parasitics at {', '.join(spefs)}")

    # Record the figures and checksums
    record = {"design": TOP, "die_um": [die[2] - die[0], die[3] - die[1]], "sessions": [
        facts[key] for key in sorted(facts)], "inputs": {
        "odb": sha256(layout_db), "gds": sha256(gds), **{f"spef_{corner}": sha256(spef) for corner, spef in spefs.items()}}}
    (work / "views.json").write_text(json.dumps(record, indent=1) + "\n")
    views = sorted(path for path in out.iterdir() if path.is_file() and path.name != "SHA256SUMS")
    (out / "SHA256SUMS").write_text("".join(f"{sha256(path)}  {path.name}\n" for path in views))
    say(f"wrote SHA256SUMS of {len(views)} views")
    print(f"views PASS: {len(views)} views in {out}", flush=True)


if __name__ == "__main__":
    main()
