# Takes up the wires of every signal net on a cell, so that detailed routing
# routes them anew, and returns how many it took up.
proc kwb_free_cell_nets {inst} {
  set freed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}
