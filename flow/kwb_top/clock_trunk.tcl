# PARTITION CLOCK TRUNK
# An H-tree of buffers from the clock port to the four partition clock pins.
# It runs over the partitions on M6 and M7, which the top's signals hardly
# use there, with its buffers in the channels between the partitions: east
# to the middle channel, back out to the channel in the middle of each pair,
# then to a buffer just above each pin. Every branch from the fork to a pin
# has the same shape. A trunk along the strip above the row, where the line
# buses run, had its fork net detour 100 to 150 um out of the strip, and one
# pair of pins came 26 to 32 ps late (top runs 14 and 15). The top's own tree
# is then delayed at its root until its sinks reach the middle of the clock
# window.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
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

# The same without the derate, which the clock window gives. The flow loads
# both corners, so the early arrival is the fast corner's and cannot undo the
# late one: every delay on the way is derated by the SDC's late factor, and
# the arrival is divided by it. Built on the derated arrival, the pins came
# 15 ps early (top run 23: 214.7 to 215.7 ps at SS without the derate).
set stream [open $::env(KWB_SDC)]
set sdc_text [read $stream]
close $stream
if {![regexp -line {^set_timing_derate -late -cell_delay -net_delay ([0-9.]+)$} $sdc_text line ::kwb_late_derate]} {
  error "no late derate of cells and nets in $::env(KWB_SDC)"
}
proc kwb_arrival_undrated {pin_names} {
  set values {}
  foreach value [kwb_arrival $pin_names] {
    lappend values [expr {$value / $::kwb_late_derate}]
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
set edges {}
set row_top 0.0
foreach entry $::kwb_partition_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set box [$inst getBBox]
  lappend pins [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  set row_top [expr {max($row_top, [ord::dbu_to_microns [$box yMax]])}]
}
set pins [lsort -real -index 1 $pins]
set edges [lsort -real -index 0 $edges]
set channels {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
}
if {[llength $pins] != 4 || [llength $channels] != 3} {
  error "the trunk expects four partitions in a row"
}
set trunk_x [expr {$port_x + 2.0}]
set trunk_y [expr {$row_top - 20.0}]
set leaf_y [expr {$row_top + 2.0}]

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
# The repeater on the way east stands 3 um below the west pair's buffer,
# which shares its channel.
lassign $channels west_channel middle_channel east_channel
set trunk_net [kwb_clock_buffer $trunk_master $port_net $trunk_x $port_y]
set repeater_net [kwb_clock_buffer $trunk_master $trunk_net $west_channel [expr {$trunk_y - 3.0}]]
set fork_net [kwb_clock_buffer $trunk_master $repeater_net $middle_channel $trunk_y]
foreach pair_x [list $west_channel $east_channel] pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set pair_net [kwb_clock_buffer $trunk_master $fork_net $pair_x $trunk_y]
  foreach pin $pair {
    lassign $pin name x y
    set pin_net [kwb_clock_buffer $trunk_master $pair_net $x $leaf_y]
    [[$block findInst $name] findITerm clk] connect $pin_net
  }
}
set partition_pins {}
foreach pin $pins {
  lappend partition_pins "[lindex $pin 0]/clk"
}
set arrivals [kwb_arrival_undrated $partition_pins]
while {[tcl::mathfunc::min {*}$arrivals] < $pin_target - 5.0} {
  kwb_clock_delay $trunk_master $trunk_net $trunk_x $port_y
  set arrivals [kwb_arrival_undrated $partition_pins]
}
foreach name $partition_pins arrival $arrivals {
  puts "partition pin $name: [format %.1f $arrival] ps without derate"
}

