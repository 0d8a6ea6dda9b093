#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off draws checked, and which none did.

The sign-off's drc check cuts the die into windows of about 10 um and runs
the kit's deck on a draw of them (its --seed picks the draw). Each draw's
folder keeps one GDS a window, clipped to the window and a small halo.
This script places every such GDS on the die's grid of windows from the
extent of its via shapes, which the clip cuts, and writes how many
distinct windows passed and which were never drawn.

It stops on a draw whose drc check did not pass or did not run, on a
window count that differs from the check's own note, and on a window that
does not fall on the grid.

    python3 scripts/drc_windows.py WHOLE_RUN_FOLDER build/signoff/drc_seed_* --out FILE
"""

import argparse
import json
import math
import re
from pathlib import Path

import klayout.db as db

from check_common import Check, CannotRun, existing

# The kit's via layers V1 to V6 (GDS layer numbers, datatype 0)
VIA_LAYERS = {21, 25, 35, 45, 55, 65}
# The die's outline layer in the flow's GDS
BOUNDARY = (235, 0)
# The check's window size in um, from its documentation
WINDOW_UM = 10.0
# How far a window's via extent may sit from its grid cell's centre, in um
TOLERANCE_UM = 3.0


def read_window(path):
    """The die outline and the extent of the via shapes of one window's GDS"""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = db.DBox()
    vias = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            die += top.dbbox_per_layer(index)
        elif info.layer in VIA_LAYERS and info.datatype == 0:
            vias += top.dbbox_per_layer(index)
    if die.empty():
        raise CannotRun(f"{path}: no die outline on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    if vias.empty():
        raise CannotRun(f"{path}: no via shape, so the window can't be placed")
    return die, vias


def grid_cell(path, vias, grid):
    """The (column, row) of the grid cell that one window's vias cover"""
    columns, rows, width, height = grid
    centre = vias.center()
    column = int(centre.x // width)
    row = int(centre.y // height)
    off = max(abs(centre.x - (column + 0.5) * width), abs(centre.y - (row + 0.5) * height))
    if not (0 <= column < columns and 0 <= row < rows) or off > TOLERANCE_UM:
        raise CannotRun(f"{path}: its vias centre at ({centre.x:.2f}, {centre.y:.2f}) um, "
                        f"{off:.2f} um from the nearest window's centre")
    return column, row


def read_draw(folder):
    """The drc check's window counts and its windows' GDS files in one sign-off folder"""
    report = existing(folder / "report.json", "sign-off report")
    checks = json.loads(report.read_text()).get("checks", {})
    if "drc" not in checks:
        raise CannotRun(f"{report}: the drc check did not run")
    drc = checks["drc"]
    if drc.get("status") != "pass":
        raise CannotRun(f"{report}: the drc check reads {drc.get('status')}, not pass")
    counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise CannotRun(f"{report}: no single note gives the windows that the deck ran on")
    drawn, total = (int(value) for value in counts[0].groups())
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(files) != drawn:
        raise CannotRun(f"{folder}: the check ran on {drawn} windows, and its folder holds {len(files)} window files")
    return drawn, total, files


def summarize(folders, out, check):
    grid = None
    seen = {}
    lines = []
    for folder in folders:
        drawn, total, files = read_draw(folder)
        cells = []
        for path in files:
            die, vias = read_window(path)
            if grid is None:
                columns = math.ceil(die.width() / WINDOW_UM)
                rows = math.ceil(die.height() / WINDOW_UM)
                grid = (columns, rows, die.width() / columns, die.height() / rows)
            cells.append(grid_cell(path, vias, grid))
        if grid[0] * grid[1] != total:
            raise CannotRun(f"{folder}: the check counts {total} windows, and a grid of {WINDOW_UM:g} um gives "
                            f"{grid[0]} x {grid[1]} = {grid[0] * grid[1]}")
        if len(set(cells)) != len(cells):
            raise CannotRun(f"{folder}: two window files fall on the same window")
        new = [cell for cell in cells if cell not in seen]
        for cell in cells:
            seen.setdefault(cell, folder.name)
        lines.append(f"{folder.name}: {drawn} windows passed, {len(new)} not in an earlier draw")

    columns, rows, width, height = grid
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in seen]
    lines.insert(0, f"Die of {columns} x {rows} = {columns * rows} windows of {width:.3f} x {height:.3f} um "
                    f"(column 0 at the west edge, row 0 at the south edge)")
    lines.append(f"distinct windows passed: {len(seen)} of {columns * rows}; never checked: {len(unchecked)}")
    lines.append("never checked, by row (columns):")
    for row in range(rows):
        missing = [column for column, where in unchecked if where == row]
        if missing:
            lines.append(f"  row {row:2d} (y {row * height:6.2f} to {(row + 1) * height:6.2f} um): "
                         + " ".join(str(column) for column in missing))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    for line in lines[:len(folders) + 2]:
        check.say(line)
    return f"{len(seen)} of {columns * rows} windows passed in {len(folders)} draws, {len(unchecked)} never checked"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders, each with a drc check")
    parser.add_argument("--out", type=Path, required=True, help="the summary to write")
    args = parser.parse_args()
    check = Check("drc_windows")
    check.run(lambda: summarize(args.folders, args.out, check))


if __name__ == "__main__":
    main()
