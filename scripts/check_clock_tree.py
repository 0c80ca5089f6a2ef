#!/usr/bin/env python3
# Clock skew and insertion delay across the hierarchy

import argparse
import sys

from check_flat_timing import (PORT_PATTERNS, ROOT, SESSION_PATTERNS, STA, CheckError, add_design_arguments,
                               design_inputs, log, parse, preamble, run_tool, session_script, session_state)

SKEW_PS = 80.0
HIERARCHY_SKEW_PS = 100.0
TOP_INSERTION_PS = 350.0
PARTITION_INSERTION_PS = 600.0
SHARED_CLOCK = "core_clk"

# Latency of the rising clock edge at every register clock pin, from the top's clock port and
# without derates. Clock gates are no sinks of the tree.
LATENCY_TCL = r"""
if {$tree} {
  unset_timing_derate
  set table {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set name [get_full_name $pin]
    set level top
    foreach copy $copies {
      if {[string match $copy/* $name]} {
        set level $copy
      }
    }
    foreach clock [get_property $pin clocks] {
      set key [list $level [get_name $clock]]
      if {![dict exists $table $key]} {
        dict set table $key [list 0 $arrival $name $arrival $name]
      }
      lassign [dict get $table $key] count low low_pin high high_pin
      if {$arrival < $low} {
        set low $arrival
        set low_pin $name
      }
      if {$arrival > $high} {
        set high $arrival
        set high_pin $name
      }
      dict set table $key [list [incr count] $low $low_pin $high $high_pin]
    }
  }
  dict for {key values} $table {
    puts "RESULT latency [join $key { }] [join $values { }]"
  }
}
"""

LATENCY = r"(\S+) (\S+) (\d+) (-?[0-9.]+) (\S+) (-?[0-9.]+) (\S+)"


def judge(rows, limits):
    """Skew per level and clock, skew of the shared clock over every level, insertion delay per level"""
    misses = 0

    def verdict(value, limit, text):
        nonlocal misses
        ok = value <= limit
        misses += not ok
        log(f"  {'ok' if ok else 'MISS':4s} {text}: {value:.1f} ps (limit {limit:g})")

    for level, clock, count, low, low_pin, high, high_pin in sorted(rows):
        verdict(high - low, limits.skew, f"skew {clock} in {level} over {count} sinks ({low_pin} to {high_pin})")

    shared = [row for row in rows if row[1] == SHARED_CLOCK]
    if len(shared) > 1:
        low = min(shared, key=lambda row: row[3])
        high = max(shared, key=lambda row: row[5])
        verdict(high[5] - low[3], limits.hierarchy_skew,
                f"skew {SHARED_CLOCK} across the hierarchy ({low[4]} to {high[6]})")

    for name, limit, chosen in (("top registers", limits.top_insertion, lambda level: level == "top"),
                                ("partition registers", limits.partition_insertion, lambda level: level != "top")):
        levels = [row for row in rows if chosen(row[0])]
        if levels:
            high = max(levels, key=lambda row: row[5])
            verdict(high[5], limit, f"insertion delay to {name} ({high[1]}, {high[6]})")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay on the flat design")
    add_design_arguments(parser, "build/checks/clock_tree")
    parser.add_argument("--corners", nargs="*", default=["SS"])
    parser.add_argument("--skew", type=float, default=SKEW_PS)
    parser.add_argument("--hierarchy-skew", type=float, default=HIERARCHY_SKEW_PS)
    parser.add_argument("--top-insertion", type=float, default=TOP_INSERTION_PS)
    parser.add_argument("--partition-insertion", type=float, default=PARTITION_INSERTION_PS)
    args = parser.parse_args()

    misses = 0
    try:
        design = design_inputs(args, args.corners)
        for corner in args.corners:
            log(f"func at {corner}: clock arrival at every register of {args.top} and each copy of {args.block}")
            script = session_script(args, design, corner, "func", LATENCY_TCL)
            output = run_tool(STA, script, ROOT / args.work, f"func_{corner}", args.timeout)
            # The session also prints the lane references of the flat timing check, which this check does not use
            found = parse(output, dict(SESSION_PATTERNS, latency=LATENCY, reference=PORT_PATTERNS["reference"]))
            unannotated, tree, state = session_state(found, design, args.tree_leaf_limit)
            log(f"  {state}")
            if not tree:
                (load, net), = found["leaf"]
                raise CheckError(f"no clock tree, since {net} carries {load} register clock pins")
            if unannotated:
                raise CheckError(f"{unannotated} drivers have no parasitics")
            rows = [(level, clock, int(count), float(low), low_pin, float(high), high_pin)
                    for level, clock, count, low, low_pin, high, high_pin in found["latency"]]
            if not rows:
                raise CheckError("no register clock pin has a clock arrival")
            misses += judge(rows, args)
    except CheckError as error:
        log(f"FAIL clock tree: {error}")
        return 1
    label = " (estimate)" if design["estimate"] else ""
    if misses:
        log(f"FAIL clock tree{label}: {misses} figures over their limits")
        return 1
    log(f"PASS clock tree{label}: skew and insertion delay within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
