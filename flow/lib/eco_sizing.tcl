# Driver sizing on extracted wires, for the ECO stage
#
# repair_design judges a routed net by its own estimate of the wire, and on the top it
# left nets of 17 to 25 loads at up to 787 ps of slew, which the extracted wires show.
# Here each driver of a pin over the slew limit is sized on the extracted wires that it
# drives, which stay as they are: the smallest cell of its family that brings every load
# of its net under the target at every corner. Nets that no size mends are returned.

namespace eval ::eco {}

# Cells of a driver's family (BUFx3_ASAP7_75t_L: BUF at every drive and flavour),
# usable and present in the database, smallest area first
proc ::eco::family {master} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_(ASAP7_75t)_[A-Z]+$} $master -> base kit]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet "${base}x*_${kit}_*"] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+f?_${kit}_(L|SL)\$" $name]} {
      continue
    }
    if {[get_property $cell dont_use]} {
      continue
    }
    set db [[ord::get_db] findMaster $name]
    if {$db eq "NULL"} {
      continue
    }
    dict set found $name [expr {[$db getWidth] * [$db getHeight]}]
  }
  return [lmap entry [lsort -integer -index 1 [lmap {name area} $found {list $name $area}]] {lindex $entry 0}]
}

# Worst slew over a net's load pins, at every corner
proc ::eco::worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# The driving instance pin of a net, or "" for a port or a block
proc ::eco::driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master ne "NULL" && ![$master isBlock]} {
      return $pin
    }
  }
  return ""
}

# Nets with a load pin over the limit, from report_check_types
proc ::eco::slew_nets {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match *(VIOLATED)* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [dict keys $nets]
}

# Size the drivers of every net over the limit to the target (ps). Returns
# {resized {inst old new ...} unmended {net ...}}.
proc ::eco::size_slew_drivers {target} {
  set resized {}
  set unmended {}
  foreach name [::eco::slew_nets] {
    set net [get_nets $name]
    set pin [::eco::driver $net]
    if {$pin eq ""} {
      lappend unmended $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    set old [get_property $cell ref_name]
    set best $old
    set best_slew [::eco::worst_load_slew $net]
    set chosen ""
    set old_area 0
    foreach candidate [::eco::family $old] {
      if {$candidate eq $old} {
        continue
      }
      replace_cell $instance $candidate
      set slew [::eco::worst_load_slew $net]
      if {$slew < $best_slew} {
        set best $candidate
        set best_slew $slew
      }
      if {$slew <= $target} {
        set chosen $candidate
        break
      }
    }
    # Where no size mends the net, the wire itself is too long: the driver keeps its
    # cell and the net is split instead.
    if {$chosen eq ""} {
      replace_cell $instance $old
      lappend unmended $name
      puts [format "flow: eco: slew on %s: no size of %s (%s) mends it, at best %.1f ps" $name $instance \
        $old $best_slew]
      continue
    }
    replace_cell $instance $chosen
    lappend resized $instance $old $chosen
    puts [format "flow: eco: slew on %s: %s %s -> %s, worst load %.1f ps" $name $instance $old $chosen \
      [::eco::worst_load_slew $net]]
  }
  return [list resized $resized unmended $unmended]
}

# Location of a pin in microns: a cell pin's average access point, or a port's box centre
proc ::eco::pin_location {pin} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[sta::object_type $pin] eq "Port"} {
    set box [[sta::sta_to_db_port $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# Split a list of {pin x y} into groups of at most `most` loads, halving along the
# longer side of their box each time
proc ::eco::bisect {loads most} {
  if {[llength $loads] <= $most} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::eco::bisect [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [::eco::bisect [lrange $sorted $half end] $most]]
}

# Split a net whose wire is too long for any driver: each group of at most `most`
# nearby loads gets a buffer at its centre; a net of one load gets one buffer halfway
# between its driver and the load. Returns the names of the new buffers.
proc ::eco::split_net {name cell most} {
  set net [get_nets $name]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads [concat [list [get_full_name $pin]] [::eco::pin_location $pin]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [concat [list [get_full_name $port]] [::eco::pin_location $port]]
  }
  set added {}
  if {[llength $loads] == 1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      set driver [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
    }
    lassign [::eco::pin_location $driver] x0 y0
    lassign [lindex $loads 0] pin x1 y1
    set location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set groups [list [list [list $pin $x1 $y1]]]
    set locations [list $location]
  } else {
    set groups [::eco::bisect $loads $most]
    set locations {}
    foreach group $groups {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      lappend locations [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  foreach group $groups location $locations {
    set pins {}
    foreach load $group {
      set pin [get_pins -quiet [lindex $load 0]]
      if {$pin eq ""} {
        set pin [get_ports [lindex $load 0]]
      }
      lappend pins $pin
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name slew_eco -net_name slew_eco_net]
    lappend added $buffer
  }
  puts [format "flow: eco: slew on %s: split %d loads into %d groups with %s" $name [llength $loads] \
    [llength $groups] $cell]
  return $added
}
