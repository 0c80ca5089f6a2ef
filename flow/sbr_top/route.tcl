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
# Where the legalizer still fails on repair buffers (DPL-0036 on wire18340 again, whose
# centre lay on no block), those buffers are removed and legalization runs again; each
# removal is logged, and any other failure stops the stage.
proc detailed_placement {args} {
  ::flow::pull_off_blocks
  for {set try 1} {1} {incr try} {
    set code [catch {tee -variable output [list ::flow::detailed_placement_near -max_displacement {80 10} {*}$args]} message]
    if {!$code} {
      return
    }
    set failed [regexp -all -inline {DPL-0035\]\s+(\S+)} $output]
    set names {}
    foreach {match name} $failed {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isCore]
          || ![string match BUF* [[$inst getMaster] getName]] || $try > 3} {
        error $message
      }
      lappend names $name
    }
    if {$names eq {}} {
      error $message
    }
    ::flow::log "legalization failed on [join $names {, }]: repair buffers removed"
    remove_buffers {*}$names
  }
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

# Repair setup to 45 ps beyond zero. The routed and extracted top of run 36 read 40.3 ps
# worse at SS than its global route (-2.2 ps), on the read of the partitions' counts
# into u_cfg.read_link_count, which crosses the die; run 40, repaired to 20 ps here, read
# -38.7 ps once routed (u_resampler.queue_entry[45], u_xbar.write_data_q[40],
# u_cfg.read_link_count[12]), so its paths across the die lost about 60 ps.
::flow::wrap_repair_timing 45
