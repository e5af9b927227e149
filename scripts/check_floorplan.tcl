# TARGETS
set targets {
  kwb_part {
    utilization {0.50 0.68}
    halo 2.0
    min_layer M2
    max_layer M6
    pin_layers {M3 M5}
    chains {0 1 2 3}
    clock_edge north
    edges {south {dr_* rr_* vd_*} north {*}}
  }
  kwb_top {
    utilization {0.60 0.85}
    halo 2.0
    min_layer M2
    max_layer M7
    pin_layers {M4 M5 M6 M7}
    chains {16 17 18 19}
    clock_edge west
    edges {north {ing* rc*} south {dr* rr* vd* cp*} west {*}}
  }
}

set failures {}
proc fail {item message} {
  global failures
  lappend failures "$item: $message"
  puts "FAIL $item: $message"
}
proc pass {item message} {
  puts "pass $item: $message"
}

foreach variable {KWB_LEVEL KWB_ODB KWB_CONFIG} {
  if {![info exists ::env($variable)]} {
    puts "FLOORPLAN CHECK FAIL: $variable is not set"
    exit 1
  }
}
set level $::env(KWB_LEVEL)
if {![dict exists $targets $level]} {
  puts "FLOORPLAN CHECK FAIL: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

# FLOW SETTINGS
set settings {}
set stream [open $::env(KWB_CONFIG)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name]} {
    fail settings "$name is not set in $::env(KWB_CONFIG)"
  }
}
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] items"
  exit 1
}

# DATABASE
read_db $::env(KWB_ODB)
if {[info exists ::env(KWB_CASE)]} {
  source $::env(KWB_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {value} { return [ord::dbu_to_microns $value] }

# ROUTING LAYERS
foreach {name key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
  if {[dict get $settings $name] ne [dict get $target $key]} {
    fail layers "$name is [dict get $settings $name], the floorplan takes [dict get $target $key]"
  } else {
    pass layers "$name [dict get $settings $name]"
  }
}
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_microns [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set want [dict get $settings $name]
  set have [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set off 0
  foreach w $want h $have {
    if {abs($w - $h) > 0.3} { set off 1 }
  }
  if {$off} {
    fail outline "$name is $have, the settings give $want"
  } else {
    pass outline "$name $have"
  }
}
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# MACROS AND UTILIZATION
set halo [ord::microns_to_dbu [dict get $target halo]]
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
if {$utilization < $low || $utilization > $high} {
  fail utilization [format "%.3f of the core, the floorplan allows %.2f to %.2f" $utilization $low $high]
} else {
  pass utilization [format "%.3f of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
}

set center_x [expr {($core_lx + $core_ux) / 2}]

# A landing macro of the top stands back to back with one that faces the
# other way: a west-facing macro has it at its east edge, and the reverse.
proc kwb_has_back {inst macros pins_west} {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} { continue }
    set other_box [$other getBBox]
    set other_west [expr {[$other getOrient] in {R0 MX}}]
    if {[$other_box yMin] != [$box yMin] || $other_west == $pins_west} { continue }
    if {$pins_west && abs([$other_box xMin] - [$box xMax]) <= 100} { return 1 }
    if {!$pins_west && abs([$other_box xMax] - [$box xMin]) <= 100} { return 1 }
  }
  return 0
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    fail macro "$name lies outside the core"
  }
  # Unflipped, the pins are on the left edge: that edge must face the middle.
  set pins_west [expr {$orient in {R0 MX}}]
  set pins_east [expr {$orient in {MY R180}}]
  set macro_center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {!$pins_west && !$pins_east} {
    fail orientation "$name is $orient, the floorplan stands macros upright"
  } elseif {$level eq "kwb_part" && (($macro_center < $center_x && !$pins_east) ||
                                      ($macro_center > $center_x && !$pins_west))} {
    fail orientation "$name is $orient, its pins face the core edge"
  } elseif {$level eq "kwb_top" && [[$inst getMaster] getName] eq "kwb_part" && $orient ne "R0"} {
    fail orientation "$name is $orient, its clock pin must face the north band"
  } elseif {$level eq "kwb_top" && [[$inst getMaster] getName] ne "kwb_part" &&
            ![kwb_has_back $inst $macros $pins_west]} {
    fail orientation "$name is $orient with no macro back to back with it"
  } else {
    pass orientation "$name $orient"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macro "$name overlaps [$other getName]"
    }
  }
}

# Keep-out: no standard cell within the halo of a macro.
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail halo "[$inst getName] lies within [dict get $target halo] um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass halo "no cell within [dict get $target halo] um of a macro"
} elseif {$intruders > 5} {
  fail halo "$intruders cells in all lie within macro keep-outs"
}

# PINS
set edge_rules [dict get $target edges]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set edge ""
  foreach {side patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side; break }
    }
    if {$edge ne ""} { break }
  }
  if {$name eq "clk"} { set edge [dict get $target clock_edge] }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name is not placed"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch [dict get $target pin_layers] $layer] < 0} {
        fail pins "$name is on $layer"
        incr misplaced
      }
      set side ""
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {$side ne $edge} {
        incr misplaced
        if {$misplaced <= 10} {
          fail pins "$name is on the $side edge, the floorplan puts it $edge"
        }
      }
      if {$name eq "clk"} {
        set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set middle [expr {$edge in {north south} ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
        if {abs($along - $middle) > [ord::microns_to_dbu 1.0]} {
          fail pins "clk is [format %.2f [microns [expr {$along - $middle}]]] um off the middle of the $edge edge"
        } else {
          pass pins "clk at the middle of the $edge edge"
        }
      }
    }
  }
}
if {$misplaced == 0} {
  pass pins "every signal pin on its edge and layer"
}

# SUPPLY AND SIGNAL LAYERS
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        incr high_shapes
      }
    }
  }
}
if {$level eq "kwb_part" && $high_shapes > 0} {
  fail layers "$high_shapes supply shapes above [dict get $target max_layer]"
} elseif {$level eq "kwb_part"} {
  pass layers "no supply shape above [dict get $target max_layer]"
}

# SCAN CHAINS
set plain 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
}
if {$plain > 0} {
  fail scan "$plain flops without scan"
}
# Scan inputs and ports reached from a net, through buffers that repair
# may have put on the chain.
proc kwb_scan_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
  }
  return $found
}

set lengths {}
foreach chain [dict get $target chains] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail scan "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set ended 0
  while {1} {
    set sinks [kwb_scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    if {[llength $flops] > 1} {
      fail scan "chain $chain forks at net [$net getName]"
      break
    }
    if {[llength $flops] == 0} {
      foreach sink $sinks {
        if {[lindex $sink 0] eq "port" && [lindex $sink 1] eq $out_port} { set ended 1 }
      }
      break
    }
    set next [lindex $flops 0 1]
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      fail scan "chain $chain runs into $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail scan "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail scan "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set unstitched 0
dict for {name seen} $scan_flops {
  if {!$seen} { incr unstitched }
}
if {$unstitched > 0} {
  fail scan "$unstitched scan flops on no chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail scan "chain lengths differ: $lengths"
}
if {$plain == 0 && $unstitched == 0} {
  pass scan "[llength $lengths] chains of $lengths flops"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
