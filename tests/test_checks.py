#!/usr/bin/env python3
# Project checks against bad inputs

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAD = "tests/cases/checks_bad"
WORK = "build/checks/test"
COPY = f"{WORK}/patched_sources"
ECO_BAD = "tests/cases/eco_bad"
WITHOUT_WORK = {"check_floorplan.py", "eco_sources.py"}


def cases(top_odb, block_odb, block_gpl):
    """(name, script, arguments, lines that the failure must print, a step that prepares the input)"""
    placed = ["--odb", top_odb, block_odb]
    return [
        ("flat_timing", "check_flat_timing.py",
         placed + ["--corners", "SS", "--modes", "func", "--top-sdc", f"{BAD}/sbr_top.func_setup.sdc"],
         ["MISS func SS setup core_clk", "FAIL flat timing"]),
        ("hold_tt", "check_hold_tt.py",
         placed + ["--modes", "func", "--top-sdc", f"{BAD}/sbr_top.func_hold.sdc"],
         ["MISS func  worst hold slack at TT", "FAIL hold at TT"]),
        ("hold_buffers", "check_hold_buffers.py",
         [f"{BAD}/hold_heavy.v", "--shift-stages", f"{BAD}/hold_heavy_before_shift.v", f"{BAD}/hold_heavy.v",
          "--sdc", f"{BAD}/hold_heavy.sdc", "--report", f"{WORK}/hold_buffers/{{level}}_{{mode}}.txt"],
         ["ok   hold_heavy func: 1 hold buffers", "MISS hold_heavy shift: 2 hold buffers",
          "MISS hold_heavy both modes: 3 hold buffers", "FAIL hold buffers"]),
        ("vt_share", "check_vt_share.py", [f"{BAD}/slvt_heavy.v"],
         ["MISS slvt_heavy", "FAIL vt share"]),
        ("clock_tree", "check_clock_tree.py", placed,
         ["FAIL clock tree: no clock tree"]),
        ("xprop", "check_xprop.py", ["--replace", f"{BAD}/sbr_reset_sync.sv"],
         ["MISS pkt_in_ready", "FAIL xprop"]),
        ("xprop_copy", "check_xprop.py", ["--design", f"{COPY}/design.json", "--sources", COPY],
         ["memory model and harness from", "MISS pkt_in_ready", "FAIL xprop"],
         ["scripts/eco_sources.py", "--out", COPY, f"{BAD}/xprop_ready_toggle.patch"]),
        ("floorplan_utilization", "check_floorplan.py",
         ["--block", "sbr_link", block_gpl, "--utilization-from", "tests/cases/floorplan_bad/sbr_link.def"],
         ["FAIL  utilization", "check_floorplan: FAIL (utilization)"]),
        ("eco_stale", "eco_sources.py", ["--out", f"{WORK}/eco_bad", f"{ECO_BAD}/stale_context.patch"],
         ["Hunk #1 FAILED", "FAIL tests/cases/eco_bad/stale_context.patch does not apply"]),
        ("eco_partition", "eco_sources.py", ["--out", f"{WORK}/eco_bad", f"{ECO_BAD}/partition.patch"],
         ["FAIL the patches change the partition's RTL (rtl/sbr_frame_fifo.sv)"]),
        ("eco_outside", "eco_sources.py", ["--out", f"{WORK}/eco_bad", f"{ECO_BAD}/outside.patch"],
         ["FAIL tests/cases/eco_bad/outside.patch leaves doc/eco.rst, outside the copied sources"]),
    ]


def run_case(name, script, arguments, expected, setup=None):
    if setup:
        # Prepare the bad input, such as a patched copy of the sources
        print(f"== {name}: {' '.join(setup)}", flush=True)
        prepared = subprocess.run([sys.executable] + setup, cwd=ROOT, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True)
        for line in prepared.stdout.splitlines():
            print(f"   | {line}", flush=True)
        if prepared.returncode != 0:
            print(f"== {name}: FAIL, the bad input could not be prepared", flush=True)
            return False
    command = [sys.executable, f"scripts/{script}"] + arguments
    if script not in WITHOUT_WORK:
        command += ["--work", f"{WORK}/{name}"]
    print(f"== {name}: {' '.join(command[1:])}", flush=True)
    started = time.time()
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = []
    for line in process.stdout:
        output.append(line.rstrip("\n"))
        print(f"   | {output[-1]}", flush=True)
    status = process.wait()
    text = "\n".join(output)
    missing = [line for line in expected if line not in text]
    if status == 0:
        problem = "passed a bad input"
    elif missing:
        problem = f"failed without printing '{missing[0]}'"
    else:
        problem = None
    print(f"== {name}: {'ok' if problem is None else 'FAIL, ' + problem} ({time.time() - started:.0f} s)",
          flush=True)
    return problem is None


def main():
    parser = argparse.ArgumentParser(description="Run each project check once on a bad input")
    parser.add_argument("--odb", nargs=2, default=["build/sbr_top/3_place.odb", "build/sbr_link/3_place.odb"],
                        metavar=("TOP_ODB", "BLOCK_ODB"), help="placed databases for the timing checks")
    parser.add_argument("--gpl", default="build/sbr_link/3_1_gpl.odb", metavar="BLOCK_GPL",
                        help="the partition's global placement, for the floorplan check")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    args = parser.parse_args()
    chosen = [case for case in cases(*args.odb, args.gpl) if not args.only or case[0] in args.only]
    failed = [case[0] for case in chosen if not run_case(*case)]
    if failed:
        print(f"FAIL: {', '.join(failed)}")
        return 1
    print(f"PASS: {len(chosen)} checks each failed on their bad input as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
