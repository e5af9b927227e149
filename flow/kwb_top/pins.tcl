source $::env(KWB_SCRIPTS)/floorplan_utils.tcl
suppress_message PPL 70

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set corner 5.0
set channel 10.0
set part_master [[ord::get_db] findMaster kwb_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set row_width [expr {4 * $part_width + 3 * $channel}]
set row_x [expr {($width - $row_width) / 2.0}]

# SOUTH EDGE
# Each partition's drain, return and verdict pins lie under that partition,
# in the partition's own bit order. Completions sit in the channels.
for {set part 0} {$part < 4} {incr part} {
  set names [kwb_interleave [list rr${part}_data dr${part}_data] 0 127]
  set patterns [list dr${part}_valid dr${part}_fetch dr${part}_addr* dr${part}_slot* \
    dr${part}_crc* dr${part}_credit rr${part}_valid rr${part}_fetch rr${part}_id* vd${part}_*]
  foreach pattern $patterns {
    lappend names {*}[kwb_ports $pattern]
  }
  lappend names {*}[kwb_interleave [list rr${part}_data dr${part}_data] 128 255]
  set left [expr {$row_x + $part * ($part_width + $channel)}]
  kwb_place_edge $names south {M5 M7} [expr {$left + 1.0}] [expr {$left + $part_width - 1.0}]
}
foreach lane {0 1} channel_index {0 2} {
  set left [expr {$row_x + ($channel_index + 1) * $part_width + $channel_index * $channel}]
  kwb_place_edge [kwb_ports cp${lane}_*] south {M5 M7} [expr {$left + 1.0}] [expr {$left + $channel - 1.0}]
}

# NORTH EDGE
# Lane 0 over the west half, lane 1 over the east half, read commands between.
set lane0 {}
set lane1 {}
foreach lane {0 1} {
  set names {}
  for {set byte 0} {$byte < 32} {incr byte} {
    lappend names "ing${lane}_be\[$byte\]"
    lappend names {*}[kwb_interleave [list ing${lane}_data] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  }
  foreach pattern [list ing${lane}_valid ing${lane}_addr* ing${lane}_tag* ing${lane}_credit] {
    lappend names {*}[kwb_ports $pattern]
  }
  set lane$lane $names
}
set reads [concat [kwb_ports rc0_*] [kwb_ports rc1_*]]
set middle [expr {$width / 2.0}]
kwb_place_edge [lreverse $lane0] north {M5 M7} $corner [expr {$middle - 12.0}]
kwb_place_edge $reads north {M5 M7} [expr {$middle - 12.0}] [expr {$middle + 12.0}]
kwb_place_edge $lane1 north {M5 M7} [expr {$middle + 12.0}] [expr {$width - $corner}]

# WEST EDGE
# The clock enters at the middle. Every other west pin faces the north band,
# where the register block, reset control and scan ends sit: below the band
# a route from the edge would have to climb beside partition 0.
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set band_bottom [expr {1.08 + 12.0 + $part_height + 1.0}]
set register_ports [concat [kwb_ports axi_*] [kwb_ports reg_phase]]
set test_ports [kwb_other_ports [list $lane0 $lane1 $reads $register_ports clk \
  [kwb_ports dr*] [kwb_ports rr*] [kwb_ports vd*] [kwb_ports cp*]]]
set clock_y [expr {$height / 2.0}]
kwb_place_pin_at clk west M4 $clock_y
kwb_place_edge [concat $test_ports $register_ports] west {M4 M6} $band_bottom [expr {$height - $corner}]
