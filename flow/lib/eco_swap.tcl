# Flavour swap on the routed database: setup repair without routing
#
# ASAP7's LVT and SLVT cells of one name share their outline and pins, so a cell can take
# the other flavour on a routed database without new wires; only the GDS changes. For
# each endpoint under the setup margin at the slow corner, the LVT cells of its worst
# path take their SLVT twins, one path at a time, as long as no hold check of the
# functional or shift mode goes below the hold margin. Reads SWAP_INPUT, writes
# SWAP_OUTPUT.

source [file dirname [info script]]/common.tcl

set input $::env(SWAP_INPUT)
set output $::env(SWAP_OUTPUT)
set setup_margin $::env(SWAP_SETUP_MARGIN_PS)
set hold_margin $::env(SWAP_HOLD_MARGIN_PS)
set report $::flow::reports/${output}.txt

# The input's extracted wires come from its ECO round's after-check, since extraction
# rewrites the wires that it reads and this session writes the database.
::flow::open_stage $input.odb none $::env(CORNERS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::flow::build/tmp/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# Shift paths are timed in the functional mode with the scan enable free.
::flow::free_scan_enable

proc worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# The SLVT twin of an LVT cell, or "" where there is none
proc twin {cell} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL" || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

set channel [open $report w]
set hold_before [worst_hold]
puts $channel [format "worst hold before: %.1f ps" $hold_before]
set swapped {}
set endpoints [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $setup_margin -sort_by_slack]
# Latches borrow time, so their 0 ps is no miss.
set latches [dict create]
foreach cell [all_registers -cells -level_sensitive] {
  dict set latches [get_full_name $cell] 1
}
set pins {}
foreach path $endpoints {
  set pin [get_property $path endpoint]
  if {[sta::object_type $pin] eq "Pin" && [dict exists $latches [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  lappend pins [get_full_name $pin]
}
puts $channel "setup endpoints under $setup_margin ps at SS: [llength $pins]"
foreach pin $pins {
  set object [get_pins -quiet $pin]
  if {$object eq "" || [get_property $object slack_max] >= $setup_margin} {
    continue
  }
  set path [lindex [find_timing_paths -to $object -path_delay max -scenes SS] 0]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[sta::object_type $point_pin] ne "Pin"} {
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    if {[twin $cell] ne "" && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set done {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set old [get_property $cell ref_name]
    replace_cell $name [twin $cell]
    if {[worst_hold] < min($hold_margin, $hold_before)} {
      replace_cell $name $old
      continue
    }
    lappend done "$name $old [get_property $cell ref_name]"
    if {[get_property $object slack_max] >= $setup_margin} {
      break
    }
  }
  lappend swapped {*}$done
  puts $channel [format "  %-60s %2d swapped, setup %8.1f" $pin [llength $done] [get_property $object slack_max]]
}
puts $channel "cells swapped: [llength $swapped]"
foreach entry $swapped {
  puts $channel "  $entry"
}
puts $channel [format "worst hold after: %.1f ps" [worst_hold]]
close $channel
puts [exec cat $report]
::flow::save_stage $output.odb
