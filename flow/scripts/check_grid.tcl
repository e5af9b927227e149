# Every grid shape must reach the supply pins. Cells are not placed yet, so
# they are checked after detailed placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
