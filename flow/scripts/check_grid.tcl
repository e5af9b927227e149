# SUPPLY GRID
# Cells are not placed yet, so only the grid's own shapes are checked here,
# and the cells after detailed placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
