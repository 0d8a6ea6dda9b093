"""Fluting-DFE SLVT cell share"""

import argparse
import collections
import pathlib
import re

from check_common import FINAL, SCRATCH, Check, CannotRun, existing, openroad, stamp

LIMIT_PERCENT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")

LISTING = """\
read_db {{{database}}}
set output [open {{{listing}}} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    puts $output "[$master getName] [$master getType] [$master isBlock]"
}}
close $output
"""


def masters_from_database(check, database, directory):
    directory.mkdir(parents=True, exist_ok=True)
    listing = directory / f"{database.stem}.masters"
    script = directory / f"list_{database.stem}.tcl"
    script.write_text(LISTING.format(database=database, listing=listing))
    listing.unlink(missing_ok=True)
    openroad(check, script, directory / f"list_{database.stem}.log", 900)
    masters = []
    for line in existing(listing, "master listing").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[2] not in "01":
            raise CannotRun(f"unparsed line in {listing}: {line!r}")
        masters.append((fields[0], fields[1], fields[2] == "1"))
    return masters


def masters_from_netlist(netlist):
    text = netlist.read_text(errors="replace")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise CannotRun(f"{netlist} holds {len(modules)} modules, expected one flat top")
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        name = match[1]
        if name in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        block = not CELL.search(name)
        masters.append((name, "BLOCK" if block else "CORE", block))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells among the standard cells.")
    parser.add_argument("design", nargs="?", default=str(FINAL / "6_final.odb"), help="database or netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    parser.add_argument("--out", default=str(SCRATCH / "cell_share"), help="scratch folder")
    arguments = parser.parse_args()
    check = Check("cell_share")

    def body():
        design = existing(arguments.design, "database or netlist")
        check.say(f"reading {stamp(design)}")
        if design.suffix == ".odb":
            masters = masters_from_database(check, design, pathlib.Path(arguments.out))
        else:
            masters = masters_from_netlist(design)
        if not masters:
            raise CannotRun(f"no instance found in {design}")

        # Sort the instances
        counts = collections.Counter()
        macros = physical = 0
        for name, kind, block in masters:
            if block:
                macros += 1
                continue
            if PHYSICAL.match(name) or kind in PHYSICAL_CLASSES:
                physical += 1
                continue
            match = CELL.search(name)
            if not match or match[1] not in FLAVOURS:
                raise CannotRun(f"cell {name} has no threshold flavour in its name")
            counts[FLAVOURS[match[1]]] += 1
        total = sum(counts.values())
        if not total:
            raise CannotRun(f"no standard cell in {design}")
        check.say(f"{len(masters)} instances: {total} standard cells, {macros} macros, "
                  f"{physical} taps, fill and decap left out")
        for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
            if counts[flavour]:
                check.say(f"  {flavour:5} {counts[flavour]:7d} cells {100 * counts[flavour] / total:5.1f}%")

        # Share verdict
        share = 100 * counts["SLVT"] / total
        if share > arguments.limit:
            check.problem(f"SLVT share {share:.2f}% ({counts['SLVT']} of {total}) is above {arguments.limit:g}%")
        return f"SLVT share {share:.2f}% ({counts['SLVT']} of {total} standard cells), limit {arguments.limit:g}%"

    check.run(body)


if __name__ == "__main__":
    main()
