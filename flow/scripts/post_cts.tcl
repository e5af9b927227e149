# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own, beside the leaf buffer of the
# nearest flop on the same clock root and driven from the same net, so that it
# is clocked with the registers around it. On a shared leaf net its large clock
# pins came 30 ps late, which cost hold buffers at its write ports.
proc kwb_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc kwb_clock_root {net} {
  while 1 {
    set driver [kwb_net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc kwb_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set block [ord::get_db_block]
set leaf_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [kwb_net_driver $net] eq "NULL"} {
    continue
  }
  lappend leaf_flops [list $net [kwb_pin_location $clock_pin] [kwb_clock_root $net]]
}

set macro_pins {}
foreach entry $::kwb_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pin_list} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pin_list 0] pin_name net_name
  set root [kwb_clock_root [$block findNet $net_name]]
  lassign [kwb_pin_location [$inst findITerm $pin_name]] x y
  set best_net NULL
  set best_distance 0
  foreach flop $leaf_flops {
    lassign $flop net location flop_root
    if {$flop_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    error "no register leaf on root $root for $inst_name"
  }
  set leaf_buffer [[kwb_net_driver $best_net] getInst]
  set upper_net [[$leaf_buffer findITerm A] getNet]
  set name "[string map {. _} $inst_name]_clock"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "${name}_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pin_list {
    [$inst findITerm [lindex $pin 0]] connect $macro_net
  }
  puts "$inst_name: own leaf buffer beside [$leaf_buffer getName] ([expr {$best_distance / 1000.0}] um from its flop)"
}

# PARTITION CLOCK TRUNK
if {[info exists ::kwb_partition_clock_pins] && [llength $::kwb_partition_clock_pins] > 0} {
  source $::env(KWB_ROOT)/flow/kwb_top/clock_trunk.tcl
}
global_connect

# HOLD CELLS
# Delay cells give hold repair more delay per area than buffers. The platform
# bars them for other uses.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# The tree before repair, for clock reports.
write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

# TIMING REPAIR
# Budgets move to the mean clock arrival once the tree is built, so the SDC is
# read again here and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(KWB_SDC)
source $::env(KWB_SCRIPTS)/stage_setup.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
