# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own, driven from the net that drives
# the leaf buffer of the nearest flop on the same clock root, so that it is
# clocked with the registers around it. On a shared leaf net its large clock
# pins came 30 ps late, which cost hold buffers at its write ports.
#
# With KWB_MACRO_BUFFER_AT_PIN = 1 the buffer stands at the free spot nearest
# the macro's clock pin, and the light input wire, not the 50 fF of clock
# pins, takes the distance. Beside the leaf buffer (the default), three of
# the partition's data macro buffers of partition run 16 lay 24 to 28 um from
# their pins, and drove them 31 to 36 ps late with 79 to 90 ps of slew at SS.
source $::env(KWB_SCRIPTS)/clock_floor.tcl

proc kwb_clock_root {net} {
  while 1 {
    set driver [kwb_clock_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc kwb_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The spot nearest (x, y) on a 1 um grid up to 40 um away in each axis where
# a buffer lies inside the core and 3 um or more from every macro, or {} if
# there is none. With a list of straps (centre, lower and upper end, in
# database units), a spot's x is instead one that centres a buffer of
# buffer_width over a strap, on the site grid, within the strap's length, so
# that the buffer's rail current goes straight up the strap's vias.
proc kwb_macro_buffer_spot {block core core_y_min core_y_max row_height x y {straps {}} {buffer_width 0} {site_width 0}} {
  set boxes {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      set box [$other getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [ord::microns_to_dbu 3.0]
  set width [ord::microns_to_dbu 3.0]
  set step [ord::microns_to_dbu 1.0]
  set best_spot {}
  set best_distance 0
  set spots_x {}
  if {[llength $straps] == 0} {
    for {set dx -40} {$dx <= 40} {incr dx} {
      lappend spots_x [list [expr {$x + $dx * $step}] $core_y_min $core_y_max]
    }
  } else {
    foreach strap $straps {
      lassign $strap centre strap_y0 strap_y1
      set spot_x [expr {[$core xMin] + (($centre - $buffer_width / 2 - [$core xMin]) / $site_width) * $site_width}]
      if {abs($spot_x - $x) <= 40 * $step} {
        lappend spots_x [list $spot_x [expr {max($strap_y0, $core_y_min)}] [expr {min($strap_y1, $core_y_max)}]]
      }
    }
  }
  foreach spot_range $spots_x {
    lassign $spot_range spot_x spot_y_min spot_y_max
    for {set dy -40} {$dy <= 40} {incr dy} {
      set spot_y [expr {$y + $dy * $step}]
      if {$spot_x < [$core xMin] || $spot_x > [$core xMax] - $width
          || $spot_y < $spot_y_min || $spot_y > $spot_y_max - $row_height
          || $spot_y < $core_y_min || $spot_y > $core_y_max - $row_height} {
        continue
      }
      set free 1
      foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$spot_x > $box_x0 - $halo - $width && $spot_x < $box_x1 + $halo
            && $spot_y > $box_y0 - $halo - $row_height && $spot_y < $box_y1 + $halo} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($spot_x - $x) + abs($dy) * $step}]
      if {$best_spot eq {} || $distance < $best_distance} {
        set best_spot [list $spot_x $spot_y]
        set best_distance $distance
      }
    }
  }
  return $best_spot
}

set block [ord::get_db_block]
set leaf_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [kwb_clock_driver $net] eq "NULL"} {
    continue
  }
  lappend leaf_flops [list $net [kwb_pin_location $clock_pin] [kwb_clock_root $net]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set core_y_min [$core yMin]
set core_y_max [$core yMax]

set macro_levels_up 1
if {[info exists ::env(KWB_MACRO_CLOCK_LEVELS)]} {
  set macro_levels_up $::env(KWB_MACRO_CLOCK_LEVELS)
}
# The power net's straps on KWB_MACRO_BUFFER_STRAP_LAYER, for the macros'
# own leaf buffers at their pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_straps {}
if {[info exists ::env(KWB_MACRO_BUFFER_STRAP_LAYER)] && $::env(KWB_MACRO_BUFFER_STRAP_LAYER) ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(KWB_MACRO_BUFFER_STRAP_LAYER)
            || [$box getDY] <= [$box getDX]} {
          continue
        }
        lappend macro_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $macro_straps] == 0} {
    error "no power strap on $::env(KWB_MACRO_BUFFER_STRAP_LAYER) for the macros' leaf buffers"
  }
}

set macro_pins {}
foreach entry $::kwb_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pin_list} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pin_list 0] pin_name net_name
  set root [kwb_clock_root [$block findNet $net_name]]
  lassign [kwb_pin_location [$inst findITerm $pin_name]] x y
  set best_net NULL
  set best_distance 0
  foreach flop $leaf_flops {
    lassign $flop net location flop_root
    if {$flop_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    error "no register leaf on root $root for $inst_name"
  }
  set leaf_buffer [[kwb_clock_driver $best_net] getInst]
  set upper_net [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $macro_levels_up} {incr level} {
    set upper_driver [kwb_clock_driver $upper_net]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set upper_net [[[$upper_driver getInst] findITerm A] getNet]
  }
  # Beside the leaf buffer, so that the upper net does not grow, but four
  # rows up or down, so that the legalizer cannot bring the two onto one
  # supply rail: in the row above the leaf buffer, the pair of 16x buffers
  # set the static drop of partition runs 11 and 12 (0.86% against 0.8%).
  # At the pin, in the row of the free spot and every second row from it,
  # for the same reason. With KWB_MACRO_BUFFER_STRAP_LAYER the spot centres
  # the buffer over a supply strap of that layer: the rows beside the
  # macros' pin edges start 3 um short of the first strap, and there the
  # meta macro's two buffers, in rows next to each other, set the static
  # drop of the partition of db93e36 at sign-off (0.94% against 0.8%).
  # With KWB_MACRO_PIN_BUFFERS = 1 each clock pin (25 fF) gets a buffer of
  # its own: at the top, with one for both pins, the macros of lane 0 were
  # the latest sinks.
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set offsets [list 4 -4 8 -8]
  set placement "beside [$leaf_buffer getName] ([expr {$best_distance / 1000.0}] um from its flop)"
  if {[info exists ::env(KWB_MACRO_BUFFER_AT_PIN)] && $::env(KWB_MACRO_BUFFER_AT_PIN)} {
    set spot [kwb_macro_buffer_spot $block $core $core_y_min $core_y_max $row_height $x $y \
      $macro_straps [[$leaf_buffer getMaster] getWidth] $site_width]
    if {$spot eq {}} {
      error "no free spot within 40 um of the clock pin of $inst_name"
    }
    lassign $spot leaf_x spot_y
    set leaf_y [expr {$core_y_min + round(double($spot_y - $core_y_min) / $row_height) * $row_height}]
    set offsets [list 0 2 -2 4]
    set placement "at ([ord::dbu_to_microns $leaf_x], [ord::dbu_to_microns $leaf_y]), for its clock pin at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  set groups [list $pin_list]
  if {[info exists ::env(KWB_MACRO_PIN_BUFFERS)] && $::env(KWB_MACRO_PIN_BUFFERS)} {
    set groups [lmap pin $pin_list {list $pin}]
  }
  set leaf_row [expr {($leaf_y - $core_y_min) / $row_height}]
  foreach group $groups offset [lrange $offsets 0 [expr {[llength $groups] - 1}]] {
    set buffer_y [expr {$core_y_min + ($leaf_row + $offset) * $row_height}]
    if {$buffer_y < $core_y_min || $buffer_y > $core_y_max - $row_height} {
      set buffer_y [expr {$core_y_min + ($leaf_row - $offset) * $row_height}]
    }
    set name "[string map {. _} $inst_name]_clock"
    if {[llength $groups] > 1} {
      set name "[string map {. _} $inst_name]_[lindex $group 0 0]_clock"
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $leaf_x $buffer_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "${name}_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $macro_net
    foreach pin $group {
      [$inst findITerm [lindex $pin 0]] connect $macro_net
    }
  }
  puts "$inst_name: [llength $groups] own leaf buffers $placement"
}

# CLOCK BUFFERS OVER MACROS
# The net repair of clock_tree_synthesis puts buffers over the partitions,
# and the legalizer pushes them up to 45 um aside, which made a quadrant of
# the top 25 to 45 ps late. Such a buffer goes to the free spot inside the
# box of its two nets that gives them the least length.
proc kwb_net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      lappend points [kwb_pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points [list $x $y]
  }
  return $points
}

proc kwb_net_span {points x y} {
  set x_min $x
  set x_max $x
  set y_min $y
  set y_max $y
  foreach point $points {
    lassign $point point_x point_y
    set x_min [expr {min($x_min, $point_x)}]
    set x_max [expr {max($x_max, $point_x)}]
    set y_min [expr {min($y_min, $point_y)}]
    set y_max [expr {max($y_max, $point_y)}]
  }
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

# A spot is free inside the core and away from every macro by the halo.
proc kwb_free_spot {core macro_boxes halo x y} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x > $box_x0 - $halo && $x < $box_x1 + $halo && $y > $box_y0 - $halo && $y < $box_y1 + $halo} {
      return 0
    }
  }
  return 1
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 3.0]
set step [ord::microns_to_dbu 2.0]
set tolerance [ord::microns_to_dbu 10.0]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
    continue
  }
  set input_points [kwb_net_points $input_net $inst]
  set output_points [kwb_net_points $output_net $inst]
  set points [concat $input_points $output_points]
  set x_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set x_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  lassign [$inst getLocation] x y
  if {$x > $x_min - $tolerance && $x < $x_max + $tolerance
      && $y > $y_min - $tolerance && $y < $y_max + $tolerance} {
    continue
  }
  set best_length [expr {[kwb_net_span $input_points $x $y] + [kwb_net_span $output_points $x $y]}]
  set best [list $x $y]
  for {set spot_x $x_min} {$spot_x <= $x_max} {incr spot_x $step} {
    for {set spot_y $y_min} {$spot_y <= $y_max} {incr spot_y $step} {
      if {![kwb_free_spot $core $macro_boxes $halo $spot_x $spot_y]} {
        continue
      }
      set length [expr {[kwb_net_span $input_points $spot_x $spot_y] + [kwb_net_span $output_points $spot_x $spot_y]}]
      if {$length < $best_length - $step} {
        set best_length $length
        set best [list $spot_x $spot_y]
      }
    }
  }
  if {$best ne [list $x $y]} {
    $inst setLocation {*}$best
    puts "[$inst getName]: moved from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) to ([ord::dbu_to_microns [lindex $best 0]], [ord::dbu_to_microns [lindex $best 1]])"
  }
}

# CLOCK NET SPLIT
# A tree net that drives many leaf buffers over a long span is slow at its
# far end. The far half of its loads, split at the median, gets a copy of
# the driver placed at its centre.
if {[info exists ::env(KWB_CLOCK_SPLIT_FANOUT)] && $::env(KWB_CLOCK_SPLIT_FANOUT) ne ""} {
  set split_fanout $::env(KWB_CLOCK_SPLIT_FANOUT)
  set split_count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[kwb_pin_location $iterm]]
      }
    }
    if {[llength $loads] < $split_fanout} {
      continue
    }
    lassign [$inst getLocation] x y
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set near [lrange $loads 0 [expr {$half - 1}]]
    set far [lrange $loads $half end]
    set position [expr {$axis == 1 ? $x : $y}]
    if {abs([lindex $near 0 $axis] - $position) > abs([lindex $far end $axis] - $position)} {
      lassign [list $far $near] near far
    }
    set far_x 0
    set far_y 0
    foreach load $far {
      set far_x [expr {$far_x + [lindex $load 1]}]
      set far_y [expr {$far_y + [lindex $load 2]}]
    }
    set name "[$inst getName]_split"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split_count
  }
  puts "clock nets split: $split_count"
}

# LEAF SPAN
# The builder's clusters of gated registers can span the block: on the
# partition of db93e36 one leaf of the drain's gated clock reached 30 sinks
# over 64 um, which the placement estimate read at 17 ps of slew and
# sign-off, routed, at 62 ps at TT on its far 8 sinks, against 60. A leaf
# net whose sinks span more than KWB_CLOCK_LEAF_SPAN um (half perimeter,
# driver included) is cut in two along its longer axis where the wider part
# is narrowest, and the part away from the driver goes to a copy of the
# driver at that part's centre, on the same input net, until every leaf lies
# within the span or after three rounds.
source $::env(KWB_SCRIPTS)/eco_nets.tcl
# The load pins of a net, each as {iterm x y}; with flops_only, those of
# flops alone.
proc kwb_leaf_loads {net flops_only} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && (!$flops_only || [kwb_is_flop [$iterm getInst]])} {
      lappend loads [list $iterm {*}[kwb_pin_location $iterm]]
    }
  }
  return $loads
}
# Cuts loads ({iterm x y} each) in two along their longer axis, where the
# larger half perimeter of the two parts is least; returns the part nearer
# (x, y) first.
proc kwb_leaf_cut {loads x y} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set best_cut 0
  set best_span 0
  for {set cut 1} {$cut < [llength $loads]} {incr cut} {
    set span 0
    foreach part [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]] {
      set points [lmap load $part {lrange $load 1 2}]
      set span [expr {max($span, [kwb_net_span $points {*}[lindex $points 0]])}]
    }
    if {$best_cut == 0 || $span < $best_span} {
      set best_cut $cut
      set best_span $span
    }
  }
  set first [lrange $loads 0 [expr {$best_cut - 1}]]
  set second [lrange $loads $best_cut end]
  set position [expr {$axis == 1 ? $x : $y}]
  if {abs([lindex $first 0 $axis] - $position) > abs([lindex $second end $axis] - $position)} {
    return [list $second $first]
  }
  return [list $first $second]
}

if {[info exists ::env(KWB_CLOCK_LEAF_SPAN)] && $::env(KWB_CLOCK_LEAF_SPAN) ne ""} {
  set span_limit [ord::microns_to_dbu $::env(KWB_CLOCK_LEAF_SPAN)]
  set split_count 0
  for {set round 0} {$round <= 3} {incr round} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set sinks [kwb_leaf_loads $net 1]
      if {[llength $sinks] < 2} {
        continue
      }
      set driver [kwb_clock_driver $net]
      set points [lmap sink $sinks {lrange $sink 1 2}]
      if {$driver ne "NULL"} {
        lappend points [kwb_pin_location $driver]
      }
      set span [kwb_net_span $points {*}[lindex $points 0]]
      if {$span > $span_limit} {
        lappend wide [list $net $driver $span]
      }
    }
    if {[llength $wide] == 0} {
      break
    }
    if {$round == 3} {
      error "[llength $wide] clock leaves still span more than $::env(KWB_CLOCK_LEAF_SPAN) um after three rounds"
    }
    foreach entry $wide {
      lassign $entry net driver span
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "clock leaf [$net getName] spans [ord::dbu_to_microns $span] um and has no buffer to copy"
      }
      set inst [$driver getInst]
      set loads [kwb_leaf_loads $net 0]
      lassign [kwb_pin_location $driver] x y
      lassign [kwb_leaf_cut $loads $x $y] near far
      set far_x 0
      set far_y 0
      foreach load $far {
        set far_x [expr {$far_x + [lindex $load 1]}]
        set far_y [expr {$far_y + [lindex $load 2]}]
      }
      set far_x [expr {$far_x / [llength $far]}]
      set far_y [expr {$far_y / [llength $far]}]
      set name "[$inst getName]_span$round"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation $far_x $far_y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr split_count
      puts "clock leaf [$net getName] ([llength $loads] sinks over [ord::dbu_to_microns $span] um):\
        [llength $far] move to $name at ([ord::dbu_to_microns $far_x], [ord::dbu_to_microns $far_y])"
    }
  }
  puts "clock leaves split for their span: $split_count"
}

# CLOCK NETS ACROSS THE PARTITION ROW
# At the top, M2 to M5 are blocked over the partitions, so a clock net from
# the south band to the north band runs up a channel between them, however
# its pins lie. On top run 10 one such net, whose buffer the step above had
# moved from a channel into the north band, came 109 ps later once routed
# than the placement estimate. A buffer with a net that crosses the row away
# from a channel goes to the free spot that gives the least sum of squared
# lengths of its input and its longest output, counting each crossing up its
# nearest channel, which puts it in the channel halfway. The spot must be at
# least a tenth better.
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kwb_part"} {
    set box [$inst getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $row_boxes] > 0} {
  set row_boxes [lsort -integer -index 0 $row_boxes]
  # Hooks are sourced inside a procedure: the procedures below share these
  # through the global namespace.
  set ::kwb_row_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
  set ::kwb_row_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
  set channels [list [expr {([$core xMin] + [lindex $row_boxes 0 0]) / 2}]]
  for {set i 1} {$i < [llength $row_boxes]} {incr i} {
    lappend channels [expr {([lindex $row_boxes [expr {$i - 1}] 2] + [lindex $row_boxes $i 0]) / 2}]
  }
  lappend channels [expr {([lindex $row_boxes end 2] + [$core xMax]) / 2}]
  set ::kwb_row_channels $channels

  proc kwb_row_distance {x0 y0 x1 y1} {
    set manhattan [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    # Pins on the row's edges, such as the partitions' clock pins, count as
    # outside it.
    set edge [ord::microns_to_dbu 5.0]
    if {max($y0, $y1) <= $::kwb_row_y0 + $edge || min($y0, $y1) >= $::kwb_row_y1 - $edge} {
      return $manhattan
    }
    set best {}
    foreach channel $::kwb_row_channels {
      set length [expr {abs($y1 - $y0) + abs($x0 - $channel) + abs($x1 - $channel)}]
      if {$best eq "" || $length < $best} {
        set best $length
      }
    }
    return $best
  }

  proc kwb_row_cost {driver loads x y} {
    set input [kwb_row_distance {*}$driver $x $y]
    set output 0
    foreach load $loads {
      set output [expr {max($output, [kwb_row_distance $x $y {*}$load])}]
    }
    return [expr {double($input) * $input + double($output) * $output}]
  }

  # Leaf buffers stay by their registers: the buffer above a leaf fed
  # across the row is the one that moves.
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [kwb_clock_driver $input_net]
    if {$driver ne "NULL"} {
      set driver_point [kwb_pin_location $driver]
    } else {
      set bterm [lindex [$input_net getBTerms] 0]
      if {$bterm eq ""} {
        continue
      }
      lassign [$bterm getFirstPinLocation] found bx by
      set driver_point [list $bx $by]
    }
    set loads [kwb_net_points $output_net $inst]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set crossing 0
    foreach point [concat [list $driver_point] $loads] {
      lassign $point px py
      if {[kwb_row_distance $px $py $x $y] > abs($px - $x) + abs($py - $y) + $step} {
        set crossing 1
        break
      }
    }
    if {!$crossing} {
      continue
    }
    set points [concat [list $driver_point] $loads]
    set x_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
    set x_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
    set y_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    set spots_x $channels
    for {set spot_x $x_min} {$spot_x <= $x_max} {incr spot_x $step} {
      lappend spots_x $spot_x
    }
    set current [kwb_row_cost $driver_point $loads $x $y]
    set best_cost $current
    set best [list $x $y]
    foreach spot_x $spots_x {
      for {set spot_y $y_min} {$spot_y <= $y_max} {incr spot_y $step} {
        if {![kwb_free_spot $core $macro_boxes $halo $spot_x $spot_y]} {
          continue
        }
        set cost [kwb_row_cost $driver_point $loads $spot_x $spot_y]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $spot_x $spot_y]
        }
      }
    }
    if {$best ne [list $x $y] && $best_cost < 0.9 * $current} {
      $inst setLocation {*}$best
      incr moved
      puts "[$inst getName]: across the row, moved from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) to ([ord::dbu_to_microns [lindex $best 0]], [ord::dbu_to_microns [lindex $best 1]])"
    }
  }
  puts "clock buffers moved for the partition row: $moved"
}

# CLOCK FLOOR
# The builder's leaves are spread over 150 ps. Early branches are delayed to
# KWB_CLOCK_FLOOR in rounds (clock_floor.tcl), the arrivals estimated from
# placement again before each round.
if {[info exists ::env(KWB_CLOCK_FLOOR)] && $::env(KWB_CLOCK_FLOOR) ne ""} {
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    if {[llength [kwb_clock_floor_round $::env(KWB_CLOCK_FLOOR) kwb_clock_floor]] == 0} {
      break
    }
  }
}

# PARTITION CLOCK TRUNK
if {[info exists ::kwb_partition_clock_pins] && [llength $::kwb_partition_clock_pins] > 0} {
  source $::env(KWB_ROOT)/flow/kwb_top/clock_trunk.tcl
}

# The tree's arrivals on placement parasitics, beside those that the top's
# global routing step writes.
estimate_parasitics -placement
kwb_clock_write_arrivals $::env(REPORTS_DIR)/clock_cts_arrivals.txt
global_connect

