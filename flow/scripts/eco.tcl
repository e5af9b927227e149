# DESIGN
# The routed database with the flow's extraction at both corners.
set source $::env(KWB_ECO_SOURCE)
set target $::env(KWB_ECO_TARGET)
file mkdir $target
read_db $source/6_final.odb
define_corners slow fast
foreach lib $::env(KWB_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KWB_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(KWB_SDC)
source $::env(KWB_SCRIPTS)/stage_setup.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}
set_dont_use $::env(KWB_DONT_USE)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTING LAYERS
# As in the flow: M6 is kept mostly free for the top, which routes over the
# partition there. The old guides of the routed nets still reach M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.8
remove_fillers
global_route -start_incremental

# SCAN INPUTS
# The stitch joins each scan input straight to its first flop. A buffer
# between them keeps the port off the logic.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_index 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$bterm getFirstPinLocation] found x y
  set name "scan_in_buffer_$scan_index"
  incr scan_index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}
puts "scan inputs buffered: $scan_index"

# TIMING REPAIR
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# Wires of every net whose pins moved are routed anew, and those of the
# cells beside them: a first try stopped in detailed routing on an untouched
# flop next to a moved cell (DRT-1231, a pin without access point).
set margin [ord::microns_to_dbu 2.0]
set moved_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  lappend moved_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach moved_box $moved_boxes {
    lassign $moved_box x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr moved
    }
  }
}
puts "nets routed anew: $moved"
global_route -end_incremental
write_db $target/5_eco_placed.odb
detailed_route -output_drc $target/5_route_drc.rpt \
  -droute_end_iter 20 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(KWB_FILL_CELLS)
global_connect
write_db $target/6_1_fill.odb
write_sdc -no_timestamp $target/6_1_fill.sdc
file copy -force $target/6_1_fill.sdc $target/6_final.sdc
