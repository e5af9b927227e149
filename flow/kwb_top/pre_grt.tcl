# CLOCK NET RULES
# Global routing takes the tree's double-spacing rule off one clock net at a
# time under congestion and then starts its passes again (GRT-0273), which
# kept the top in global routing for hours. The rules come off every net
# before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules taken off: $cleared nets"

# CLOCK LAYERS
# The tree is estimated on M5. Left free, the router put half of the clock
# wire of top run 8 on M2 and M3, and the partition pins came 28 ps later
# than estimated, so clock nets keep to M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
