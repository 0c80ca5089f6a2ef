#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 2
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
STA = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit"]
DONE = "CHECK-DONE"


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def shown(path):
    return os.path.relpath(path, ROOT)


def tcl_word(value):
    return "{" + str(value) + "}"


def tcl_list(values):
    return "{" + " ".join(tcl_word(value) for value in values) + "}"


def preamble(variables):
    lines = []
    for name, value in variables.items():
        if isinstance(value, (list, tuple)):
            lines.append(f"set {name} {tcl_list(value)}")
        else:
            lines.append(f"set {name} {tcl_word(value)}")
    return "\n".join(lines) + "\n"


def run_tool(command, script, work, name, timeout):
    """Run one batch session; any exit other than a clean one with the end marker is a failure."""
    work.mkdir(parents=True, exist_ok=True)
    script_path = work / f"{name}.tcl"
    log_path = work / f"{name}.log"
    script_path.write_text(script)
    started = time.time()
    try:
        result = subprocess.run(command + [str(script_path)], cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: no result after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    output = result.stdout + result.stderr
    log_path.write_text(output)
    if result.returncode != 0 or DONE not in result.stdout:
        errors = [line for line in output.splitlines() if re.match(r"(\[ERROR|Error)", line)]
        reason = errors[-1] if errors else f"exit status {result.returncode}"
        raise CheckError(f"{name} stopped: {reason} (log {shown(log_path)})")
    log(f"  {name}: {time.time() - started:.0f} s, log {shown(log_path)}")
    for line in result.stdout.splitlines():
        if line.startswith("flat: "):
            log("  " + line)
    return result.stdout


def parse(output, patterns):
    """RESULT lines of a session by their first word; a line that matches no pattern is a failure."""
    found = {key: [] for key in patterns}
    for line in output.splitlines():
        if not line.startswith("RESULT "):
            continue
        key, _, rest = line[len("RESULT "):].partition(" ")
        match = re.fullmatch(patterns[key], rest) if key in patterns else None
        if not match:
            raise CheckError(f"unparsed line: {line}")
        found[key].append(match.groups())
    return found


# Design inputs

def add_design_arguments(parser, work):
    parser.add_argument("--top", default="sbr_top")
    parser.add_argument("--block", default="sbr_link", help="module of the hardened partition")
    parser.add_argument("--top-netlist", default="build/sbr_top/6_final.v")
    parser.add_argument("--block-netlist", default="build/sbr_link/6_final.v")
    parser.add_argument("--top-spef", default="build/signoff/sbr_top/parasitics/{corner}.spef")
    parser.add_argument("--block-spef", default="build/signoff/sbr_link/parasitics/{corner}.spef")
    parser.add_argument("--odb", nargs=2, metavar=("TOP_ODB", "BLOCK_ODB"),
                        help="placed databases, timed with estimated wire parasitics instead of netlists and SPEF")
    parser.add_argument("--top-sdc", default="constraints/sbr_top.{mode}.sdc")
    parser.add_argument("--block-sdc", default="constraints/sbr_link.{mode}.sdc")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE[,FILE...]",
                        help="Liberty files of a corner (default: the platform's, from flow/lib/platform.tcl)")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_128x64"])
    parser.add_argument("--tree-leaf-limit", type=int, default=100,
                        help="most register clock pins on one net that still counts as a built clock tree")
    parser.add_argument("--scan-enable", default="scan_en", help="port that holds the clock gates open in shift")
    parser.add_argument("--work", default=work, help="folder for scripts, logs and exported files")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")


def existing(path):
    if not (ROOT / path).is_file():
        raise CheckError(f"missing file {path}")
    return path


def export_odb(args, work):
    """Netlist and estimated parasitics of each placed database, in one openroad session each."""
    design = {"estimate": True, "spef": {}}
    for level, database in zip(("top", "block"), args.odb):
        existing(database)
        stem = work / f"{level}_estimate"
        script = preamble({"database": database, "netlist": f"{stem}.v", "spef": f"{stem}.spef",
                           "macros": args.macros}) + EXPORT_TCL
        log(f"export {database}: netlist and estimated parasitics")
        run_tool(OPENROAD, script, work, f"export_{level}", args.timeout)
        design[f"{level}_netlist"] = f"{stem}.v"
        design["spef"][level] = f"{stem}.spef"
    return design


def design_inputs(args, corners):
    work = ROOT / args.work
    if args.odb:
        design = export_odb(args, work)
        design["spef"] = {corner: design["spef"] for corner in corners}
        return design
    design = {"estimate": False, "top_netlist": existing(args.top_netlist),
              "block_netlist": existing(args.block_netlist), "spef": {}}
    for corner in corners:
        design["spef"][corner] = {"top": existing(args.top_spef.format(corner=corner)),
                                  "block": existing(args.block_spef.format(corner=corner))}
    return design


def liberty_files(args, corner):
    chosen = {}
    for entry in args.liberty:
        name, _, files = entry.partition("=")
        if not files:
            raise CheckError(f"--liberty {entry}: expected CORNER=FILE[,FILE...]")
        chosen.setdefault(name, []).extend(files.split(","))
    if not args.liberty:
        return None
    if corner not in chosen:
        raise CheckError(f"no Liberty files given for corner {corner}")
    for path in chosen[corner]:
        existing(path)
    return chosen[corner]


def session_script(args, design, corner, mode, body):
    """Tcl that loads the flat design at one corner with the mode's constraints, then runs body."""
    liberty = liberty_files(args, corner)
    variables = {
        "corner": corner,
        "top": args.top,
        "block": args.block,
        "macros": args.macros,
        "top_netlist": design["top_netlist"],
        "block_netlist": design["block_netlist"],
        "top_spef": design["spef"][corner]["top"],
        "block_spef": design["spef"][corner]["block"],
        "top_sdc": existing(args.top_sdc.format(mode=mode)),
        "block_sdc": existing(args.block_sdc.format(mode=mode)),
        "leaf_limit": args.tree_leaf_limit,
        "scan_enable": args.scan_enable,
        "liberty": liberty if liberty else [],
    }
    return preamble(variables) + PROOF_TCL + LOAD_TCL + body + f"\nputs {DONE}\n"


EXPORT_TCL = r"""
source flow/lib/platform.tcl
suppress_message STA 1212
foreach file [concat [::flow::std_libs SS] [::flow::driver_libs SS]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [::flow::macro_lib $macro]
}
read_db $database
source $::flow::platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
puts CHECK-DONE
"""

# The proof that a scan flop with SE held at 1 ignores its D pin, read from Liberty
PROOF_TCL = r"""
namespace eval ::flat {}

# next_state of each named cell, from the Liberty files read for this corner
proc ::flat::next_states {refs files} {
  set found {}
  foreach file $files {
    set channel [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    foreach ref $refs {
      if {[dict exists $found $ref]} {
        continue
      }
      if {![regexp -indices "\\ycell\\s*\\(\\s*\"?[string map {. \\.} $ref]\"?\\s*\\)" $text at]} {
        continue
      }
      set start [lindex $at 1]
      set end [string first "cell (" $text $start]
      if {$end < 0} {
        set end [string length $text]
      }
      set body [string range $text $start $end]
      if {[regexp -all {next_state\s*:} $body] != 1 || ![regexp {next_state\s*:\s*"([^"]*)"} $body -> function]} {
        error "$ref in $file: expected one next_state"
      }
      dict set found $ref $function
    }
  }
  foreach ref $refs {
    if {![dict exists $found $ref]} {
      error "$ref: no Liberty cell with a next_state in $files"
    }
  }
  return $found
}

# True when a next_state function, with the pin held at the level, is the same for free at 0
# and at 1 under every value of its other inputs. Only !, *, + and parentheses are read;
# anything else fails.
proc ::flat::ignores {function held level free} {
  if {![regexp {^[A-Za-z0-9_ ()!*+]+$} $function]} {
    error "next_state \"$function\": unexpected operator"
  }
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  if {$held ni $names || $free ni $names} {
    error "next_state \"$function\" names no $held or no $free"
  }
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names $held] $free]
  set body [string map {* && + ||} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$value(&)} body
  set value($held) $level
  for {set index 0} {$index < (1 << [llength $others])} {incr index} {
    foreach name $others bit [lrange [split [format %032b $index] ""] end-[expr {[llength $others] - 1}] end] {
      set value($name) $bit
    }
    set value($free) 0
    set low [expr $body]
    set value($free) 1
    if {[expr $body] != $low} {
      return 0
    }
  }
  return 1
}

# With SE at 1, a scan flop loads SI and ignores D
proc ::flat::ignores_d {function} {
  return [::flat::ignores $function SE 1 D]
}

# With SE at 0, a scan flop loads D and ignores SI
proc ::flat::ignores_si {function} {
  return [::flat::ignores $function SE 0 SI]
}
"""


# The partition's constraints are read inside each copy. Its clocks become the top's clocks
# that reach its clock ports, its port settings give way to the top's, and an exception at
# a partition pin becomes one through that pin. Where both levels bound the same partition
# pin with set_max_delay, the flat path gets the sum of the two, which is how the two
# budgets were split. The top's -reference_pin on a partition pin moves to the first cell
# behind it, because OpenSTA crashes on a hierarchical reference pin.
LOAD_TCL = r"""
suppress_msg 1212 198

# Liberty of one corner
if {![llength $liberty]} {
  source flow/lib/platform.tcl
  set liberty [concat [::flow::std_libs $corner] [::flow::driver_libs $corner]]
  foreach macro $macros {
    lappend liberty [::flow::macro_lib $macro]
  }
}
define_corners $corner
foreach file $liberty {
  read_liberty -corner $corner $file
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the Liberty time unit is not 1 ps, which the constraints and this script assume"
}

# Link both levels
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top
set copies {}
foreach cell [get_cells -filter "ref_name == $block" *] {
  lappend copies [get_full_name $cell]
}
if {![llength $copies]} {
  error "no copy of $block in $top"
}
puts "flat: copies of $block: $copies"

# Read parasitics, each copy from the partition's own. The top comes first: a net that
# crosses into a copy then gets the copy's part added, where the other order loses it.
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $block_spef
}

# Count drivers without parasitics that have a cell to drive
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set section {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "full" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    if {[incr partial] <= 10} {
      puts "flat: partly without parasitics: $name"
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "full"} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      set net [get_nets -quiet $name]
    }
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        incr loads
      }
    }
    if {$loads && [incr unannotated] <= 10} {
      puts "flat: without parasitics: $name"
    }
  }
}
if {$section eq ""} {
  error "no annotation report"
}
puts "RESULT unannotated $unannotated $partial"

# Look for a clock tree, which leaves few register clock pins on any one net
set loads {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict incr loads [get_full_name $net]
  }
}
set leaf_net {}
set leaf_load 0
dict for {net count} $loads {
  if {$count > $leaf_load} {
    set leaf_net $net
    set leaf_load $count
  }
}
set tree [expr {$leaf_load <= $leaf_limit}]
puts "RESULT leaf $leaf_load $leaf_net"

namespace eval ::flat {
  namespace eval timer {}
  variable copy {}
  variable deferred {}
  variable budget {}
  variable clocks {}
  variable skipped 0
  variable kept 0
}

proc ::flat::hierarchical {object} {
  expr {![catch {sta::object_type $object} type] && $type eq "Pin" && [$object is_hierarchical]}
}

# OpenSTA reads each caller's command text as a list, so the call is built as one.
proc ::flat::call {command words} {
  eval [linsert $words 0 ::flat::timer::$command]
}

proc ::flat::wrap {command body} {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::flat::timer::$command
  }
  proc ::$command args $body
}

proc ::flat::unwrap {command} {
  rename ::$command {}
  if {[info commands ::flat::timer::$command] ne ""} {
    rename ::flat::timer::$command ::$command
  }
}

proc ::flat::inner_pin {pin} {
  set name [get_full_name $pin]
  current_instance
  set candidates [get_pins -of_objects [get_nets $name]]
  if {$::flat::copy ne ""} {
    current_instance $::flat::copy
  }
  foreach candidate $candidates {
    if {![$candidate is_hierarchical] && [get_property $candidate direction] eq "input"} {
      return $candidate
    }
  }
  error "no cell behind $name"
}

proc ::flat::exception {command words} {
  variable copy
  variable deferred
  variable budget
  set flags {}
  set values {}
  set boundary {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string index $word 0] ne "-" || [string is double -strict $word]} {
      lappend values $word
      continue
    }
    if {$word ni {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through -comment}} {
      lappend flags $word
      continue
    }
    set objects [lindex $words [incr i]]
    set inner {}
    foreach object $objects {
      if {[hierarchical $object]} {
        lappend inner $object
      }
    }
    if {$word ni {-from -to} || ![llength $inner]} {
      lappend flags $word $objects
    } elseif {[llength $inner] == [llength $objects]} {
      set boundary [concat $boundary $inner]
    } else {
      error "$command mixes partition pins with other objects in $word"
    }
  }
  if {![llength $boundary]} {
    if {$copy ne ""} {
      incr ::flat::kept
    }
    return [call $command $words]
  }
  if {$copy eq ""} {
    lappend deferred [list $command $flags $values $boundary]
  } elseif {$command eq "set_max_delay"} {
    foreach pin $boundary {
      dict set budget [get_full_name $pin] [lindex $values 0]
    }
  } else {
    incr ::flat::skipped
  }
}

proc ::flat::port_delay {command words} {
  if {$::flat::copy ne ""} {
    incr ::flat::skipped
    return
  }
  set index [lsearch -exact $words -reference_pin]
  if {$index >= 0} {
    set pin [lindex $words [expr {$index + 1}]]
    if {[hierarchical $pin]} {
      lset words [expr {$index + 1}] [inner_pin $pin]
    }
  }
  call $command $words
}

# The top clocks that reach a partition clock port stand for the partition's clock.
proc ::flat::block_clock {words} {
  variable clocks
  set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
  foreach pin [lindex $words end] {
    foreach clock [get_property [inner_pin $pin] clocks] {
      dict set clocks $name [get_name $clock] 1
    }
  }
  if {![dict exists $clocks $name]} {
    error "no clock of the top reaches partition clock $name"
  }
}

proc ::flat::block_clocks {words} {
  set names {}
  foreach word $words {
    if {[string index $word 0] eq "-"} {
      continue
    }
    foreach name $word {
      if {![dict exists $::flat::clocks $name]} {
        error "partition clock $name has no counterpart at the top"
      }
      lappend names {*}[dict keys [dict get $::flat::clocks $name]]
    }
  }
  call get_clocks [list $names]
}

proc ::flat::case_analysis {words} {
  foreach object [lindex $words end] {
    if {[hierarchical $object]} {
      incr ::flat::skipped
      return
    }
  }
  incr ::flat::kept
  call set_case_analysis $words
}

set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set port_commands {set_input_delay set_output_delay}
set setting_commands {create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_timing_derate set_driving_cell set_load set_input_transition set_max_transition set_max_fanout
  set_max_capacitance source at_mean_arrival}

# Read the top's constraints
set ::clock_tree_built $tree
foreach command [concat $exception_commands $port_commands] {
  ::flat::wrap $command "::flat::[expr {$command in $port_commands ? {port_delay} : {exception}}] $command \$args"
}
read_sdc $top_sdc

# Read the partition's constraints inside each copy
foreach copy $copies {
  set ::flat::copy $copy
  set ::flat::clocks {}
  foreach command $setting_commands {
    ::flat::wrap $command {incr ::flat::skipped}
  }
  ::flat::wrap create_clock {::flat::block_clock $args}
  ::flat::wrap get_clocks {::flat::block_clocks $args}
  ::flat::wrap get_ports {eval [linsert $args 0 get_pins]}
  ::flat::wrap set_case_analysis {::flat::case_analysis $args}
  current_instance $copy
  set status [catch {read_sdc $block_sdc} message]
  current_instance
  foreach command [concat $setting_commands {create_clock get_clocks get_ports set_case_analysis}] {
    ::flat::unwrap $command
  }
  set ::flat::copy {}
  if {$status} {
    error "partition constraints in $copy: $message"
  }
}
puts "flat: partition constraints over [llength $copies] copies: $::flat::kept applied inside, $::flat::skipped port, clock and boundary settings left to the top"

# Bound the paths through partition pins
foreach item $::flat::deferred {
  lassign $item command flags values boundary
  set groups {}
  foreach pin $boundary {
    set value [lindex $values 0]
    set name [get_full_name $pin]
    if {$command eq "set_max_delay" && [dict exists $::flat::budget $name]} {
      set value [expr {$value + [dict get $::flat::budget $name]}]
    }
    dict lappend groups $value $pin
  }
  dict for {value pins} $groups {
    set words [concat $flags [lrange $values 1 end] [list -through $pins]]
    if {$value ne ""} {
      lappend words $value
    }
    ::flat::call $command $words
    puts "flat: [string trim "$command $value"] through [llength $pins] partition pins ([get_full_name [lindex $pins 0]] and others)"
  }
}
foreach command [concat $exception_commands $port_commands] {
  ::flat::unwrap $command
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves the
# gated registers of the shift mode untimed. Hold the scan flops' SE pins instead of the
# scan enable port, so that the gates pass the clock.
set held_flops {}
set open_gates {}
foreach pin [get_pins -hierarchical -quiet */SE] {
  if {[sta::pin_sim_logic_value $pin] ne "1"} {
    continue
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set open_gates [get_full_name $pin] 1
  } else {
    lappend held_flops $pin
  }
}
if {[dict size $open_gates]} {
  unset_case_analysis [get_ports $scan_enable]
  set_case_analysis 1 $held_flops
  puts "flat: $scan_enable held at 1 on [llength $held_flops] scan flops instead of its port, which opened [dict size $open_gates] clock gates"
}

# A scan flop whose SE is held at 1 loads SI at every edge, and its D pin is not observed.
# OpenSTA does not carry case analysis through a flop's own input mux, so it would still
# time D, in shift mode between clock trees that are separate in function. Prove from each
# cell's Liberty next_state that with SE at 1 the next state does not depend on D, then
# leave those D pins untimed. The shift path itself ends on SI and stays timed.
if {[llength $held_flops]} {
  set cells {}
  foreach pin $held_flops {
    set cell [get_cells -of_objects $pin]
    dict lappend cells [get_property $cell ref_name] $cell
  }
  set functions [::flat::next_states [dict keys $cells] $liberty]
  set d_pins {}
  dict for {ref instances} $cells {
    set function [dict get $functions $ref]
    if {![::flat::ignores_d $function]} {
      error "$ref: next_state \"$function\" depends on D with SE at 1, so D cannot be left untimed"
    }
    puts "flat: $ref next_state \"$function\" does not depend on D with SE at 1 ([llength $instances] flops)"
    foreach cell $instances {
      set pin [get_pins -quiet "[get_full_name $cell]/D"]
      if {$pin eq ""} {
        error "[get_full_name $cell] has no D pin"
      }
      lappend d_pins $pin
    }
  }
  set_false_path -to $d_pins
  puts "flat: D pins of [llength $d_pins] scan flops with SE held at 1 left untimed"
}

# The top's functional SDC drops hold from the scan lockup latches, which inside one clock
# needs a proof: in function mode (no SE held at 1), every endpoint that a lockup latch
# reaches must be the SI pin of a scan flop whose SE is at 0, and each such flop's Liberty
# next_state must not depend on SI with SE at 0.
set lockups [get_cells -quiet scan_lockup*]
if {[llength $lockups] && ![llength $held_flops]} {
  set cells {}
  set count 0
  foreach path [find_timing_paths -from $lockups -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![regexp {^(.*)/SI$} $name -> instance]} {
      error "lockup latch reaches $name, which is not a scan flop's SI pin"
    }
    set se [get_pins -quiet "$instance/SE"]
    if {$se eq "" || [sta::pin_sim_logic_value $se] ne "0"} {
      error "lockup latch reaches $name, whose SE is not held at 0"
    }
    dict lappend cells [get_property [get_cells -of_objects $pin] ref_name] $name
    incr count
  }
  if {!$count} {
    error "no path from the lockup latches was found"
  }
  set functions [::flat::next_states [dict keys $cells] $liberty]
  dict for {ref pins} $cells {
    set function [dict get $functions $ref]
    if {![::flat::ignores_si $function]} {
      error "$ref: next_state \"$function\" depends on SI with SE at 0"
    }
  }
  puts "flat: the lockup latches reach $count SI pins, all with SE at 0, of [join [dict keys $cells] {, }], whose next_state ignores SI with SE at 0"
}

# Count endpoints that nothing constrains, other than the SE pins of those gates
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && ![dict exists $open_gates $name]} {
    if {[incr unconstrained] <= 10} {
      puts "flat: unconstrained: $name"
    }
  }
}
puts "RESULT unconstrained $unconstrained"
"""

TIMING_TCL = r"""
# Worst setup and hold slack of each path group
foreach group [lsort [sta::path_group_names]] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {check delay} $checks {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    puts [format "RESULT %s %s %.1f %s" $check [string map {" " _} $group] $slack \
      [get_full_name [get_property $path endpoint]]]
  }
}
"""

CHECKS = {"setup": "max", "hold": "min"}
SLACK = r"(\S+) (-?[0-9.]+) (\S+)"
SESSION_PATTERNS = {"unannotated": r"(\d+) (\d+)", "leaf": r"(\d+) (\S*)", "unconstrained": r"(\d+)"}


def session_state(found, design, limit):
    """Parasitics and clock tree as a session found them, as one line for the output"""
    (unannotated, partial), = found["unannotated"]
    (load, net), = found["leaf"]
    tree = int(load) <= limit
    if tree:
        state = "clocks propagated through the tree"
    else:
        state = f"clocks ideal, since there is no clock tree ({net} carries {load} register clock pins)"
    if design["estimate"]:
        state = ("ESTIMATE: placed databases, wire parasitics estimated from set_wire_rc "
                 "and the same at every corner, " + state)
    else:
        state = "extracted parasitics, " + state
    return int(unannotated) + int(partial), tree, state


def measure_slack(args, design, corners, modes, checks):
    """Worst slack per mode, corner, check and path group: {(mode, corner, check, group): (slack, endpoint)}"""
    body = preamble({"checks": [word for check in checks for word in (check, CHECKS[check])]}) + TIMING_TCL
    found = {}
    work = ROOT / args.work
    for mode in modes:
        for corner in corners:
            log(f"{mode} at {corner}: flat timing of {args.top} with every copy of {args.block}")
            script = session_script(args, design, corner, mode, body)
            output = run_tool(STA, script, work, f"{mode}_{corner}", args.timeout)
            rows = parse(output, dict(SESSION_PATTERNS, setup=SLACK, hold=SLACK))
            unannotated, tree, state = session_state(rows, design, args.tree_leaf_limit)
            log(f"  {state}")
            if unannotated:
                raise CheckError(f"{mode} at {corner}: {unannotated} drivers have no parasitics")
            (unconstrained,), = rows["unconstrained"]
            if int(unconstrained):
                raise CheckError(f"{mode} at {corner}: {unconstrained} unconstrained endpoints"
                                 f" (log {shown(work / (mode + '_' + corner + '.log'))})")
            timed = [(check, *row) for check in checks for row in rows[check]]
            if not timed:
                raise CheckError(f"{mode} at {corner}: no path was timed")
            for check, group, slack, endpoint in timed:
                found[(mode, corner, check, group)] = (float(slack), endpoint)
                log(f"  {check:5s} {group:14s} {float(slack):9.1f} ps  {endpoint}")
    return found


def judge(found):
    misses = [(key, value) for key, value in found.items() if value[0] < 0]
    for (mode, corner, check, group), (slack, endpoint) in misses:
        log(f"MISS {mode} {corner} {check} {group}: {slack:.1f} ps at {endpoint}")
    return not misses


SELFTEST_TCL = r"""
source flow/lib/platform.tcl
set functions [::flat::next_states $refs [::flow::std_libs SS]]
foreach ref $refs {
  puts "RESULT proof $ref [::flat::ignores_d [dict get $functions $ref]]"
}
puts "RESULT proof bad_mux [::flat::ignores_d $bad]"
foreach ref $refs {
  puts "RESULT proof si_$ref [::flat::ignores_si [dict get $functions $ref]]"
}
puts "RESULT proof si_bad_mux [::flat::ignores_si $bad]"
"""


def selftest(args):
    """The proofs that a scan flop ignores D with SE at 1 and SI with SE at 0, on the kit's
    scan flops, where they must hold, and on a scan mux with its select inverted, which they
    must refuse."""
    refs = ["SDFHx1_ASAP7_75t_L", "SDFHx4_ASAP7_75t_SL"]
    script = preamble({"refs": refs, "bad": "(D * SE) + (SI * !SE)"}) + PROOF_TCL + SELFTEST_TCL + f"\nputs {DONE}\n"
    output = run_tool(STA, script, ROOT / args.work, "selftest", args.timeout)
    found = dict(parse(output, {"proof": r"(\S+) ([01])"})["proof"])
    expected = dict({ref: "1" for ref in refs}, bad_mux="0")
    expected.update({f"si_{ref}": "1" for ref in refs}, si_bad_mux="0")
    for name, value in expected.items():
        if found.get(name) != value:
            raise CheckError(f"selftest: proof of {name} gave {found.get(name)}, expected {value}")
    log(f"PASS flat timing selftest: the D and SI proofs hold for {', '.join(refs)} and refuse a scan mux with its select inverted")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack per clock on the flat design")
    add_design_arguments(parser, "build/checks/flat_timing")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    parser.add_argument("--selftest", action="store_true",
                        help="only run the proof that leaves D untimed on a good and a bad flop")
    args = parser.parse_args()
    if args.selftest:
        try:
            return selftest(args)
        except CheckError as error:
            log(f"FAIL flat timing selftest: {error}")
            return 1
    try:
        design = design_inputs(args, args.corners)
        found = measure_slack(args, design, args.corners, args.modes, ["setup", "hold"])
    except CheckError as error:
        log(f"FAIL flat timing: {error}")
        return 1
    label = " (estimate)" if design["estimate"] else ""
    if judge(found):
        log(f"PASS flat timing{label}: no negative slack in {', '.join(args.modes)} at {', '.join(args.corners)}")
        return 0
    log(f"FAIL flat timing{label}: negative slack")
    return 1


if __name__ == "__main__":
    sys.exit(main())
