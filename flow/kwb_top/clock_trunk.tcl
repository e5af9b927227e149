# PARTITION CLOCK TRUNK
# An H-tree of buffers from the clock port to the four partition clock pins:
# north along the west edge, east in the north band to the middle of the row,
# then to the middle of each pair and down to each pin, so that every branch
# has the same length. The top's own tree is then delayed at its root until
# its sinks reach the middle of the clock window.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step 120.0
set pin_target 230.0
set sink_target 430.0
set ::kwb_clock_cells 0

proc kwb_clock_buffer {master input_net x y} {
  set block [ord::get_db_block]
  set name "kwb_clock_[incr ::kwb_clock_cells]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Buffers every trunk_step along a path of points, the last at its end.
proc kwb_clock_path {master input_net points step} {
  set net $input_net
  set travelled 0.0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
      set net [kwb_clock_buffer $master $net $x $y]
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# The loads of a net move behind a new buffer.
proc kwb_clock_delay {master net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set output_net [kwb_clock_buffer $master $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  return $output_net
}

proc kwb_arrival {pin_names} {
  estimate_parasitics -placement
  set values {}
  foreach name $pin_names {
    lappend values [get_property [get_pins $name] arrival_max_rise]
  }
  return $values
}

proc kwb_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# GEOMETRY
set port_net [$block findNet clk]
set port [lindex [$port_net getBTerms] 0]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]
set pins {}
set band_y 0.0
foreach entry [lsort -index 0 $::kwb_partition_clock_pins] {
  set inst [$block findInst [lindex $entry 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pins [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set band_y [expr {max($band_y, [ord::dbu_to_microns [[$inst getBBox] yMax]] + 2.0)}]
}
set trunk_x [expr {$port_x + 2.0}]
set middle_x [expr {([lindex $pins 1 1] + [lindex $pins 2 1]) / 2.0}]

# TOP TREE ROOT
# Sinks first, so that the trunk's own buffers are not counted.
set sink_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    lappend sink_pins "[$inst getName]/CLK"
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend sink_pins "[$inst getName]/rclk" "[$inst getName]/wclk"
  }
}
set mean [kwb_mean [kwb_arrival $sink_pins]]
puts "top sinks before root delay: mean [format %.1f $mean] ps"
# The first root buffer is always placed. It takes the tree off the port's
# weak driver, which would otherwise slow the trunk by about 30 ps.
set root_net [kwb_clock_delay $trunk_master $port_net $trunk_x $port_y]
set mean [kwb_mean [kwb_arrival $sink_pins]]
while {$mean < $sink_target - 10.0} {
  set root_net [kwb_clock_delay $trunk_master $root_net $trunk_x $port_y]
  set mean [kwb_mean [kwb_arrival $sink_pins]]
}
puts "top sinks after root delay: mean [format %.1f $mean] ps"

# TRUNK
set trunk_net [kwb_clock_buffer $trunk_master $port_net $trunk_x $port_y]
set spine_net [kwb_clock_path $trunk_master $trunk_net \
  [list [list $trunk_x $port_y] [list $trunk_x $band_y] [list $middle_x $band_y]] $trunk_step]
foreach {first second} $pins {
  set pair_x [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]
  set pair_net [kwb_clock_path $trunk_master $spine_net \
    [list [list $middle_x $band_y] [list $pair_x $band_y]] $trunk_step]
  foreach pin [list $first $second] {
    lassign $pin name x y
    set pin_net [kwb_clock_path $trunk_master $pair_net \
      [list [list $pair_x $band_y] [list $x $band_y]] $trunk_step]
    [[$block findInst $name] findITerm clk] connect $pin_net
  }
}
set partition_pins {}
foreach pin $pins {
  lappend partition_pins "[lindex $pin 0]/clk"
}
set arrivals [kwb_arrival $partition_pins]
while {[tcl::mathfunc::min {*}$arrivals] < $pin_target - 5.0} {
  kwb_clock_delay $trunk_master $trunk_net $trunk_x $port_y
  set arrivals [kwb_arrival $partition_pins]
}
foreach name $partition_pins arrival $arrivals {
  puts "partition pin $name: [format %.1f $arrival] ps"
}

