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

# The pin that detailed routing names as cell/pin, or as PIN/port for a port
# of the block, NULL when the block has none of that name.
proc kwb_find_pin {block name} {
  if {[string match PIN/* $name]} {
    return [$block findBTerm [string range $name 4 end]]
  }
  set split [string last / $name]
  if {$split < 1} {
    return NULL
  }
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Signal nets with two pins or more, which detailed routing must wire.
proc kwb_signal_nets {block} {
  set signal {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend signal $net
    }
  }
  return $signal
}

# Those of them without wires.
proc kwb_open_nets {block} {
  set open {}
  foreach net [kwb_signal_nets $block] {
    if {[$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

# The first name PREFIX_N that no cell and no net PREFIX_N_net of the block
# has yet, since an ECO on an ECO's result finds the names of the one before.
proc kwb_free_name {block prefix} {
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_${index}_net"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# The driving pin of a net (NULL if it has none) and its load pins.
proc kwb_net_driver_loads {net} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# A new buffer of the master, named PREFIX_N, placed at x y (database units)
# on the input net, which drives the given load pins through a net of its
# own, of the given signal type. Returns the buffer.
proc kwb_drive_loads {block master prefix x y input loads sig_type} {
  set name [kwb_free_name $block $prefix]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType $sig_type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Flip-flops by their masters' names, scan flops included.
proc kwb_is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}
