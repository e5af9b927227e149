source $::env(KWB_SCRIPTS)/floorplan_utils.tcl
suppress_message PPL 70

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$width / 2.0}]
set corner 1.0
set layers {M3 M5}

# SOUTH EDGE
# Drain data and fetch return data run in bit order, bits 0 to 127 under the
# west macro column and 128 to 255 under the east one, with control between.
set south_west [kwb_interleave {rr_data dr_data} 0 127]
set south_east [kwb_interleave {rr_data dr_data} 128 255]
set south_middle {}
foreach pattern {dr_valid dr_fetch dr_addr* dr_slot* dr_crc* dr_credit
                 rr_valid rr_fetch rr_id* vd_*} {
  lappend south_middle {*}[kwb_ports $pattern]
}
kwb_place_edge [concat $south_west $south_middle $south_east] south $layers \
  $corner [expr {$width - $corner}]

# NORTH EDGE
# Line data and byte enables byte by byte, the rest between the two halves.
# The clock pin sits at the middle of the edge.
set north_west {}
set north_east {}
for {set byte 0} {$byte < 32} {incr byte} {
  set names [list "in_be\[$byte\]"]
  lappend names {*}[kwb_interleave {in_data} [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  if {$byte < 16} {
    lappend north_west {*}$names
  } else {
    lappend north_east {*}$names
  }
}
set north_middle [kwb_other_ports [list $south_west $south_middle $south_east \
  $north_west $north_east clk]]
set half [expr {[llength $north_middle] / 2}]
set north_left [concat $north_west [lrange $north_middle 0 [expr {$half - 1}]]]
set north_right [concat [lrange $north_middle $half end] $north_east]

kwb_place_pin_at clk north M5 $middle
kwb_place_edge $north_left north $layers $corner [expr {$middle - 0.5}]
kwb_place_edge $north_right north $layers [expr {$middle + 0.5}] [expr {$width - $corner}]
