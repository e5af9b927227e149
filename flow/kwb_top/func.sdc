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
create_clock -name clk_core -period 941 [get_ports clk]
# The divider gates every other clk pulse, so clk_reg rises with every second
# clk rising edge and stays high for half a clk period.
set divider_gate [kwb_must {get_pins -hierarchical} *u_divider*u_icg/GCLK]
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} $divider_gate
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The flow leaves test_mode and scan_en free, so that shift paths get hold
# repair from this file too.
if {![info exists ::env(KWB_IN_FLOW)]} {
  # Functional mode: the divider and clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: no chain shifts.
  set_case_analysis 0 [get_ports scan_en]
}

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

# PORT GROUPS
set register_inputs [kwb_must get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid
  axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set register_outputs [kwb_must get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set return_inputs [kwb_must get_ports {rr*_valid rr*_fetch rr*_id[*] rr*_data[*] dr*_credit}]
set drain_outputs [kwb_must get_ports {dr*_valid dr*_fetch dr*_addr[*] dr*_slot[*] dr*_data[*]
  dr*_crc[*]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch $register_inputs $port] < 0 && [lsearch $return_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch $register_outputs $port] < 0 && [lsearch $drain_outputs $port] < 0} {
    lappend core_outputs $port
  }
}

# PORT LOADS
set_load 8 [all_outputs]
# Timing views are written without drivers, which write_timing_model would
# count into every arc.
if {![info exists ::kwb_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# Lanes, read commands, credits, verdicts, completions, reset, scan
set_input_delay {*}$core -max 424 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 424 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Read and fetch returns, drain credits
set_input_delay {*}$core -max 471 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs

# Drain and fetch
set_output_delay {*}$core -max 376 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# AXI4-Lite on the register clock
set_input_delay {*}$register -max 941 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 941 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# In the flow scan_en and test_mode are left free so that shift paths get hold
# repair, but in this mode they only change between tests. They are launched
# at the clock edge here, so that the flow gives the scan enable tree the
# whole period rather than the 424 ps of a lane input.
if {[info exists ::env(KWB_IN_FLOW)]} {
  set_input_delay {*}$core -max 0 [kwb_must get_ports {scan_en test_mode}]
}

# EXCEPTIONS
# The register block's release flop gates the AXI ready and valid outputs from
# the core domain. It rises and falls only in a clk cycle that ends with a
# clk_reg edge (two assertions in kwb_reset_control check this). It falls at
# the first clk_reg edge after rst_n is sampled low, the last one before the
# core reset stops the divider, so the outputs always have a whole clk_reg
# period after it changes.
set release_flop [kwb_must {get_cells -hierarchical} {*u_reset*register_edges_q?1?*}]
set_multicycle_path -setup 2 -start -from $release_flop -to $register_outputs
set_multicycle_path -hold 1 -start -from $release_flop -to $register_outputs
