# HYBRID ABSTRACT
# With every shape kept (write_abstract_lef -bloat_factor), the top's router
# found no access point for the partition's edge pins (DRT-0073). With whole
# layers blocked (-bloat_occupied_layers), it finds them, but the top cannot
# cross the partition on M6. The abstract therefore takes the whole-layer
# obstructions of the layers below, where the pins lie, and the partition's
# own shapes on the detailed layers, whose free tracks the top routes on.
proc kwb_obstruction_lines {lef_file layers keep} {
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input
  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
  set kept {}
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    regexp {LAYER\s+(\S+)\s*;} $line -> layer
    if {($layer in $layers) == $keep} {
      lappend kept $line
    }
  }
  return [list $lines $start $end $kept]
}

proc kwb_hybrid_abstract {occupied_lef detailed_lef output_lef detailed_layers} {
  lassign [kwb_obstruction_lines $occupied_lef $detailed_layers 0] lines start end whole
  set detailed [lindex [kwb_obstruction_lines $detailed_lef $detailed_layers 1] 3]
  set output [concat [lrange $lines 0 $start] $whole $detailed [lrange $lines $end end]]
  set handle [open $output_lef w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  puts "abstract: whole layers but $detailed_layers, [llength [lsearch -all $detailed *RECT*]] shapes of the partition on $detailed_layers"
}
