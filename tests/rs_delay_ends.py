#!/usr/bin/env python3
# Resampler fixed delay at the ends of its range

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from slot_margins import ROOT, add_build_arguments, log, prepare, run

# Runs with fixed-delay resampled carriers
TESTS = ["workload", "delays", "resets", "latency", "hyperframe", "resampler_grid", "trim"]
RING = re.compile(r"RING channel (\d): (\d+) lookups judged, (\d+) with a wrong tap, write side (\S+) ns, "
                  r"read (\S+) ns after the release of x\[k\+2\], overwrite side (\S+) ns, "
                  r"x\[k\+15\] released (\S+) ns after the read")


# The window of a ring write holds a late synchronizer and 3 stall cycles per frame pair, as the delay range does
def write_window():
    """Earliest and latest ring write after its frame's release, and the core period, in ns"""
    with open(ROOT / "design.json") as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    core, link = clocks["core_clk"], clocks["jlink_clk0"]
    return 1.5 * link + 7 * core, 2 * link + 17 * core, core


def run_test(work, delay, fraction, test):
    plusargs = [f"+test={test}", f"+rs_delay={delay}", f"+rs_fraction={fraction}"]
    verdict, _, lines = run(work, plusargs)
    log(f"rs_delay {delay} test={test}: {verdict}")
    rings = [match.groups() for match in map(RING.match, lines) if match]
    fills = [line for line in lines if "fill at fixed-delay lookups" in line]
    return delay, test, verdict, rings, fills


def judge(delay, results, window):
    """Print the margins of one delay and return what failed"""
    earliest, latest, core = window
    problems = [f"test={test} {verdict}" for test, (verdict, _, _) in results.items() if verdict != "BENCH PASS"]
    worst = {}
    for line in results["workload"][2]:
        log(f"  rs_delay {delay} test=workload {line.removeprefix('LATENCY resampler ')}")
    for test in TESTS:
        _, rings, _ = results[test]
        if not rings:
            problems.append(f"test={test} judged no fixed-delay lookup")
        for channel, judged, wrong, *figures in rings:
            write, read_after, overwrite, released_after = map(float, figures)

            # Judge each side also with the write at the far end of its window, and with the read one core cycle
            # later on the overwrite side for a late count synchronizer, since simulation shows neither
            margins = {"write side": (write, read_after - latest),
                       "overwrite side": (overwrite, released_after + earliest - core)}
            log(f"  rs_delay {delay} test={test} channel {channel}: {judged} lookups, {wrong} with a wrong tap, "
                + ", ".join(f"{side} {simulated:.1f} ns ({bound:.1f} at the bound)"
                            for side, (simulated, bound) in margins.items()))
            if int(wrong):
                problems.append(f"test={test} channel {channel}: {wrong} lookups with a wrong tap")
            for side, (simulated, bound) in margins.items():
                for kind, value in (("simulated", simulated), ("at the bound", bound)):
                    if (side, kind) not in worst or value < worst[side, kind][0]:
                        worst[side, kind] = (value, f"channel {channel} test={test}")
                if simulated <= 0.0:
                    problems.append(f"{side} {simulated:.1f} ns on channel {channel}, test={test}")
                elif bound <= 0.0:
                    problems.append(f"{side} {bound:.1f} ns at the bound on channel {channel}, test={test}")
    summary = ", ".join(f"{side} {value:.1f} ns {kind} ({where})" for (side, kind), (value, where) in worst.items())
    log(f"rs_delay {delay}: {'FAIL' if problems else 'PASS'}, {summary}")
    for problem in problems:
        log(f"  MISS rs_delay {delay}: {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the resampled paths at fixed delays and judge the ring margins")
    parser.add_argument("delays", nargs="*", type=int, default=[5, 11, 15], help="rs_delay values")
    parser.add_argument("--fraction", type=int, default=32768, help="rs_fraction of the on-grid channels")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    add_build_arguments(parser, "build/rs_delay_ends")
    args = parser.parse_args()
    work = prepare(args)

    # Run every test at every delay, then judge each delay
    results = {delay: {} for delay in args.delays}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_test, work, delay, args.fraction, test) for delay in args.delays for test in TESTS]
        for job in jobs:
            delay, test, verdict, rings, fills = job.result()
            results[delay][test] = (verdict, rings, fills)
    window = write_window()
    log(f"ring writes judged {window[0]:.1f} to {window[1]:.1f} ns after release, rs_fraction {args.fraction}")
    failed = [delay for delay in args.delays if judge(delay, results[delay], window)]
    passed = [delay for delay in args.delays if delay not in failed]
    if failed:
        log(f"FAIL: rs_delay {', '.join(map(str, failed))}; passed {', '.join(map(str, passed)) or 'none'}")
        return 1
    log(f"PASS: rs_delay {', '.join(map(str, passed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
