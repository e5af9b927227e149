# Usage: KWB_CORNER=SS|FF KWB_MODE=func|shift KWB_LIBS="..." KWB_PART_NETLIST=... KWB_TOP_NETLIST=...
#        KWB_PART_SPEF=... KWB_TOP_SPEF=... sta -exit flat_timing.tcl

set corner $::env(KWB_CORNER)
set mode $::env(KWB_MODE)
foreach variable {KWB_PART_NETLIST KWB_TOP_NETLIST KWB_PART_SPEF KWB_TOP_SPEF} {
  if {![file exists $::env($variable)]} {
    puts "timing error: missing $variable file $::env($variable)"
    exit 1
  }
}

# DESIGN
foreach library $::env(KWB_LIBS) {
  if {![file exists $library]} {
    puts "timing error: missing Liberty $library"
    exit 1
  }
  read_liberty $library
}
read_verilog $::env(KWB_PART_NETLIST)
read_verilog $::env(KWB_TOP_NETLIST)
link_design kwb_top

# PARASITICS
# Every copy of the partition gets the partition's own extraction under its instance.
set partitions [get_cells -filter "ref_name == kwb_part" *]
if {[llength $partitions] != 4} {
  puts "timing error: [llength $partitions] kwb_part instances, not 4"
  exit 1
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(KWB_PART_SPEF)
}
read_spef $::env(KWB_TOP_SPEF)
puts "timing parasitics $::env(KWB_TOP_SPEF) and $::env(KWB_PART_SPEF) under [lmap p $partitions {get_full_name $p}]"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(KWB_ROOT)/flow/kwb_top/$mode.sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# Nets that the extraction missed would time with no wire at all.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "timing error: parasitic annotation report not understood"
  exit 1
}
puts "timing $corner $mode unannotated drivers $unannotated partially $partial"

# FIGURES
foreach kind {setup hold} path {-max -min} {
  set worst [worst_slack $path]
  set total [total_negative_slack $path]
  puts [format "timing %s %s %s wns %.1f tns %.1f ps" $corner $mode $kind [expr {min($worst, 0.0)}] $total]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts "timing session done"
