# GLOBAL ROUTING OF THE TOP
# The stock step routes again after each repair without allowing overflow,
# and stops on the few gcells that the top keeps (GRT-0116). The top is
# routed once here, allowing them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(KWB_ROOT)/flow/kwb_top/pre_grt.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# TIMING
# Repair is left out at this stage. With global routing parasitics,
# repair_design had not ended after 15 minutes, and repair_timing took the
# worst setup slack only from -109 to -87 ps in 20 minutes (top run 8).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
