#!/usr/bin/env python3
# Four-state reset check of sbr_top

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPORT = ["rtl/macro/fakeregfile_128x64.sv", "tests/xprop_icg.sv", "tests/xprop_tb.sv"]
LINE = re.compile(r"XPROP (control|data) (\S+) samples (\d+) unknown (\d+) first (-?[0-9.]+)")
OTHER = re.compile(r"XPROP (read|response) .*")


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def source_files(design, replacements, sources=None):
    """The design's RTL, with each replacement taking the place of the file of the same name"""
    with open(ROOT / design) as handle:
        files = json.load(handle)["files"]
    by_name = {Path(path).name: path for path in replacements}
    unknown = set(by_name) - {Path(path).name for path in files}
    if unknown:
        raise CheckError(f"no RTL file to replace by {', '.join(sorted(unknown))}")
    support = SUPPORT if sources is None else [f"{sources}/{path}" for path in SUPPORT]
    files = [by_name.get(Path(path).name, path) for path in files] + support
    missing = [path for path in files if not (ROOT / path).is_file()]
    if missing:
        raise CheckError(f"missing file {missing[0]}")
    return files


def run(command, timeout, what):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: no result after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    return result


def simulate(args):
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xprop.vvp"
    files = source_files(args.design, args.replace, args.sources)
    if args.sources:
        log(f"memory model and harness from {args.sources}")
    for path in args.replace:
        log(f"replaced: {path}")

    # Compile with Icarus
    log(f"compile {len(files)} files with iverilog -g2012")
    result = run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(image)] + files, args.timeout, "iverilog")
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {errors[0] if errors else result.returncode}")

    # Run the harness
    log("simulate: resets asserted with every clock running, then released domain by domain")
    result = run(["vvp", "-n", str(image)], args.timeout, "vvp")
    output = result.stdout + result.stderr
    (work / "simulate.log").write_text(output)
    if result.returncode != 0 or "XPROP-DONE" not in output:
        raise CheckError(f"simulation stopped (exit {result.returncode}), log {os.path.relpath(work, ROOT)}/simulate.log")
    return output


def judge(output):
    outputs = []
    for line in output.splitlines():
        if not line.startswith("XPROP") or line == "XPROP-DONE":
            continue
        match = LINE.fullmatch(line)
        if match:
            kind, name, samples, unknown, first = match.groups()
            outputs.append((kind, name, int(samples), int(unknown), float(first)))
        elif OTHER.fullmatch(line):
            log(line[len("XPROP "):])
        else:
            raise CheckError(f"unparsed line: {line}")
    controls = [entry for entry in outputs if entry[0] == "control"]
    if not controls:
        raise CheckError("no control output was sampled")

    misses = 0
    for kind, name, samples, unknown, first in outputs:
        if kind == "control":
            verdict = "ok" if samples and not unknown else "MISS"
            misses += verdict == "MISS"
            detail = f", first at {first:.3f} ns" if unknown else ""
            log(f"  {verdict:4s} {name:20s} unknown at {unknown} of {samples} edges after its reset{detail}")
        else:
            log(f"  data {name:20s} unknown at {unknown} of {samples} edges (not judged)")
    log("Data outputs may be unknown where the memories were never written, or before the first packet.")
    return misses


def main():
    parser = argparse.ArgumentParser(description="No control output of sbr_top is unknown after its domain's reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--sources", metavar="DIR",
                        help="take the memory model and the harness from DIR, a patched copy of the sources")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    try:
        misses = judge(simulate(args))
    except CheckError as error:
        log(f"FAIL xprop: {error}")
        return 1
    if misses:
        log(f"FAIL xprop: {misses} control outputs unknown after reset")
        return 1
    log("PASS xprop: every control output known at every sampled edge after its reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
