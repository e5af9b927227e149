# QUERIES
# Every query must match, or a constraint would silently cover nothing.
proc kwb_must {query patterns} {
  set found {}
  foreach pattern $patterns {
    set objects [{*}$query $pattern]
    if {[llength $objects] == 0} {
      error "SDC: $query $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# CLOCKS
create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan test: the register clock is clk and clock gates are held open. scan_en
# stays free, so shift and capture paths are both timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The macro has only a typical view.
set_timing_derate -early -cell_delay 0.90 [kwb_must get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [kwb_must get_lib_cells */fakeregfile_64x64]
# The partition's view gives its longest paths with its own late derate,
# and the same arcs serve early paths. Early, its arcs are scaled to the
# shortest path with the early derate: 0.838 to 0.868 of the late arc at
# every output at SS and FF (partition run 13's ECO), which write_views.tcl
# checks on each view. Late, they keep the 5% of every cell, which counts
# the partition's own derate twice, since sign-off takes no smaller one.
set partition_cells [get_lib_cells -quiet */kwb_part]
if {[llength $partition_cells] > 0} {
  set_timing_derate -early -cell_delay 0.83 $partition_cells
}

# PORT LOADS
set_load 8 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]
set_input_delay {*}$shift -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
