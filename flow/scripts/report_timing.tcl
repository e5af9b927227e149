# Placed timing at SS, read as sign-off reads the functional mode (scan_en and
# test_mode held at 0), with parasitics estimated from placement.

read_db $::env(KWB_ODB)
foreach lib $::env(KWB_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(KWB_CTS)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(KWB_SDC)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
