# PORT QUERIES

# Port names that match a glob, in bit order.
proc kwb_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Signal ports that no list in placed_lists holds yet.
proc kwb_other_ports {placed_lists} {
  set placed [concat {*}$placed_lists]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Bits of several buses interleaved, bit i of each bus next to each other.
proc kwb_interleave {buses first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend names "${bus}\[$bit\]"
    }
  }
  return $names
}

# PIN PLACEMENT

# Pin shapes by layer: width across the edge, length into the die.
set ::kwb_pin_shape {M3 {0.018 0.144} M4 {0.024 0.144} M5 {0.024 0.144}
                     M6 {0.032 0.144} M7 {0.032 0.144}}

# Spread pins evenly from low to high along one die edge, cycling through the
# given layers. North and south take vertical layers, east and west horizontal.
proc kwb_place_edge {names edge layers low high} {
  set die [[ord::get_db_block] getDieArea]
  set die_lx [ord::dbu_to_microns [$die xMin]]
  set die_ly [ord::dbu_to_microns [$die yMin]]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($high - $low) / double($count)}]

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $::kwb_pin_shape $layer] width length
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_uy]; set size [list $width $length] }
      south { set location [list $along $die_ly]; set size [list $width $length] }
      west  { set location [list $die_lx $along]; set size [list $length $width] }
      east  { set location [list $die_ux $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Place one pin at a point on an edge, for clocks.
proc kwb_place_pin_at {name edge layer along} {
  kwb_place_edge [list $name] $edge [list $layer] [expr {$along - 0.5}] [expr {$along + 0.5}]
}

# MACRO PLACEMENT

# Macro instances of a master whose names match a glob, in name order.
proc kwb_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name &&
        [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Lower-left corner snapped to the placement grid (sites in x, rows in y),
# counted from the core origin. Snapping up keeps abutted macros apart, and
# snapping x down keeps a macro against the east core edge inside the core.
proc kwb_snap {x y {x_direction up}} {
  # A macro's pins sit on the track pitch from its origin. The origin goes on
  # a multiple of 0.432 um in x, where sites (0.054 um from the core edge at
  # 1.08 um) and the M3 and M5 tracks (0.036 and 0.048 um from 0.012 um) meet,
  # and of 2.16 um in y, where rows (0.27 um) and M4 tracks (0.048 um) meet.
  # Off the tracks, the router found no path to some pins.
  set track_column 0.432
  set track_row 2.16
  if {$x_direction eq "up"} {
    set snapped_x [expr {ceil($x / $track_column - 1e-6) * $track_column}]
  } else {
    set snapped_x [expr {floor($x / $track_column + 1e-6) * $track_column}]
  }
  set snapped_y [expr {ceil($y / $track_row - 1e-6) * $track_row}]
  return [list [format %.3f $snapped_x] [format %.3f $snapped_y]]
}

# Returns the upper-right corner, where the next macro of a row or column
# may start.
proc kwb_place_macro {name x y orientation {x_direction up}} {
  set location [kwb_snap $x $y $x_direction]
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
