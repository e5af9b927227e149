# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own, beside the leaf buffer of the
# nearest flop on the same clock root and driven from the same net, so that it
# is clocked with the registers around it. On a shared leaf net its large clock
# pins came 30 ps late, which cost hold buffers at its write ports.
proc kwb_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc kwb_clock_root {net} {
  while 1 {
    set driver [kwb_net_driver $net]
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

set block [ord::get_db_block]
set leaf_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [kwb_net_driver $net] eq "NULL"} {
    continue
  }
  lappend leaf_flops [list $net [kwb_pin_location $clock_pin] [kwb_clock_root $net]]
}

set macro_levels_up 1
if {[info exists ::env(KWB_MACRO_CLOCK_LEVELS)]} {
  set macro_levels_up $::env(KWB_MACRO_CLOCK_LEVELS)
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
  set leaf_buffer [[kwb_net_driver $best_net] getInst]
  set upper_net [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $macro_levels_up} {incr level} {
    set upper_driver [kwb_net_driver $upper_net]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set upper_net [[[$upper_driver getInst] findITerm A] getNet]
  }
  # Placed at the leaf buffer, so that the upper net does not grow. At the
  # top each clock pin (25 fF) gets a buffer of its own, since with one for
  # both pins the macros of lane 0 were the latest sinks.
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set groups [list $pin_list]
  if {[info exists ::env(KWB_MACRO_PIN_BUFFERS)] && $::env(KWB_MACRO_PIN_BUFFERS)} {
    set groups [lmap pin $pin_list {list $pin}]
  }
  foreach group $groups {
    set name "[string map {. _} $inst_name]_clock"
    if {[llength $groups] > 1} {
      set name "[string map {. _} $inst_name]_[lindex $group 0 0]_clock"
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "${name}_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $macro_net
    foreach pin $group {
      [$inst findITerm [lindex $pin 0]] connect $macro_net
    }
  }
  puts "$inst_name: [llength $groups] own leaf buffers beside [$leaf_buffer getName] ([expr {$best_distance / 1000.0}] um from its flop)"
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
      if {$spot_x < [$core xMin] || $spot_x > [$core xMax] || $spot_y < [$core yMin] || $spot_y > [$core yMax]} {
        continue
      }
      set free 1
      foreach box $macro_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$spot_x > $box_x0 - $halo && $spot_x < $box_x1 + $halo
            && $spot_y > $box_y0 - $halo && $spot_y < $box_y1 + $halo} {
          set free 0
          break
        }
      }
      if {!$free} {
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

# CLOCK FLOOR
# The builder's leaves are spread over 150 ps. Each tree buffer or gate is
# delayed by what all the sinks below it lack against KWB_CLOCK_FLOOR, less
# what its parent gets, in small buffers of 12 to 15 ps. The arrivals are
# measured again after each round.
proc kwb_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

if {[info exists ::env(KWB_CLOCK_FLOOR)] && $::env(KWB_CLOCK_FLOOR) ne ""} {
  set floor $::env(KWB_CLOCK_FLOOR)
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set delay_step 20.0  ;# ps, more than one buffer, so that no round overshoots
  set delay_count 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set shortfall {}
    set parent {}
    set arrivals {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        set pin_names CLK
      } elseif {$master eq "fakeregfile_64x64"} {
        set pin_names {rclk wclk}
      } else {
        continue
      }
      foreach pin_name $pin_names {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
          continue
        }
        set arrival [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
        lappend arrivals $arrival
        set need [expr {$floor - $arrival}]
        set driver [kwb_net_driver $net]
        while {$driver ne "NULL"} {
          set node [$driver getInst]
          set input [kwb_clock_input $node]
          if {$input eq "NULL"} {
            break
          }
          if {![dict exists $shortfall $node] || [dict get $shortfall $node] > $need} {
            dict set shortfall $node $need
          }
          set driver [kwb_net_driver [$input getNet]]
          if {$driver ne "NULL"} {
            dict set parent $node [$driver getInst]
          }
        }
      }
    }
    set delayed 0
    dict for {node need} $shortfall {
      if {$need <= 0} {
        continue
      }
      set above 0.0
      if {[dict exists $parent $node] && [dict exists $shortfall [dict get $parent $node]]} {
        set above [expr {max(0.0, [dict get $shortfall [dict get $parent $node]])}]
      }
      set count [expr {int(($need - $above) / $delay_step)}]
      if {$above == 0.0} {
        set count [expr {max(1, $count)}]
      }
      if {$count == 0} {
        continue
      }
      set input [kwb_clock_input $node]
      lassign [$node getLocation] node_x node_y
      for {set i 0} {$i < $count} {incr i} {
        set upper_net [$input getNet]
        set name "kwb_clock_floor_[incr delay_count]"
        set buffer [odb::dbInst_create $block $delay_master $name]
        $buffer setLocation $node_x $node_y
        $buffer setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block "${name}_net"]
        $delay_net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $upper_net
        [$buffer findITerm Y] connect $delay_net
        $input connect $delay_net
      }
      incr delayed
    }
    puts "clock floor round $round: sinks from [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps, $delayed branches delayed"
    if {$delayed == 0} {
      break
    }
  }
}

# PARTITION CLOCK TRUNK
if {[info exists ::kwb_partition_clock_pins] && [llength $::kwb_partition_clock_pins] > 0} {
  source $::env(KWB_ROOT)/flow/kwb_top/clock_trunk.tcl
}
global_connect

