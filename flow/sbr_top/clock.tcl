# sbr_top clock trees

set memories [::flow::block_instances fakeregfile_128x64]
set links [::flow::block_instances sbr_link]

# Give each clock's scan mux, the root of its tree, a stronger master. Like the tree's
# buffers (setup.tcl), the roots, the root buffers and the partition branch are SLVT; the
# lockup latches' feeds and the branch's delay stages stay LVT.
foreach port {core_clk cpri_clk jlink_clk0 jlink_clk1 jlink_clk2 jlink_clk3} {
  ::flow::size_clock_root $port AO21x2_ASAP7_75t_SL
}

# Drive the muxes' select nets from strong gates and a buffer beside each group of muxes.
# The scan_mode inverter and the scan_clk gate each feed all six muxes across the die, and
# repair leaves them alone because scan_mode is a constant in both modes, which left 670 ps
# of slew at the muxes.
set select_loads {}
foreach port {core_clk cpri_clk jlink_clk0 jlink_clk1 jlink_clk2 jlink_clk3} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set mux [::flow::driver [::flow::root_net $port]]
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $port_net} {
      dict lappend select_loads [$net getName] $iterm
    }
  }
}
dict for {name loads} $select_loads {
  set gate [::flow::driver [[ord::get_db_block] findNet $name]]
  set master [regsub {x[0-9p]+_} [[$gate getMaster] getName] {x6_}]
  set replacement [[ord::get_db] findMaster $master]
  if {$replacement eq "NULL"} {
    error "no master $master for [$gate getName]"
  }
  $gate swapMaster $replacement
  ::flow::log "clock select net $name driven by [$gate getName] as $master"
}
estimate_parasitics -placement
dict for {name loads} $select_loads {
  set groups {}
  foreach iterm $loads {
    lassign [::flow::pin_location $iterm] x y
    dict lappend groups [expr {$x < 100.0 ? "partitions" : "core"}] $iterm
  }
  dict for {side group} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $group {
      lassign [::flow::pin_location $iterm] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $group]
    ::flow::insert_clock_buffer BUFx4_ASAP7_75t_L $group [expr {$x_sum / $count}] [expr {$y_sum / $count}] \
      clock_select
  }
}

# Take the memories' clock gates and the partitions' core_clk pins off their nets. The
# tree builder takes both for macros and balances them on a tree of their own, which
# clocked a memory 420 ps after its launch registers.
set gate_clocks {}
foreach memory $memories {
  foreach pin {wclk rclk} {
    set gate [::flow::driver [[$memory findITerm $pin] getNet]]
    lappend gate_clocks [::flow::clock_input $gate]
  }
}
set gate_roots [::flow::detach_pins $gate_clocks]
set link_pins {}
foreach link $links {
  lappend link_pins [$link findITerm core_clk]
}
::flow::detach_pins $link_pins

# The lockup latches that join each partition's link chain to its core chain are the
# top's only link clock registers, and they stand on the far side of the partition
# from the clock's root. Take them off too, since the tree builder would put the
# buffers between the two sinks over the partition, where none can be placed.
set lockup_pins {}
foreach port {jlink_clk0 jlink_clk1 jlink_clk2 jlink_clk3} {
  foreach iterm [[::flow::root_net $port] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend lockup_pins [list $port $iterm]
    }
  }
}
::flow::detach_pins [lmap entry $lockup_pins {lindex $entry 1}]

# Hold the scan muxes in place while the tree builder runs. It clones any logic cell on a
# clock net whose loads lie far apart and moves each copy to its loads' centre: it put a copy
# of core_clk's mux beside the partitions for 13 loads and moved the mux from the port to the
# die's middle, so the port's wire crossed the die and the whole tree came out 300 ps later.
set root_muxes {}
foreach port {core_clk cpri_clk jlink_clk0 jlink_clk1 jlink_clk2 jlink_clk3} {
  set mux [::flow::driver [::flow::root_net $port]]
  $mux setPlacementStatus FIRM
  lappend root_muxes $mux
}

clock_tree_synthesis -buf_list $::flow::clock_buffers -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets

foreach mux $root_muxes {
  $mux setPlacementStatus PLACED
}

# Give each register that the tree builder wired to a branch net a leaf buffer of its own.
# The builder drives a cluster of one register straight from the branch, beside the other
# clusters' leaf buffers, which clocked that register a stage (20 ps at SS) ahead of its tree.
foreach port {core_clk cpri_clk} {
  foreach net [::flow::register_leaves [::flow::root_net $port]] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [[::flow::output_pin $inst] getNet] ne "NULL"} {
        incr buffers
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        lappend registers $iterm
      }
    }
    if {$buffers > 0 && [llength $registers] > 0} {
      lassign [::flow::pin_location [lindex $registers 0]] x y
      ::flow::insert_clock_buffer BUFx4_ASAP7_75t_SL $registers $x $y register_leaf
    }
  }
}

# Move each leaf buffer that stands far from its registers to their centre. Behind a
# clock gate the tree builder put a framer memory entry's leaf with its siblings beside
# the gate, 20 um from its ten flops; the wire from it gave those flops 63 ps of clock
# slew at TT after routing, against the 60 ps limit. The wire moves to the leaf's input,
# which a stronger buffer drives. Detailed placement below legalizes the moved buffers.
set leaf_distance 6.0
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[::flow::output_pin $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" \
          || ![regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
      break
    }
    lappend loads $iterm
  }
  if {!$registers_only || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $loads {
    lassign [::flow::pin_location $iterm] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set centre_x [expr {$x_sum / [llength $loads]}]
  set centre_y [expr {$y_sum / [llength $loads]}]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set width [expr {double([$box xMax] - [$box xMin]) / $unit}]
  set height [expr {double([$box yMax] - [$box yMin]) / $unit}]
  set x [expr {double([$box xMin]) / $unit + $width / 2}]
  set y [expr {double([$box yMin]) / $unit + $height / 2}]
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance > $leaf_distance} {
    $inst setLocation [expr {round(($centre_x - $width / 2) * $unit)}] \
      [expr {round(($centre_y - $height / 2) * $unit)}]
    ::flow::log [format "leaf %s moved %.1f um to its %d registers at %.2f %.2f" \
      [$inst getName] $distance [llength $loads] $centre_x $centre_y]
    incr moved
  }
}
::flow::log "$moved leaf buffers moved to their registers"

# Feed each lockup latch from its clock's root through a buffer at each end.
foreach entry $lockup_pins {
  lassign $entry port iterm
  set root [::flow::root_net $port]
  $iterm connect $root
  estimate_parasitics -placement
  lassign [::flow::instance_location [$iterm getInst]] x y
  set near [::flow::insert_clock_buffer BUFx4_ASAP7_75t_L [list $iterm] $x $y lockup_clock]
  lassign [::flow::instance_location [::flow::driver $root]] x y
  ::flow::insert_clock_buffer BUFx4_ASAP7_75t_L [list [::flow::input_pin $near]] $x $y lockup_clock
}

# Hang each memory's clock gate on the net ahead of the nearest register leaf of its clock,
# so that the gate stands in for a leaf buffer and the memory sees the clock of its launch
# registers. On the leaf itself, the memory was clocked a gate delay (55 ps at SS) after
# them. The gate drives the memory's clock pin (25 fF) alone, which ICGx1 does with 300 ps
# of slew, so it takes a stronger master, SLVT like the tree's buffers (10 ps faster at SS
# than LVT).
set tree_leaves {}
foreach entry $gate_roots {
  lassign $entry iterm root
  set name [$root getName]
  if {![dict exists $tree_leaves $name]} {
    dict set tree_leaves $name [::flow::register_leaves $root]
  }
  set leaf [::flow::hang_pin $iterm [dict get $tree_leaves $name]]
  set leaf_buffer [::flow::driver $leaf]
  if {[regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    $iterm disconnect
    set leaf [[::flow::input_pin $leaf_buffer] getNet]
    $iterm connect $leaf
  }
  set gate [$iterm getInst]
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  ::flow::log "gate [$gate getName] on [$leaf getName]"
}

# Put a strong buffer right after the core and CPRI muxes, which drive the roots of
# several branches and gave them 130 ps of slew.
estimate_parasitics -placement
set roots {}
foreach port {core_clk cpri_clk} {
  set net [::flow::root_net $port]
  set mux [::flow::driver $net]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$net getName] -buffer_name clock_root \
    -location [::flow::instance_location $mux]
  set buffer [[::flow::clock_input_of [::flow::root_net $port]] getInst]
  $buffer setLocation {*}[$mux getLocation]
  dict set roots $port [[::flow::output_pin $buffer] getNet]
  ::flow::log "clock root buffer [$buffer getName] after [$mux getName]"
}

# Drive the partitions' core_clk pins from the root through a branch of their own: a
# trunk in the middle of the partitions' east edges, a buffer beside each pin, and
# delay stages ahead of the trunk. Stages (about 20 ps each at SS) are added while the
# partitions' registers, at the pin's arrival plus the latency inside that the view
# gives, are more than half a stage ahead of the mean of the top's core_clk registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $::env(REPAIR_CORNERS) 0]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set sum 0.0
dict for {pin times} $latencies {
  set sum [expr {$sum + [dict get $times $corner]}]
}
set register_mean [expr {1e12 * $sum / [dict size $latencies]}]
lassign [::flow::block_latency sbr_link core_clk $corner] inner_min inner_max
set target [expr {$register_mean - ($inner_min + $inner_max) / 2}]
::flow::log [format "core_clk registers at %.1f ps, partition latency %.1f to %.1f ps, pin target %.1f ps (%s)" \
  $register_mean $inner_min $inner_max $target $corner]

set root [dict get $roots core_clk]
foreach pin $link_pins {
  $pin connect $root
}
estimate_parasitics -placement
set leaves {}
set x_sum 0.0
set y_sum 0.0
foreach pin $link_pins {
  lassign [::flow::pin_location $pin] x y
  set leaf [::flow::insert_clock_buffer BUFx8_ASAP7_75t_SL [list $pin] [expr {$x + 1.0}] $y partition_clock_leaf]
  lappend leaves [::flow::input_pin $leaf]
  set x_sum [expr {$x_sum + $x + 1.0}]
  set y_sum [expr {$y_sum + $y}]
}
set trunk [::flow::insert_clock_buffer BUFx12_ASAP7_75t_SL $leaves \
  [expr {$x_sum / [llength $link_pins]}] [expr {$y_sum / [llength $link_pins]}] partition_clock_trunk]
lassign [::flow::instance_location $trunk] trunk_x trunk_y

for {set stage 0} {$stage < 24} {incr stage} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $link_pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$pin getName]] vertices] 0] rise]
    set sum [expr {$sum + 1e12 * [dict get $times core_clk $corner]}]
  }
  set arrival [expr {$sum / [llength $link_pins]}]
  ::flow::log [format "partition core_clk pins at %.1f ps with %d delay stages" $arrival $stage]
  if {$arrival > $target - 12.0} {
    break
  }
  ::flow::insert_clock_buffer BUFx2_ASAP7_75t_L [list [::flow::input_pin $trunk]] $trunk_x $trunk_y partition_clock_delay
}

