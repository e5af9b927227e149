# DESIGN
# One corner a session, so that each view gets its own clock-to-output.
set corner $::env(KWB_CORNER)
set source $::env(KWB_SOURCE)
set views $::env(KWB_VIEWS)
set design $::env(KWB_DESIGN)
file mkdir $views

read_db $::env(KWB_RESULTS)/$source.odb
foreach lib $::env(KWB_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The SDC is read without drivers on the ports, because write_timing_model
# would count the clock port's driver into every arc.
set ::kwb_views 1
if {[string match 4_* $source] || [string match 5_* $source] || [string match 6_* $source]} {
  set ::clock_tree_built 1
}
read_sdc $::env(KWB_SDC)
if {[string match 6_* $source]} {
  read_spef $::env(KWB_RESULTS)/6_final.spef
} else {
  estimate_parasitics -placement
}

# A level's clock latency counts from its own clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The partition's abstract blocks M1 to M5 over its area and shows its own M6
# shapes, so that the top routes over it on M6.
if {$corner eq "slow" && $design eq "kwb_part"} {
  write_abstract_lef -bloat_occupied_layers $views/kwb_part_occupied.lef
  write_abstract_lef -bloat_factor 1 $views/kwb_part_shapes.lef
  source $::env(KWB_SCRIPTS)/abstract_hybrid.tcl
  kwb_hybrid_abstract $views/kwb_part_occupied.lef $views/kwb_part_shapes.lef $views/kwb_part.lef {M6}
  file delete $views/kwb_part_occupied.lef $views/kwb_part_shapes.lef
} elseif {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
