# sbr_top routing

# Take more of M2 to M4 away from the global router, so that the longer routes of the
# band climb to M5 to M7. With 0.5, 0.4 and 0.35 there, the first pass of detailed
# routing met 25,416 markers, most of them end-of-line spacing on M2.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-M7 0.1

# Let the legalizer reach past a partition. Repair buffers a net that crosses a partition
# in the middle of its span, over the partition, where no row lies within the stock reach
# of 27 um (DPL-0036 on wire14343, 47 um from the band's west edge).
# Repair can also put a repeater over the middle of a partition or memory, beyond the
# legalizer's reach (DPL-0036 on wire18340, with the margins below), so each standard cell
# whose centre lies on a block is first moved just outside the block's nearest edge.
rename detailed_placement ::flow::detailed_placement_near
proc detailed_placement {args} {
  ::flow::pull_off_blocks
  ::flow::detailed_placement_near -max_displacement {80 10} {*}$args
}
proc ::flow::pull_off_blocks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
  set boxes {}
  foreach inst [::flow::block_instances] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set best {}
      foreach {nx ny} [list [expr {$x0 - $gap}] $y [expr {$x1 + $gap}] $y $x [expr {$y0 - $gap}] $x [expr {$y1 + $gap}]] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
          continue
        }
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      if {$best ne {}} {
        lassign $best distance nx ny
        $inst setLocation [expr {$nx - [$box getDX] / 2}] [expr {$ny - [$box getDY] / 2}]
        incr moved
      }
      break
    }
  }
  if {$moved > 0} {
    ::flow::log "moved $moved cells off the blocks ahead of legalization"
  }
}

# Repair slew and capacitance with margins, and split nets of more than 16 loads. On the
# routed top of runs 36 and 38, placement buffers that drive 17 to 25 gate inputs spread
# over about 35 um reached up to 787 ps of slew at SS on the extracted wires, where the
# global-route estimates had put them under the 320 ps limit.
set_max_fanout 16 [current_design]
rename repair_design ::flow::repair_design_plain
proc repair_design {args} {
  ::flow::repair_design_plain -slew_margin 20 -cap_margin 20 {*}$args
}

# Repair setup to 20 ps beyond zero. The routed and extracted top of run 36 read 40.3 ps
# worse at SS than its global route (-2.2 ps), on the read of the partitions' counts
# into u_cfg.read_link_count, which crosses the die.
rename repair_timing ::flow::repair_timing_plain
proc repair_timing {args} {
  if {"-setup" in $args} {
    set args [linsert $args 0 -setup_margin 20]
  }
  ::flow::repair_timing_plain {*}$args
}

# Route clock nets without the tree's non-default rule (double spacing). With the repairs
# above, the incremental global route after the electrical repair dropped the rule from
# crowded ring-entry clock nets and then stopped on one of them with GRT-0183 (heap
# underflow during 3D maze routing, clknet_0_u_resampler.g_ring[0].g_entry[0].entry_clk).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
