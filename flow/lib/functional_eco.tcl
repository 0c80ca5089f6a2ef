# Functional ECO on the released routed top

source [file dirname [info script]]/common.tcl

set start $::env(ECO_START)
set plan $::flow::build/tmp/eco1_plan.tsv
set dump $::flow::build/tmp/eco1_database.tsv
set report $::flow::reports/eco1_patch.txt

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

# Write the connectivity, places and pin directions that the patch planner reads.
proc dump_database {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set core [$block getCoreArea]
  puts $channel [join [list C [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict set masters [$master getName] $master
    set box [$inst getBBox]
    puts $channel [join [list I [$inst getName] [$master getName] [$inst getPlacementStatus] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts $channel [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    puts $channel [join [list B [$bterm getName] [$net getName] [$bterm getIoType] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      puts $channel [join [list M $name [$mterm getName] [$mterm getIoType]] \t]
    }
  }
  close $channel
}

# Connect a pin, lifting dont_touch for the edit
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
  $inst setDoNotTouch $kept
}

# Hold a routed net as special wiring with its own shapes, so that the router takes it
# as fixed metal. Each segment's box takes in its end extensions, and a patch keeps the
# offsets that the wire stores after its opcode.
proc hold_net {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x0f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  set here {0 0}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] [expr {[$layer getWidth] / 2}]]
      } else {
        set point [$decoder getPoint_ext]
      }
      if {$last ne {}} {
        hold_segment $swire $layer $last $point
      }
      set last $point
      set here [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      odb::dbSBox_create $swire $via {*}$here STRIPE
      set layer [expr {[$layer getName] eq [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
      set last [concat $here [expr {[$layer getWidth] / 2}]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      lassign $patch left bottom right top
      lassign $here x y
      odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}] STRIPE
    }
  }
  $net setSpecial
  return $swire
}

proc hold_segment {swire layer begin end} {
  lassign $begin x1 y1 extension1
  lassign $end x2 y2 extension2
  if {$x1 == $x2 && $y1 == $y2} {
    return
  }
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
  }
  set horizontal [expr {$y1 == $y2}]
  set width [$layer getWidth]
  if {$horizontal != ([$layer getDirection] eq "HORIZONTAL")} {
    set width [$layer getWrongWayWidth]
  }
  set half [expr {$width / 2}]
  if {$horizontal} {
    odb::dbSBox_create $swire $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] \
      [expr {$x2 + $extension2}] [expr {$y2 + $width - $half}] STRIPE
  } else {
    odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] \
      [expr {$x2 + $width - $half}] [expr {$y2 + $extension2}] STRIPE
  }
}

# released database, without its fill
::flow::read_libraries SS
read_db $start
::flow::set_parasitics
source $::flow::block_dir/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# Plan the patch from both netlists and the database.
dump_database $dump
set liberty [::flow::std_libs SS {L}]
::flow::log "eco: planning the patch"
exec $::env(PYTHON) scripts/eco_cones.py --old $::env(ECO_OLD_NETLIST) --new $::env(ECO_NEW_NETLIST) \
  --dump $dump --liberty {*}$liberty --plan $plan --report $::flow::reports/eco1_cones.txt \
  --work $::flow::build/tmp >@ stdout 2>@ stderr

# Note each cell's master and place, and each net's pins.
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

# Apply the plan.
set ::touched_nets {}
set channel [open $plan]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach line $lines {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields -> name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    connect {
      lassign $fields -> name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: plan names a missing cell $name or net $net_name"
      }
      connect_pin $inst $pin $net
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend ::touched_nets [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Remove the nets that the patch left without pins.
set emptied 0
foreach name [lsort -unique $::touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect

# Prove the patched netlist against the new one before any placement or routing.
set patched $::flow::build/tmp/eco1_patched.v
write_verilog -remove_cells [concat $::flow::fill_cells $::flow::tap_cell] $patched
exec $::env(PYTHON) scripts/eco_cones.py --old $::env(ECO_OLD_NETLIST) --new $::env(ECO_NEW_NETLIST) \
  --dump $dump --liberty {*}[::flow::std_libs SS] --verify $patched --report $::flow::reports/eco1_verify.txt \
  --work $::flow::build/tmp >@ stdout 2>@ stderr

# Legalize the new cells with every other cell locked.
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The patch adds some 8,500 cells around the crossbar, where the released rows are full, and the
# legalizer's default reach of 500 sites and 100 rows left 513 of them unplaced.
detailed_placement -max_displacement {120 120}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check without the padding, which the released ECO stage's delay cells never had.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# List new, moved and removed cells.
set added {}
set moved {}
set resized {}
set new_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    dict set new_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  dict unset cells_before $name
}
set removed [dict keys $cells_before]

# Unroute the nets whose pins changed. New nets have no wires yet.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    continue
  }
  lappend touched $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
::flow::log "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved,\
  [llength $touched] nets to route"

# Clear the stored pin access of every cell, so that the router finds it again for all of
# them, since its write-back of access points fails on a mix of new and stored ones.
set most -1
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  set most [expr {max($most, [$inst getPinAccessIdx])}]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index <= $most} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# Global routing of every net on the patched placement, with the top's own layer
# adjustments, gives the touched nets guides that allow for the congestion of the whole
# die. The untouched nets keep their detailed wires, and after this step their own guides
# again. Two other ways failed on the 8,229 nets of the first full patch: an incremental
# global route (global_route -end_incremental) ran for over two hours on one core, and a
# global route of the touched nets alone, with the routed nets held as special wiring,
# overflowed: the global router reads every held shape as an obstruction, on top of the
# layer adjustments, and one that lies inside a single gcell (a via's enclosure, a short
# stub) as a track blocked across that gcell's edge.
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides [$net getName] $guides
}
# The constraints name the clocks, so that the router gives the clock nets their layers and rules.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/sbr_top/route.tcl
set congestion $::flow::reports/eco1_grt_congestion.rpt

# Leave pin access to the detailed router. A pin_access call here, with its own layer defaults, left 1,503
# markers after two routing passes, 1,226 of them untouched clock and signal nets against the supply rails.
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations $::env(ECO_GRT_ITERATIONS) \
    -verbose} message]} {
  ::flow::log "eco: global routing failed: $message"
  ::flow::save_stage 5_1_grt_failed.odb
  ::flow::save_picture $::flow::build/5_1_grt_failed.odb $::flow::reports/eco1_grt_failed.png "Routing Congestion"
  exit 1
}
::flow::log "eco: global routing of every net done"

# Hold every routed net as special wiring, with its own wire and guides set aside, while
# the detailed router routes the touched nets around it: a plain detailed route checks and
# repairs the whole die, and so reroutes nets that the patch never touched.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  set swire [hold_net $net]
  $wire detach
  lappend held $net $wire $swire [dict get $saved_guides [$net getName]]
}
::flow::log "eco: [expr {[llength $held] / 4}] routed nets held as special wiring"

set violations $::flow::reports/eco1_drc.rpt
detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::env(ECO_DRT_ITERATIONS)
set markers [drt::detailed_route_num_drvs]

# Release the held nets with their own wires and guides.
foreach {net wire swire guides} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Fill and connect the supplies again.
set antennas [check_antennas]
filler_placement $::flow::fill_cells
check_placement -verbose
global_connect
::flow::save_stage 5_route.odb

set channel [open $report w]
puts $channel "Functional patch of $start"
puts $channel "cells added: [llength $added]"
foreach entry [lsort $added] {
  puts $channel "  $entry"
}
puts $channel "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $channel "  $name"
}
puts $channel "cells resized: [llength $resized]"
puts $channel "cells moved by legalization: [llength $moved]"
foreach name [lsort $moved] {
  puts $channel "  $name"
}
puts $channel "nets removed, left without pins: $emptied"
puts $channel "nets routed again: [llength $touched]"
foreach name [lsort $touched] {
  puts $channel "  $name"
}
puts $channel "antenna violations: $antennas"
puts $channel "router_violations $markers"
close $channel
::flow::log "eco: router markers after the patch: $markers"
