# PLACEMENT
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/check_placement.rpt

# SUPPLIES
# Cells added since the grid was built are put on the supplies by the grid's
# rules, and a supply pin that no rule reaches is an error. check_power_grid
# then checks that every cell touches the grid.
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# CONSTRAINTS
set report $::env(REPORTS_DIR)/check_setup.rpt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set stream [open $report]
set text [read $stream]
close $stream
if {[string trim $text] ne ""} {
  puts $text
  error "check_setup is not clean, see $report"
}
