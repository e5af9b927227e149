# Takes up the wires of a signal net, so that detailed routing routes it
# anew, and returns 1 if it had any.
proc kwb_free_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# The same for every net on a cell, returning how many it took up.
proc kwb_free_cell_nets {inst} {
  set freed 0
  foreach iterm [$inst getITerms] {
    incr freed [kwb_free_net [$iterm getNet]]
  }
  return $freed
}
