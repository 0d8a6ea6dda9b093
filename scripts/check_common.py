"""Fluting-DFE check support"""

import os
import pathlib
import re
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/fluting_dfe/base"
# The final layout is the ECO's; the chain order is the one that the clock
# tree stage leaves, which the ECO keeps
FINAL = ROOT / "build/flow/results/asap7/fluting_dfe/eco"
CHAINS = ROOT / "build/flow/scan/chains_cts.txt"
SCRATCH = ROOT / "build/own_checks"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))
TOP = "fluting_dfe"
THREADS = 4
FLAVOURS = ("L", "SL")


class CannotRun(Exception):
    """Missing input, tool or time-out"""


class Check:
    def __init__(self, name):
        self.name = name
        self.problems = []
        self.started = time.monotonic()

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def problem(self, message):
        self.problems.append(message)
        self.say(f"problem: {message}")

    def run(self, body):
        try:
            summary = body()
        except CannotRun as error:
            self.problems.append(f"cannot run: {error}")
            summary = None
        except Exception as error:
            self.problems.append(f"cannot run: {type(error).__name__}: {error}")
            summary = None
        seconds = time.monotonic() - self.started
        if self.problems:
            for line in self.problems[:20]:
                print(f"    {line}")
            if len(self.problems) > 20:
                print(f"    and {len(self.problems) - 20} more")
            print(f"{self.name} FAIL: {len(self.problems)} problem(s) in {seconds:.0f} s", flush=True)
            sys.exit(1)
        print(f"{self.name} PASS: {summary} ({seconds:.0f} s)", flush=True)
        sys.exit(0)


def existing(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} does not exist")
    return path


def stamp(path):
    path = pathlib.Path(path)
    moment = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(path.stat().st_mtime))
    try:
        shown = path.absolute().relative_to(ROOT)
    except ValueError:
        shown = path
    return f"{shown} ({moment})"


def execute(check, command, log, timeout, directory=None, echo=None):
    """Command with log and limit"""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    check.say(f"running {pathlib.Path(command[0]).name}, log {log.name}, limit {timeout} s")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=directory,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace")
    except FileNotFoundError:
        raise CannotRun(f"the tool {command[0]} is not installed")
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    watchdog = threading.Timer(timeout, stop)
    watchdog.start()
    lines = []
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith(echo):
                check.say(f"  {line[len(echo):].rstrip()}")
    process.wait()
    watchdog.cancel()
    if expired.is_set():
        raise CannotRun(f"{pathlib.Path(command[0]).name} ran out of its {timeout} s, see {log}")
    if process.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise CannotRun(f"{pathlib.Path(command[0]).name} exited with {process.returncode}, see {log}:\n{tail}")
    return "\n".join(lines)


def openroad(check, script, log, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)]
    return execute(check, command, log, timeout)


def netlist_from(check, path, directory):
    """Netlist from a database"""
    path = existing(path, "netlist or database")
    if path.suffix != ".odb":
        return path
    directory.mkdir(parents=True, exist_ok=True)
    netlist = directory / f"{path.stem}.v"
    if netlist.exists() and netlist.stat().st_mtime > path.stat().st_mtime:
        check.say(f"netlist {netlist.name} is newer than {path.name}, kept")
        return netlist
    check.say(f"writing a netlist from {path.name}")
    script = directory / f"write_{path.stem}.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{netlist}.part}}\n")
    openroad(check, script, directory / f"write_{path.stem}.log", 900)
    os.replace(f"{netlist}.part", netlist)
    return netlist


def final_netlist(check, directory):
    """Final netlist or database"""
    for candidate in (FINAL / "6_final.v", FINAL / "6_final.odb"):
        if candidate.exists():
            return netlist_from(check, candidate, directory)
    raise CannotRun(f"neither 6_final.v nor 6_final.odb is in {FINAL}")


def flop_delays(text):
    """Flip-flop outputs 20 ps after the clock

    The kit's models switch in zero time, so behind a clock tree whose
    leaves lie at different depths a flop could take its neighbour's new
    value in the same edge, as no real flop does: run 9's layout lost 1 to
    4 stages in three scan chains that way. Each flip-flop's output buffer
    gets 20 ps (the models' time unit is 1 ns), less than any flop's
    clock-to-output in Liberty. Latches and clock gates keep zero delay, so
    that a gated clock does not arrive late.
    """
    def delay(module):
        return re.sub(r"\bbuf \((QN?),", r"buf #(0.02) (\1,", module[0])
    return re.sub(r"^module (?:DFF|SDF)\w*.*?^endmodule", delay, text, flags=re.M | re.S)


def cell_models(check, directory):
    """Models with flavour copies"""
    sources = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    spare = PLATFORM / "verilog/stdcell/empty.v"
    if len(sources) < 5 or not spare.exists():
        raise CannotRun(f"the cell models under {PLATFORM / 'verilog/stdcell'} are missing")
    directory.mkdir(parents=True, exist_ok=True)
    models = []
    delayed = 0
    for source in sources + [spare]:
        text = flop_delays(source.read_text())
        delayed += text.count("buf #(0.02)")
        for flavour in ("R",) + FLAVOURS:
            copy = directory / f"{source.stem}_{flavour}.v"
            copy.write_text(re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
            models.append(copy)
    if not delayed:
        raise CannotRun("no flip-flop output found to delay in the cell models")
    check.say(f"{len(models)} cell model files in {directory}: the kit's RVT models with their LVT and SLVT copies, "
              f"{delayed} flip-flop outputs 20 ps after the clock")
    return models


def top_ports(netlist):
    """Top module ports"""
    text = pathlib.Path(netlist).read_text(errors="replace")
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        raise CannotRun(f"{netlist} has no module {TOP}")
    end = text.find("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;",
                             text[start.start():end], re.M):
        width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
        ports.append((match[1], width, match[4]))
    if not ports:
        raise CannotRun(f"no port declaration of {TOP} parsed in {netlist}")
    return ports


def port_wiring(ports):
    declarations = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        size = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"    {kind} {size}{name};")
    connections = ",\n".join(f"        .{name}({name})" for _, _, name in ports)
    return "\n".join(declarations), connections


def compile_bench(check, bench, netlist, directory, top, timeout=900):
    if not MACRO_MODELS:
        raise CannotRun("no macro model in tb/macros")
    models = cell_models(check, directory / "models")
    program = directory / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", top, str(bench), str(netlist)]
    command += [str(model) for model in models + MACRO_MODELS]
    text = execute(check, command, directory / "compile.log", timeout)

    # Icarus skips the cell models' conditional edge paths, which only carry delays
    unexpected = [line for line in text.splitlines()
                  if line.strip() and "ifnone with an edge-sensitive path" not in line]
    if unexpected:
        check.say(f"compiler said {len(unexpected)} other line(s), first: {unexpected[0]}")
    return program
