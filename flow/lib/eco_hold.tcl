# Held routing: routed nets kept as fixed special wiring while others are routed

# Hold a routed net as special wiring with the same shapes, so that the router takes
# it as fixed metal. A segment's box includes its end extensions, and its shape type
# keeps the router from extending it again.
proc hold_net {net} {
  set wire [$net getWire]

  # Read the patches' offsets from the wire's own codes (opcode 14 and three operands),
  # since the decoder's getRect has no Tcl binding.
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x0f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }

  # Copy each segment, via and patch.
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
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      odb::dbSBox_create $swire $via {*}$here STRIPE
      if {[$layer getName] eq [[$via getTopLayer] getName]} {
        set layer [$via getBottomLayer]
      } else {
        set layer [$via getTopLayer]
      }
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

# Box of one wire segment, from two points with their extensions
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

# Boxes in database units {x1 y1 x2 y2}, in bins of 10 um
proc box_bins {areas} {
  set bin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins "$i $j" $area
      }
    }
  }
  return [list $bin $bins]
}

# True when a segment or via of a net's wire on the lower layers meets one of the boxes
proc wire_meets {wire lower bins} {
  lassign $bins bin boxes
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last eq ""} {
        set last $point
      }
      if {$layer in $lower} {
        lassign $last xa ya
        lassign $point xb yb
        set x1 [expr {min($xa, $xb)}]
        set x2 [expr {max($xa, $xb)}]
        set y1 [expr {min($ya, $yb)}]
        set y2 [expr {max($ya, $yb)}]
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
          for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            if {![dict exists $boxes "$i $j"]} {
              continue
            }
            foreach area [dict get $boxes "$i $j"] {
              lassign $area bx1 by1 bx2 by2
              if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
                return 1
              }
            }
          }
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? $bottom : $top}]
    }
  }
  return 0
}

# Hold every routed net, each with its own wire and guides detached, since the router's
# write-back destroys a held net's wire and it rejects a guide whose pins it skips.
# Returns what release_held_nets needs.
proc hold_routed_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set wire [$net getWire]
    set swire [hold_net $net]
    $wire detach
    lappend held $net $wire $swire $guides
  }
  return $held
}

# Release held nets with their own wires and guides.
proc release_held_nets {held} {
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
}

# Clear the stored pin access of every cell, so that the router finds it again for all
# of them. New and resized cells have none, and the router's write-back of access
# points crashes on a mix of both; on a routed database that the router reads again
# with every cell's access stored, the write-back crashed as well (dbITerm::setAccessPoint).
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set most -1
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
}
