# Usage: KWB_LEVEL=kwb_part|kwb_top KWB_ODB=... KWB_SDC=... KWB_LIBS="..." KWB_CORNER=SS|FF
#        KWB_ARRIVALS=out.txt [KWB_SPEF=...] openroad -exit clock_arrivals.tcl
# Writes one line a clock sink: group, pin, rising arrival in ps.

set level $::env(KWB_LEVEL)
set corner $::env(KWB_CORNER)
foreach variable {KWB_ODB KWB_SDC} {
  if {![file exists $::env($variable)]} {
    puts "clock error: missing $variable file $::env($variable)"
    exit 1
  }
}

# DESIGN
read_db $::env(KWB_ODB)
foreach library $::env(KWB_LIBS) {
  if {![file exists $library]} {
    puts "clock error: missing Liberty $library"
    exit 1
  }
  read_liberty $library
}
read_sdc $::env(KWB_SDC)

# The tree is judged on its own delays: derates belong to timing, not to the clock window.
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
if {[info exists ::env(KWB_SPEF)] && $::env(KWB_SPEF) ne ""} {
  if {![file exists $::env(KWB_SPEF)]} {
    puts "clock error: missing SPEF $::env(KWB_SPEF)"
    exit 1
  }
  read_spef $::env(KWB_SPEF)
  puts "clock parasitics from $::env(KWB_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # As in the flow: the tree is routed on M4 and above.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock parasitics estimated from placement"
}

# SINKS
set macro_cells [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
set block_cells [get_cells -quiet -filter "ref_name == kwb_part" *]
set skipped_refs {fakeregfile_64x64 kwb_part}
set register_sinks {}
if {[llength [get_clocks -quiet clk_reg]] > 0} {
  foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
    dict set register_sinks [get_full_name $pin] 1
  }
}

set output [open $::env(KWB_ARRIVALS) w]
set missing 0

proc write_sink {group pin} {
  global output missing
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "clock error: no clock arrival at [get_full_name $pin]"
    incr missing
    return
  }
  puts $output [format "%s %s %.2f" $group [get_full_name $pin] $arrival]
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch $skipped_refs $ref] >= 0} { continue }
  if {[dict exists $register_sinks [get_full_name $pin]]} {
    write_sink register_flop $pin
  } else {
    write_sink flop $pin
  }
}

foreach cell $macro_cells {
  set instance [get_full_name $cell]
  if {$level eq "kwb_top"} {
    set group landing_macro
  } elseif {[string match *u_data* $instance]} {
    set group data_macro
  } elseif {[string match *u_meta* $instance]} {
    set group meta_macro
  } else {
    puts "clock error: macro $instance is in no group"
    incr missing
    continue
  }
  foreach pin_name {rclk wclk} {
    set pin [get_pins -quiet $instance/$pin_name]
    if {[llength $pin] != 1} {
      puts "clock error: no pin $instance/$pin_name"
      incr missing
      continue
    }
    write_sink $group $pin
  }
}

foreach cell $block_cells {
  set pin [get_pins -quiet [get_full_name $cell]/clk]
  if {[llength $pin] != 1} {
    puts "clock error: no clock pin on [get_full_name $cell]"
    incr missing
    continue
  }
  write_sink partition_pin $pin
}
close $output

puts "clock $level $corner sinks written to $::env(KWB_ARRIVALS)"
if {$missing > 0} {
  puts "clock error: $missing sinks without an arrival"
  exit 1
}
puts "clock session done"
