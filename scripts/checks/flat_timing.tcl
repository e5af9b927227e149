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
# The top's extraction must be read first. A top D_NET starts its net's network afresh, and the
# partition half of every boundary net is stitched into that network, so it would be lost otherwise.
set partitions [get_cells -filter "ref_name == kwb_part" *]
if {[llength $partitions] != 4} {
  puts "timing error: [llength $partitions] kwb_part instances, not 4"
  exit 1
}
read_spef $::env(KWB_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(KWB_PART_SPEF)
}
puts "timing parasitics $::env(KWB_TOP_SPEF) and $::env(KWB_PART_SPEF) under [lmap p $partitions {get_full_name $p}]"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(KWB_ROOT)/flow/kwb_top/$mode.sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# Nets that the extraction missed would time with no wire at all. A driver with no load
# (clock tree dummy load, unused macro output or input port) has no wire to extract, so it is
# counted apart. A name that cannot be found counts as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)} \
        $annotation -> reported drivers partial partial_drivers]} {
  puts "timing error: parasitic annotation report not understood"
  exit 1
}
puts "Found $reported unannotated drivers."
puts "Found $partial partially unannotated drivers."

set unannotated 0
set unloaded 0
foreach name [split [string trim $drivers] \n] {
  set name [string trim $name]
  set loads 1
  set pin [sta::find_pin $name]
  if {$pin ne "" && $pin ne "NULL"} {
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    puts "unannotated $name"
  }
}
if {$partial > 0} {
  puts "partially annotated drivers, each with its unannotated loads:"
  puts [string trimright $partial_drivers]
}
puts "timing $corner $mode unloaded drivers $unloaded not counted"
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
