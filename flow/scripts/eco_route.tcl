read_db $::env(KWB_ECO_TARGET)/5_eco_placed.odb
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# Detailed routing can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the ECO left alone. Each try names such pins, and
# the wires of every net on their cells are routed anew in the next.
source $::env(KWB_SCRIPTS)/eco_nets.tcl
set rerouted 0
foreach pin [split [string trim $::env(KWB_ECO_FREE_PINS)]] {
  if {$pin eq ""} {
    continue
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "no cell for pin $pin"
  }
  incr rerouted [kwb_free_cell_nets $inst]
}
puts "nets routed anew for pins without access: $rerouted"

# The last try takes up every signal wire and routes the level again along
# its global routes, since each try before it can stop at another pin.
if {[info exists ::env(KWB_ECO_FREE_ALL)] && $::env(KWB_ECO_FREE_ALL)} {
  set rerouted 0
  foreach net [$block getNets] {
    incr rerouted [kwb_free_net $net]
  }
  puts "every signal net routed anew: $rerouted"
}

# DETAILED ROUTING
detailed_route -output_drc $::env(KWB_ECO_TARGET)/5_route_drc.rpt \
  -droute_end_iter 20 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(KWB_FILL_CELLS)
global_connect
write_db $::env(KWB_ECO_TARGET)/6_1_fill.odb
file copy -force $::env(KWB_ECO_TARGET)/5_eco_placed.sdc $::env(KWB_ECO_TARGET)/6_1_fill.sdc
file copy -force $::env(KWB_ECO_TARGET)/5_eco_placed.sdc $::env(KWB_ECO_TARGET)/6_final.sdc
