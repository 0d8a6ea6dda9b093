#!/usr/bin/env python3
"""Fluting-DFE power figures"""

import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import views  # noqa: E402

ROOT = views.ROOT
TOP = views.TOP
CORNERS = ["SS", "TT", "FF"]
SCRIPT = "scripts/power_report.py"

# Unit groups by instance name, first match wins; the datapath's own row and
# parameter registers feed the DC removal and count with the mixer path
GROUPS = [
    ("mixer path", r"u_datapath\.(u_nco|u_sincos|g_mixer|u_dc_remove)\b"),
    ("decimators", r"u_datapath\.u_stage\d"),
    ("gain and output", r"u_datapath\.(u_gain|u_output)\b"),
    ("context network", r"u_datapath\.u_context\b"),
    ("mixer path", r"u_datapath\.[^.]+$"),
    ("buffer", r"u_buffer\."),
    ("registers and control", r"(u_regs|u_control|u_reg_bridge|u_core_reset|u_reg_reset)\."),
    ("ports and top-level buffers", r"[^.]+$"),
]
GROUP_ORDER = ["mixer path", "decimators", "gain and output", "context network", "buffer", "registers and control",
               "ports and top-level buffers", "clock tree", "SRAM macros"]
CASES = ["workload", "idle_gates_open", "idle_gates_closed"]
ANNOTATED_PCT = 99.0


def say(message):
    print(f"power_report: {message}", flush=True)


def group_of(name, role):
    name = name.replace("\\", "")
    if role == "clock_tree":
        return "clock tree"
    if role == "macro":
        return "SRAM macros"
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    views.fail(f"instance {name} is in no unit group")


def session(job):
    corner, args, work = job
    folder = work / f"lib_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = views.corner_libraries(corner, folder)
    table = work / f"power_{corner}.tsv"
    started = time.monotonic()
    lines = views.session(ROOT / "scripts/views_power.tcl", {
        "VIEWS_STEP": "power", "VIEWS_DB": str(args.final / "6_final.odb"),
        "VIEWS_SPEF": str(args.spef_dir / f"{corner}.spef"), "VIEWS_PORTS_SDC": str(work / "ports.sdc"),
        "VIEWS_CORNER": corner, "VIEWS_ACTIVITY": str(args.activity), "VIEWS_TABLE": str(table),
        "VIEWS_CLOCK_PINS": str(work / "clock_pins.tsv"),
        "VIEWS_LIBS": " ".join(str(path) for path in libraries)}, work / f"power_{corner}.log", args.threads, 7200)

    # Nearly every pin has the workload's activity
    # Read from the flow's database, with its modules, a few pins are named
    # otherwise than in the flat netlist that the activity comes from.
    origins = [line for line in lines if line.startswith("views_power: activity of the pins by origin: ")]
    if not origins:
        views.fail(f"{corner}: no count of the pins' activity in the session's log")
    counts = {origin: int(count) for origin, count in re.findall(r"(\w+) (\d+)", origins[0].split(": ", 2)[2])}
    share = 100.0 * counts.get("user", 0) / max(1, sum(counts.values()))
    if share < ANNOTATED_PCT:
        views.fail(f"{corner}: {share:.2f}% of the pins have the workload's activity (at least {ANNOTATED_PCT}): {counts}")
    say(f"{corner}: {counts.get('user', 0)} of {sum(counts.values())} pins ({share:.2f}%) with the workload's activity")
    return corner, table, time.monotonic() - started


def classify(args, work):
    """Clock role and domain of each instance, and the rate of each clock pin"""
    folder = work / "lib_TT"
    folder.mkdir(parents=True, exist_ok=True)
    views.session(ROOT / "scripts/views_power.tcl", {
        "VIEWS_STEP": "classify", "VIEWS_DB": str(args.final / "6_final.odb"), "VIEWS_CORNER": "TT",
        "VIEWS_SDC": str(ROOT / "constraints/func.sdc"), "VIEWS_CLASSES": str(work / "classes.tsv"),
        "VIEWS_CLOCK_PINS": str(work / "clock_pins.tsv"),
        "VIEWS_LIBS": " ".join(str(path) for path in views.corner_libraries("TT", folder))},
        work / "classify.log", args.threads, 7200)
    classes = {}
    with open(work / "classes.tsv") as handle:
        for line in handle:
            instance, cell, role, domain = line.rstrip("\n").split("\t")
            classes[instance] = (cell, role, domain)
    if not classes:
        views.fail("no instance classified")
    return classes


def summarise(table, classes):
    """Figures of one corner in mW"""
    figures = {case: {"total": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                      "by_domain": {}, "by_group": {}, "macros": {}} for case in CASES}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            case = figures[row["case"]]
            if row["instance"] not in classes:
                views.fail(f"{row['instance']} was not classified")
            cell, role, domain = classes[row["instance"]]
            parts = {key: float(row[f"{key}_w"]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
            for key, value in parts.items():
                case[key] += value
            domain = domain or "none"
            case["by_domain"][domain] = case["by_domain"].get(domain, 0.0) + parts["total"]
            group = group_of(row["instance"], role)
            case["by_group"][group] = case["by_group"].get(group, 0.0) + parts["total"]
            if role == "macro":
                case["macros"][row["instance"].replace("\\", "")] = {"cell": cell, "mw": parts["total"]}
    return figures


def power_table(record, path):
    """RST tables of the figures"""
    corners = record["corners"]

    def table(rows, header):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = " ".join("=" * size for size in widths)
        lines = [rule, " ".join(str(cell).ljust(size) for cell, size in zip(header, widths)).rstrip(), rule]
        lines += [" ".join(str(cell).ljust(size) for cell, size in zip(row, widths)).rstrip() for row in rows]
        return lines + [rule, ""]

    def mw(value):
        return f"{value:.2f}"

    lines = [f".. Generated by {SCRIPT} from the final layout and the workload's activity; do not edit.", "",
             f"Figures of {record['run']}: mode {record['mode']}, the workload {record['workload']} from "
             f"{record['window_ns'][0]} to {record['window_ns'][1]} ns.", ""]
    rows = []
    for key in ("total", "internal", "switching", "leakage"):
        rows.append([key] + [mw(corners[corner]["workload"][key]) for corner in CORNERS])
    for key, label in (("idle_gates_open", "idle, every clock gate open"),
                       ("idle_gates_closed", "idle, every clock gate closed")):
        rows.append([label] + [mw(corners[corner][key]["total"]) for corner in CORNERS])
    lines += ["Power in mW, workload window unless named:", ""] + table(rows, ["Figure"] + CORNERS)

    domains = sorted({domain for corner in CORNERS for domain in corners[corner]["workload"]["by_domain"]})
    rows = [[domain.replace("+", " and ")] + [mw(corners[corner]["workload"]["by_domain"].get(domain, 0.0))
                                             for corner in CORNERS] for domain in domains]
    lines += ["By clock domain, in mW (an instance counts with the clocks that reach its outputs):", ""] + \
        table(rows, ["Domain"] + CORNERS)

    rows = [[group] + [mw(corners[corner]["workload"]["by_group"].get(group, 0.0)) for corner in CORNERS]
            for group in GROUP_ORDER]
    lines += ["By unit group, in mW:", ""] + table(rows, ["Group"] + CORNERS)

    rows = []
    for name, macro in sorted(corners["TT"]["workload"]["macros"].items()):
        rows.append([f"``{name}``", macro["cell"], mw(record["assumed_macro_mw"].get(macro["cell"], 0.0))]
                    + [mw(corners[corner]["workload"]["macros"][name]["mw"]) for corner in CORNERS])
    lines += ["SRAM macros, in mW:", ""] + table(rows, ["Instance", "Macro", "Assumed"] + [f"{corner}" for corner in CORNERS])
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power figures of the final layout at SS, TT and FF.")
    parser.add_argument("--final", required=True, type=pathlib.Path, help="final results folder with 6_final.odb")
    parser.add_argument("--spef-dir", required=True, type=pathlib.Path, help="folder with SS.spef, TT.spef and FF.spef")
    parser.add_argument("--activity", required=True, type=pathlib.Path, help="sign-off's activity of the workload window")
    parser.add_argument("--run", required=True, help="name of the run that made the layout and the activity")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="output folder")
    parser.add_argument("--json", required=True, type=pathlib.Path, help="machine-readable figures")
    parser.add_argument("--table", type=pathlib.Path, help="RST tables of the figures")
    parser.add_argument("--config", default=ROOT / "signoff/fluting_dfe.toml", type=pathlib.Path,
                        help="sign-off configuration with [power]")
    parser.add_argument("--limits", default=ROOT / "signoff/fluting_dfe.limits.toml", type=pathlib.Path,
                        help="limits with the macro power that the drop analysis assumes")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    settings = tomllib.loads(views.existing(args.config, "configuration").read_text())
    limits = tomllib.loads(views.existing(args.limits, "limits").read_text())
    power = settings.get("power", {})
    if not {"workload", "from_ns", "to_ns"} <= set(power):
        views.fail(f"{args.config} gives no workload window under [power]")
    views.existing(args.final / "6_final.odb", "final database")
    views.existing(args.activity, "workload activity")
    for corner in CORNERS:
        views.existing(args.spef_dir / f"{corner}.spef", "parasitics")
    work = args.out
    work.mkdir(parents=True, exist_ok=True)
    say(f"{args.run}: workload {power['workload']} from {power['from_ns']} to {power['to_ns']} ns, "
        f"corners {', '.join(CORNERS)}, {args.jobs} sessions at a time")

    # Take the drivers and loads of the functional constraints
    text = (ROOT / "constraints/func.sdc").read_text()
    ports = [line for line in text.splitlines() if re.match(r"(set_driving_cell|set_load)\b", line)]
    if not ports:
        views.fail("constraints/func.sdc sets no driver or load")
    (work / "ports.sdc").write_text("\n".join(ports) + "\n")

    # Classify the instances once, then compute each corner's power in a session of its own
    classes = classify(args, work)
    say(f"{len(classes)} instances classified")
    tables = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, table, seconds in pool.map(session, [(corner, args, work) for corner in CORNERS]):
            tables[corner] = table
            say(f"{corner}: power of every instance in {seconds:.0f} s")

    # Sum the figures
    record = {
        "generated_by": SCRIPT,
        "run": args.run,
        "mode": "func",
        "clock_ns": {"clk": 1.0, "reg_clk": 10.0},
        "workload": power["workload"],
        "window_ns": [power["from_ns"], power["to_ns"]],
        "units": "mW",
        "assumed_macro_mw": limits.get("power", {}).get("macro_mw", {}),
        "corners": {corner: summarise(tables[corner], classes) for corner in CORNERS},
    }
    for corner in CORNERS:
        figures = record["corners"][corner]
        say(f"{corner}: workload {figures['workload']['total']:.2f} mW (internal {figures['workload']['internal']:.2f}, "
            f"switching {figures['workload']['switching']:.2f}, leakage {figures['workload']['leakage']:.3f}), "
            f"idle {figures['idle_gates_closed']['total']:.2f} to {figures['idle_gates_open']['total']:.2f} mW")
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    say(f"wrote {args.json}")
    if args.table:
        power_table(record, args.table)
        say(f"wrote {args.table}")
    print(f"power_report PASS: {args.run}, workload at TT {record['corners']['TT']['workload']['total']:.2f} mW", flush=True)


if __name__ == "__main__":
    main()
