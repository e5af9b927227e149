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
# Scan test: clock gates are held open. scan_en stays free, so shift and
# capture paths are both timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The macro has only a typical view.
set_timing_derate -early -cell_delay 0.90 [kwb_must get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [kwb_must get_lib_cells */fakeregfile_64x64]

# PORT LOADS
set scan_inputs [kwb_must get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [kwb_must get_ports {scan_out[*]}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch $scan_inputs $port] < 0} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[lsearch $scan_outputs $port] < 0} { lappend data_outputs $port }
}
set_load 8 [all_outputs]
if {![info exists ::kwb_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  # The top's tree drives the clock pin.
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
}

# PORT BUDGETS
# Derived in the partition budget note. Data ports face top registers within
# 40 um of the pin, scan and test ports come straight from top pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]
set_input_delay {*}$outside -max 180 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 115 $data_outputs
set_output_delay {*}$outside -min -20 $data_outputs
set_input_delay {*}$outside -max 4600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4600 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
