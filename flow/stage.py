#!/usr/bin/env python3
"""Fluting-DFE flow stage"""

import argparse
import hashlib
import pathlib
import resource
import shlex
import subprocess
import sys
import time

TOOLS = (["yosys", "-V"], ["openroad", "-version"])


def digest(args, commands):
    total = hashlib.sha256()
    total.update(f"stage {args.name}\n".encode())
    for command in commands:
        total.update(f"command {shlex.join(command)}\n".encode())
    for tool in TOOLS:
        found = subprocess.run(tool, capture_output=True, text=True)
        total.update(f"tool {' '.join(tool)} {found.stdout.strip()}\n".encode())
    for stamp in args.after:
        total.update(f"after {stamp}\n".encode() + pathlib.Path(stamp).read_bytes())
    for name in sorted(set(args.inputs)):
        path = pathlib.Path(name)
        total.update(f"input {name} {path.stat().st_size}\n".encode() + path.read_bytes())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage again only when its inputs' content changes.",
                                     usage="stage.py NAME --result FILE [--after HASH ...] [--inputs FILE ...] -- COMMAND [-- COMMAND ...]")
    parser.add_argument("name")
    parser.add_argument("--result", required=True, help="the stage's result; its input hash is kept beside it")
    parser.add_argument("--after", nargs="*", default=[], help="input hashes of the stages that this one follows")
    parser.add_argument("--inputs", nargs="*", default=[], help="files that the stage reads")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    commands = [[]]
    for word in words[split + 1:]:
        if word == "--":
            commands.append([])
        else:
            commands[-1].append(word)
    if not all(commands):
        parser.error("give the stage's commands after --, one after another, each after its own --")
    result = pathlib.Path(args.result)
    stamp = result.with_name(result.name + ".sha256")

    for name in args.after:
        if not pathlib.Path(name).exists():
            sys.exit(f"stage {args.name}: {name} is missing, so the stage before has not run")
    wanted = digest(args, commands)
    if result.exists() and stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"stage {args.name}: inputs unchanged since {result.name} was built, skipped")
        return
    print(f"stage {args.name}: inputs changed or no result, running", flush=True)
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    for command in commands:
        done = subprocess.run(command)
        if done.returncode:
            sys.exit(f"stage {args.name}: failed (exit {done.returncode}) in {shlex.join(command)}")
    if not result.exists():
        sys.exit(f"stage {args.name}: failed, {result} was not written")
    stamp.write_text(wanted + "\n")

    # Record the wall time and the largest process's peak memory
    elapsed = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    line = f"{args.name} {elapsed:.0f} s {peak:.1f} GB {wanted[:12]}"
    with open(result.parent / "stage_times.txt", "a") as record:
        record.write(line + "\n")
    print(f"stage {args.name}: done in {elapsed:.0f} s, peak memory {peak:.1f} GB, input hash {wanted[:12]} kept in {stamp}")


if __name__ == "__main__":
    main()
