# HYBRID ABSTRACT
# With every shape kept (write_abstract_lef -bloat_factor), the top's router
# found no access point for the partition's edge pins (DRT-0073). With whole
# layers blocked (-bloat_occupied_layers), it finds them, but the top cannot
# cross the partition on M6. The abstract therefore takes the whole-layer
# obstructions up to M5, where the pins lie, and the partition's own shapes on
# M6, whose free tracks the top routes on.
proc kwb_lef_obstructions {lef_file} {
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input
  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
  return [list $lines $start $end]
}

proc kwb_hybrid_abstract {occupied_lef detailed_lef output_lef detailed_layers} {
  lassign [kwb_lef_obstructions $occupied_lef] lines start end
  lassign [kwb_lef_obstructions $detailed_lef] detailed_lines detailed_start detailed_end
  set kept {}
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer ni $detailed_layers} {
        lappend kept $line
      }
      continue
    }
    if {$layer ni $detailed_layers} {
      lappend kept $line
    }
  }
  set layer ""
  set count 0
  foreach line [lrange $detailed_lines [expr {$detailed_start + 1}] [expr {$detailed_end - 1}]] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in $detailed_layers} {
        lappend kept $line
      }
      continue
    }
    if {$layer in $detailed_layers} {
      lappend kept $line
      incr count
    }
  }
  set output [concat [lrange $lines 0 $start] $kept [lrange $lines $end end]]
  set handle [open $output_lef w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  puts "abstract: whole layers up to M5, $count shapes of the partition on $detailed_layers"
}
