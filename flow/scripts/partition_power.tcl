# Cuts the top's M6 supply shapes that touch a signal wire of a partition.
# The top's M6 stripes run across the partitions, over their own M6 straps,
# and a partition routed again (its ECO) can put M6 wires under a stripe
# where its straps leave a gap. A stripe is cut around each such wire with
# room for the spacing rule, and a via whose M6 shape lies in the cut goes
# with it. Partition obstructions that overlap a partition supply pin are the
# pins themselves and are left alone. Returns the number of cuts.
proc kwb_cut_power_over_partitions {block} {
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  set room [ord::microns_to_dbu 0.1]

  # PARTITION SHAPES IN TOP COORDINATES
  set pins {}
  set wires {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "kwb_part"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not in R0, which the cut of the supply stripes assumes"
    }
    lassign [$inst getLocation] x y
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m6} {
            lappend pins [kwb_box_at $box $x $y]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m6} {
        lappend wires [kwb_box_at $box $x $y]
      }
    }
  }
  set signal {}
  foreach wire $wires {
    set pin_area 0
    foreach pin $pins {
      if {[kwb_rects_touch $wire $pin 0]} {
        set pin_area 1
        break
      }
    }
    if {!$pin_area} {
      lappend signal $wire
    }
  }

  # CUTS
  # Shapes are collected first and changed after, since a cut also removes
  # vias of the same stripe.
  set changes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} {
          continue
        }
        set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set gaps {}
        foreach wire $signal {
          if {[kwb_rects_touch $shape $wire $room]} {
            lappend gaps [list [expr {[lindex $wire 0] - $room}] [expr {[lindex $wire 2] + $room}]]
          }
        }
        if {[llength $gaps] == 0} {
          continue
        }
        lassign $shape x0 y0 x1 y1
        if {$x1 - $x0 <= $y1 - $y0} {
          error "$net_name M6 shape $shape touches a partition wire and is not horizontal"
        }
        lappend changes [list $swire $sbox $shape [lsort -integer -index 0 $gaps]]
      }
    }
  }
  set vias {}
  foreach change $changes {
    lassign $change swire sbox shape gaps
    lassign $shape x0 y0 x1 y1
    foreach via [kwb_vias_in_gaps $swire $m6 $y0 $y1 $gaps] {
      dict set vias $via 1
    }
  }
  # A piece of stripe without a via of its own would float, and is dropped.
  set cuts 0
  set dropped 0
  foreach change $changes {
    lassign $change swire sbox shape gaps
    lassign $shape x0 y0 x1 y1
    set type [$sbox getWireShapeType]
    set pieces {}
    set start $x0
    foreach gap $gaps {
      lassign $gap from to
      if {$from > $start} {
        lappend pieces [list $start $from]
      }
      set start [expr {max($start, $to)}]
      incr cuts
    }
    if {$start < $x1} {
      lappend pieces [list $start $x1]
    }
    foreach piece $pieces {
      lassign $piece from to
      if {[kwb_piece_has_via $swire $m6 $from $to $y0 $y1 $vias]} {
        odb::dbSBox_create $swire $m6 $from $y0 $to $y1 $type
      } else {
        incr dropped
      }
    }
    odb::dbSBox_destroy $sbox
  }
  foreach via [dict keys $vias] {
    odb::dbSBox_destroy $via
  }
  puts "supply stripes over partitions: $cuts cuts, [dict size $vias] vias removed, $dropped pieces without a via dropped"
  return $cuts
}

# A master's box moved to an instance at x y in R0.
proc kwb_box_at {box x y} {
  return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

proc kwb_rects_touch {a b room} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $room && $bx0 < $ax1 + $room && $ay0 < $by1 + $room && $by0 < $ay1 + $room}]
}

# Vias of the stripe whose box overlaps a cut.
proc kwb_vias_in_gaps {swire layer y0 y1 gaps} {
  set found {}
  foreach sbox [$swire getWires] {
    if {![kwb_via_on_layer $sbox $layer]} {
      continue
    }
    if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} {
      continue
    }
    foreach gap $gaps {
      lassign $gap from to
      if {[$sbox xMin] < $to && [$sbox xMax] > $from} {
        lappend found $sbox
        break
      }
    }
  }
  return $found
}

# Whether a via of the stripe that stays lies on the piece.
proc kwb_piece_has_via {swire layer from to y0 y1 removed} {
  foreach sbox [$swire getWires] {
    if {[dict exists $removed $sbox] || ![kwb_via_on_layer $sbox $layer]} {
      continue
    }
    if {[$sbox xMin] < $to && [$sbox xMax] > $from && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
      return 1
    }
  }
  return 0
}

proc kwb_via_on_layer {sbox layer} {
  if {![$sbox isVia]} {
    return 0
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}
