# Routing repair after the last ECO round
#
# Where the ECO round's router ended with markers, the nets named in them and the nets
# whose wires pass within FIX_RIPUP_UM of a marker are routed again, with every other
# wire held. A routed database without markers is copied unchanged.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_hold.tcl

source $::flow::block_dir/fix.tcl
set input $::env(FIX_INPUT)
set output 5_6_fix
set margin [expr {[info exists ::env(FIX_RIPUP_UM)] ? $::env(FIX_RIPUP_UM) : 2.0}]
set markers_file $::flow::reports/${input}_drc.rpt
set report $::flow::reports/${output}.txt
set channel [open $report w]

# The router's last marker report of the input: boxes and the nets that they name. A
# line that none of the three patterns reads stops the stage.
set boxes {}
set names {}
if {[file exists $markers_file]} {
  set source [open $markers_file]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "violation type:*" $line]} {
      continue
    } elseif {[string match "srcs:*" $line]} {
      foreach item [lrange $line 1 end] {
        if {[string match "net:*" $item]} {
          lappend names [string range $item 4 end]
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend boxes [list $x1 $y1 $x2 $y2 $layer]
    } else {
      error "route_fix: unread line in $markers_file: $line"
    }
  }
  close $source
}
puts $channel "markers in ${input}: [llength $boxes]"

if {[llength $boxes] == 0} {
  file copy -force $::flow::build/$input.odb $::flow::build/tmp/$output.odb
  file rename -force $::flow::build/tmp/$output.odb $::flow::build/$output.odb
  file mtime $::flow::build/$output.odb [clock seconds]
  puts $channel "changed 0"
  puts $channel "router_violations 0"
  close $channel
  ::flow::log "route_fix: no markers, $output.odb is a copy of $input.odb"
  exit
}

::flow::open_stage $input.odb none
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set grow [expr {round($margin * $unit)}]
set areas {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  lappend areas [list [expr {round($x1 * $unit) - $grow}] [expr {round($y1 * $unit) - $grow}] \
    [expr {round($x2 * $unit) + $grow}] [expr {round($y2 * $unit) + $grow}]]
}
set bins [box_bins $areas]

# Unroute the named nets and every net with a wire on M1 to M5 near a marker; their
# global-route guides stay.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {$name in $names || [wire_meets [$net getWire] {M1 M2 M3 M4 M5} $bins]} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
::flow::log "route_fix: [llength $boxes] markers, [llength $rerouted] nets within $margin um routed again"

clear_pin_access
set held [hold_routed_nets]
::flow::log "route_fix: [expr {[llength $held] / 4}] routed nets held as special wiring"
detailed_route -output_drc $::flow::reports/${output}_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
release_held_nets $held

set antennas [check_antennas]
if {$antennas > 0} {
  error "route_fix: $antennas antenna violations after routing"
}
global_connect
::flow::log "route_fix: router markers after the repair: $markers"
::flow::save_stage $output.odb

puts $channel "changed 1"
puts $channel "nets routed again: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $channel "  $name"
}
puts $channel "router_violations $markers"
close $channel
