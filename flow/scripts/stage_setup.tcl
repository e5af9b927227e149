# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform takes clock wires at 51 ohm/um. The tree is routed on M4 and
# above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# DERATES
# Every ORFS stage reads back the SDC that the stage before wrote, and
# write_sdc leaves out the derates, so they are set again here with the
# values of the SDC files.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set partition_cells [get_lib_cells -quiet */kwb_part]
if {[llength $partition_cells] > 0} {
  set_timing_derate -early -cell_delay 0.83 $partition_cells
}
