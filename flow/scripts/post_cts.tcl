# TIMING REPAIR
# Budgets move to the mean clock arrival once the tree is built, so the SDC is
# read again here and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(KWB_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
