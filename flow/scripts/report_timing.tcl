# DESIGN AT SS
read_db $::env(KWB_ODB)
foreach lib $::env(KWB_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(KWB_CTS)]} {
  set ::clock_tree_built 1
}
# Without KWB_IN_FLOW the SDC holds scan_en and test_mode at 0, as sign-off
# reads the functional mode.
read_sdc $::env(KWB_SDC)
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
