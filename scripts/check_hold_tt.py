#!/usr/bin/env python3
# Hold at the typical corner

import argparse
import sys

from check_flat_timing import MODES, CheckError, add_design_arguments, design_inputs, log, measure_slack

CORNER = "TT"


def main():
    parser = argparse.ArgumentParser(description="Worst hold slack per mode at TT on the flat design")
    add_design_arguments(parser, "build/checks/hold_tt")
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    args = parser.parse_args()
    try:
        design = design_inputs(args, [CORNER])
        found, _, _ = measure_slack(args, design, [CORNER], args.modes, ["hold"])
    except CheckError as error:
        log(f"FAIL hold at TT: {error}")
        return 1

    misses = 0
    label = " (estimate)" if design["estimate"] else ""
    for mode in args.modes:
        slacks = [(slack, group, endpoint) for (each, corner, check, group), (slack, endpoint) in found.items()
                  if each == mode]
        if not slacks:
            log(f"FAIL hold at TT: nothing timed in {mode}")
            return 1
        slack, group, endpoint = min(slacks)
        verdict = "ok" if slack >= 0 else "MISS"
        misses += verdict == "MISS"
        log(f"  {verdict:4s} {mode:5s} worst hold slack at TT {slack:.1f} ps ({group}, {endpoint})")
    if misses:
        log(f"FAIL hold at TT{label}: negative hold slack")
        return 1
    log(f"PASS hold at TT{label}: no negative hold slack in {', '.join(args.modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
