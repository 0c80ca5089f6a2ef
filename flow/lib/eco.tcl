# ECO stage on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_sizing.tcl
source [file dirname [info script]]/eco_hold.tcl

# A round reads one routed stage and writes the next, with the block's settings of that
# round: 5_route to 5_3_eco with eco.tcl, and a second round where the block has one.
if {![info exists ::env(ECO_INPUT)]} {
  set ::env(ECO_INPUT) 5_route
}
if {![info exists ::env(ECO_OUTPUT)]} {
  set ::env(ECO_OUTPUT) 5_3_eco
}
if {![info exists ::env(ECO_SETTINGS)]} {
  set ::env(ECO_SETTINGS) eco.tcl
}
source $::flow::block_dir/$::env(ECO_SETTINGS)
set ::eco_input $::env(ECO_INPUT)
set ::eco_name $::env(ECO_OUTPUT)

# How the changed nets are routed: "held", with every untouched net held as fixed
# special wiring, or "all", with every signal net routed again on its guides.
if {![info exists ::env(ECO_ROUTE)]} {
  set ::env(ECO_ROUTE) held
}
# In the held mode, nets whose wires on M1 to M3 pass within ECO_RIPUP_UM of a new,
# resized or moved cell are routed again too, so that held metal does not cover the
# cell's pins. 0 leaves them held.
if {![info exists ::env(ECO_RIPUP_UM)]} {
  set ::env(ECO_RIPUP_UM) 0
}
# Electrical repair: "design" runs repair_design, which judges routed nets by its own
# wire estimate; "extracted" sizes each driver of a pin over the limit on its extracted
# wires to ECO_SLEW_TARGET_PS, and splits the nets that no size mends.
if {![info exists ::env(ECO_ELECTRICAL)]} {
  set ::env(ECO_ELECTRICAL) design
}
set step $::env(ECO_STEP)
set corners $::env(CORNERS)
set margin $::env(ECO_HOLD_MARGIN_PS)
# Setup is repaired to this margin (ps) where the checks find a failing endpoint.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 0}]
set modes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set input $::flow::build/$::eco_input.odb
set output $::flow::build/$::eco_name.odb

proc plan_file {mode} {
  return $::flow::build/tmp/${::eco_name}_$mode.plan
}

# Open a database with its extracted wires in every corner and one mode's constraints.
# The constraints come after the parasitics, since they pick their reference pins from
# the clock arrivals. Extraction rewrites the wires that it reads, so no session that
# extracts writes the database.
proc open_timed {database spef sdc {extract 0}} {
  ::flow::open_stage $database none $::env(CORNERS)
  if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::flow::platform_dir/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Worst slack of each endpoint below a limit (zero by default), over the corners, as
# {pin {slack corner}}
proc failing_endpoints {delay {limit 0.0}} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack >= $limit} {
        continue
      }
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
        dict set found $pin [list $slack $corner]
      }
    }
  }
  return $found
}

# Slew, capacitance and fanout violators, one line each
proc electrical_violations {} {
  set file $::flow::build/tmp/${::eco_name}_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[string match *(VIOLATED)* $line]} {
      lappend lines [string trim $line]
    }
  }
  close $channel
  return $lines
}

# Insert one delay cell in front of a load pin or output port, placed beside it.
proc insert_delay_cell {name} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  } else {
    set pin [get_ports $name]
    set box [[sta::sta_to_db_port $pin] getBBox]
  }
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]

  # Place the cell at a block's pin, since no row lies over the block.
  if {[get_pins -quiet $name] ne ""} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    }
  }
  insert_buffer -buffer_cell [lindex $::flow::hold_cells 0] -load_pins $pin -location $location \
    -buffer_name hold_eco -net_name hold_eco_net
}

# Pins of a net, as instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Boxes of the named cells, widened by a margin in microns, in bins of 10 um
proc ripup_bins {names margin} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set grow [expr {round($margin * $unit)}]
  set block [ord::get_db_block]
  set areas {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return [box_bins $areas]
}

# Time one mode and plan its hold repair
if {$step eq "check"} {
  set stage $::env(ECO_STAGE)
  set mode $::env(ECO_MODE)
  set when [expr {$stage eq $::eco_input ? "before" : "after"}]
  set spef $::flow::build/tmp/$stage.spef

  # Extract in the first mode's session, and read its result in the other.
  open_timed $stage.odb $spef [dict get $modes $mode] [expr {$mode eq "func"}]

  # Report slack per corner and path group, and what fails.
  set setup [failing_endpoints max]
  set hold [failing_endpoints min]
  set electrical [electrical_violations]
  set file $::flow::reports/${::eco_name}_${when}_$mode.txt
  set channel [open $file w]
  puts $channel "Mode $mode on $stage.odb, extracted wires at [join $corners {, }]"
  puts $channel ""
  puts $channel [format "%-6s %-14s %10s %12s %9s" corner group wns_ps tns_ps failing]
  foreach corner $corners {
    ::flow::slack_rows $channel $corner max
  }
  puts $channel ""
  puts $channel [format "%-6s %-14s %10s %12s %9s" corner group whs_ps ths_ps failing]
  foreach corner $corners {
    ::flow::slack_rows $channel $corner min
  }
  puts $channel ""
  puts $channel "setup endpoints below zero: [dict size $setup]"
  dict for {pin worst} $setup {
    puts $channel [format "  %-60s %-3s %8.1f" $pin [lindex $worst 1] [lindex $worst 0]]
  }
  puts $channel "hold endpoints below zero: [dict size $hold]"
  dict for {pin worst} $hold {
    puts $channel [format "  %-60s %-3s %8.1f" $pin [lindex $worst 1] [lindex $worst 0]]
  }
  puts $channel "slew, capacitance and fanout violations: [llength $electrical]"
  foreach line $electrical {
    puts $channel "  $line"
  }

  # Plan the hold repair on the database that is checked before the ECO. Delay cells
  # go in front of each failing pin, one at a time, until its hold slack reaches the
  # margin at every corner, and never so many that its setup slack goes below zero.
  set plan {}
  set most_cells 8
  if {$when eq "before" && [dict size $hold] > 0} {
    unset_dont_use $::flow::hold_cells
    puts $channel "hold repair planned with [lindex $::flow::hold_cells 0] to a margin of $margin ps:"
    foreach pin [lsort [dict keys $hold]] {
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        set object [get_ports $pin]
      }
      set count 0
      while {[get_property $object slack_min] < $margin && $count < $most_cells} {
        insert_delay_cell $pin
        if {[get_property $object slack_max] < 0.0} {
          break
        }
        incr count
      }
      if {$count > 0} {
        lappend plan $pin $count
      }
      puts $channel [format "  %-60s %2d cells, hold %8.1f, setup %8.1f" $pin $count \
        [get_property $object slack_min] [get_property $object slack_max]]
    }
  }
  close $channel
  puts [exec cat $file]

  if {$when eq "before"} {
    set channel [open [plan_file $mode] w]
    puts $channel [list hold $plan hold_failing [dict size $hold] setup [dict size $setup] \
      electrical [llength $electrical]]
    close $channel
  }
  exit
}

# Repair what the checks found, or copy the database when there is nothing to repair
set plans [dict create]
set hold [dict create]
set failing {}
foreach mode [dict keys $modes] {
  set channel [open [plan_file $mode]]
  set plan [read $channel]
  close $channel
  dict set plans $mode $plan
  foreach {pin count} [dict get $plan hold] {
    if {![dict exists $hold $pin] || $count > [dict get $hold $pin]} {
      dict set hold $pin $count
    }
  }
  lappend failing "failing in $mode: [dict get $plan hold_failing] hold and [dict get $plan setup] setup\
    endpoints, [dict get $plan electrical] slew, capacitance and fanout violations"
}

# Pad the pins that no view times for hold with the block's fixed count of delay cells.
if {[info exists ::env(ECO_PAD_PINS)]} {
  foreach pin $::env(ECO_PAD_PINS) {
    if {![dict exists $hold $pin] || [dict get $hold $pin] < $::env(ECO_PAD_CELLS)} {
      dict set hold $pin $::env(ECO_PAD_CELLS)
    }
  }
}
set setup [dict get $plans func setup]
set electrical [expr {[dict get $plans func electrical] + [dict get $plans shift electrical]}]
set report $::flow::reports/${::eco_name}_changes.txt
set channel [open $report w]
puts $channel [join $failing "\n"]
if {[info exists ::env(ECO_PAD_PINS)]} {
  puts $channel "padded with $::env(ECO_PAD_CELLS) delay cell each: [join $::env(ECO_PAD_PINS) {, }]"
}
if {[dict get $plans shift setup] > 0} {
  puts $channel "Setup fails in shift, which the repair does not time."
}

# Copy the input when there is nothing to repair, so that the final stage's stamp stays
# unchanged.
if {[dict size $hold] == 0 && $setup == 0 && $electrical == 0} {
  file copy -force $input $::flow::build/tmp/$::eco_name.odb
  file rename -force $::flow::build/tmp/$::eco_name.odb $output

  # Date the copy now, since make compares it with the stamp and the copy keeps the
  # input's date.
  file mtime $output [clock seconds]
  puts $channel "changed 0"
  puts $channel "Nothing is repaired, so $::eco_name.odb is a copy of $::eco_input.odb."
  close $channel
  puts [exec cat $report]
  ::flow::log "eco: nothing to repair, $::eco_name.odb is a copy of $::eco_input.odb"
  exit
}

open_timed $::eco_input.odb $::flow::build/tmp/$::eco_input.spef [dict get $modes func]
remove_fillers

# Note each cell's master and place, and each net's pins.
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair inside an incremental global route: electrical violations and setup in the
# functional mode, then the planned delay cells of both modes. Electrical repair goes
# first, since after setup repair had split a net's loads it found the net's old global
# route (RSZ-0074).
global_route -start_incremental
if {$electrical > 0 && $::env(ECO_ELECTRICAL) eq "design"} {
  repair_design -verbose
} elseif {$electrical > 0} {
  set sized [::eco::size_slew_drivers $::env(ECO_SLEW_TARGET_PS)]
  foreach name [dict get $sized unmended] {
    ::eco::split_net $name $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_LOADS)
  }
}
if {$setup > 0} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
unset_dont_use $::flow::hold_cells
dict for {pin count} $hold {
  for {set index 0} {$index < $count} {incr index} {
    insert_delay_cell $pin
  }
}

# With ECO_HOLD_AGAIN, hold is timed again in the functional mode after the repairs above,
# which can speed paths up (a split net's far loads arrive earlier), and delay cells are
# added to each endpoint under the margin as in the plan. New nets have no wire yet, which
# makes their data early, the pessimistic side for hold.
if {[info exists ::env(ECO_HOLD_AGAIN)] && $::env(ECO_HOLD_AGAIN)} {
  set again [failing_endpoints min $margin]
  ::flow::log "eco: [dict size $again] endpoints under the hold margin after the repairs"
  foreach pin [lsort [dict keys $again]] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    set count 0
    while {[get_property $object slack_min] < $margin && $count < 8} {
      insert_delay_cell $pin
      incr count
      if {[get_property $object slack_max] < 0.0} {
        break
      }
    }
    puts $channel [format "hold again: %-60s %2d cells, hold %8.1f, setup %8.1f" $pin $count \
      [get_property $object slack_min] [get_property $object slack_max]]
  }
}
set_dont_use $::flow::dont_use

# Lock the unchanged cells around legalization, so that only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# List new, resized, moved and removed cells.
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $cells_before $name] old_master location orient
  if {$old_master ne $master} {
    lappend resized "$name $old_master $master"
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  dict unset cells_before $name
}
set removed [dict keys $cells_before]
set changed [dict create]
foreach entry [concat $added $resized] {
  dict set changed [lindex $entry 0] 1
}
foreach name $moved {
  dict set changed $name 1
}

# Unroute only the nets whose pins changed or moved. New nets have no wires yet.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {!$dirty} {
    continue
  }
  lappend touched $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
::flow::log "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
  [llength $touched] nets to route again"
global_route -end_incremental

# New and resized cells have no stored pin access (clear_pin_access).
clear_pin_access

# With ECO_ROUTE all, every signal net is routed again on its kept global-route guides.
# On the top, holding the untouched nets (below) left its 1,110 touched nets with 10,878
# router markers after the first pass and 8,632 at 70% of the second, far from converging.
if {$::env(ECO_ROUTE) eq "all"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  ::flow::log "eco: wires of all $unrouted routed nets removed, their guides kept"
} elseif {$::env(ECO_RIPUP_UM) > 0} {
  set bins [ripup_bins [dict keys $changed] $::env(ECO_RIPUP_UM)]
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[wire_meets [$net getWire] {M1 M2 M3} $bins]} {
      odb::dbWire_destroy [$net getWire]
      lappend touched [$net getName]
      incr near
    }
  }
  ::flow::log "eco: wires of $near more nets within $::env(ECO_RIPUP_UM) um of a changed cell removed,\
    their guides kept"
}

# Hold every routed net while the unrouted ones are routed. A plain incremental route
# checks and repairs the whole die, and so reroutes nets that the ECO never touched:
# on the partition, its first pass took an hour at 3 threads and found 542 markers on
# untouched wires. A held net's own wire is detached meanwhile, since the router's
# write-back destroys it, and so are its guides, since the router rejects a guide whose
# pins it skips.
set held [hold_routed_nets]
::flow::log "eco: [expr {[llength $held] / 4}] routed nets held as special wiring"

# ECO_ROUTE_END_ITER caps the router's passes; a block's routing repair stage (fix.tcl)
# takes the markers that are left.
set violations $::flow::reports/${::eco_name}_drc.rpt
set passes {}
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
}
detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1 {*}$passes
set markers [drt::detailed_route_num_drvs]

release_held_nets $held

# Check antennas, then fill and connect the supplies again. The kit's LEF has no
# antenna rules, so a violation here means other rules than the flow was built for.
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas antenna violations after routing, which the ECO does not repair"
}
filler_placement $::flow::fill_cells
check_placement -verbose
global_connect

::flow::log "eco: router markers after the ECO: $markers"
::flow::save_stage $::eco_name.odb

puts $channel "changed 1"
puts $channel "cells added: [llength $added]"
foreach entry $added {
  puts $channel "  $entry"
}
puts $channel "cells resized: [llength $resized]"
foreach entry $resized {
  puts $channel "  $entry"
}
puts $channel "cells removed: [llength $removed]"
foreach name $removed {
  puts $channel "  $name"
}
puts $channel "cells moved by legalization: [llength $moved]"
puts $channel "nets routed again: [llength $touched]"
foreach name [lsort $touched] {
  puts $channel "  $name"
}
puts $channel "router_violations $markers"
close $channel
puts [exec cat $report]
::flow::report_cells $::eco_name
