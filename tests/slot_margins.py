#!/usr/bin/env python3
# Slot margins and write latency at the sample memories

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPORT = ["tests/xprop_icg.sv", "tests/slot_margin.sv", "tests/write_latency.sv"]
LINE = re.compile(r"MARGIN \S*u_ram(\d)([ab])\S* ring (\d) write_to_read (\S+) ns \(\d+ reads\) "
                  r"read_to_write (\S+) ns \(\d+ writes\) latency (\S+) to (\S+) ns")


def log(message):
    print(message, flush=True)


def build(work, threads):
    with open(ROOT / "design.json") as handle:
        design = json.load(handle)
    files = SUPPORT + design["files"] + ["rtl/macro/fakeregfile_128x64.sv"] + design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", design["bench"]["top"], "--Mdir", str(work), "-o", "bench", "-O1",
               "-j", str(threads), "-Itb", "-Irtl", "-Irtl/macro"] + files
    log(f"build the bench with the slot probe in {work}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"FAIL build: see {work / 'build.log'}")


def add_build_arguments(parser, work):
    parser.add_argument("--work", default=work)
    parser.add_argument("--threads", type=int, default=2, help="threads of the build")
    parser.add_argument("--no-build", action="store_true")


def prepare(args):
    """The work folder, with the bench built in it unless --no-build is given"""
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    if not args.no_build:
        build(work, args.threads)
    return work


def run(work, plusargs):
    name = "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs)
    log(f"run {' '.join(plusargs)}")
    result = subprocess.run([str(work / "bench")] + plusargs + ["+period_ns=0.941"], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    verdict = "BENCH PASS" if "BENCH PASS" in result.stdout else "BENCH FAIL"
    rows = []
    for match in LINE.finditer(result.stdout):
        port, memory, ring = int(match[1]), match[2], int(match[3])
        rows.append((port, ring + (3 if memory == "b" else 0), float(match[4]), float(match[5]),
                     float(match[6]), float(match[7])))
    latency = [line for line in result.stdout.splitlines() if line.startswith(("LATENCY", "RING"))]
    return verdict, sorted(rows), latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="plusargs of one run, quoted, such as '+test=delays'")
    add_build_arguments(parser, "build/slot_margins")
    args = parser.parse_args()
    work = prepare(args)

    # Print the write latency figures, then the smallest gaps per carrier slot in ns
    failed = False
    for plusargs in args.runs:
        verdict, rows, latency = run(work, plusargs.split())
        log(f"{plusargs}: {verdict}")
        for line in latency:
            log(f"  {line}")
        log("  port carrier  write-to-read  read-to-overwrite  write latency")
        for port, carrier, write_read, read_write, low, high in rows:
            log(f"  {port:4d} {carrier:7d}  {write_read:13.3f}  {read_write:17.3f}  {low:6.3f} to {high:6.3f}")
        failed |= verdict != "BENCH PASS" or not rows
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
