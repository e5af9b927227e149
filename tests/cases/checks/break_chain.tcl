# Usage: tclsh break_chain.tcl GOOD.v BROKEN.v CHAIN_ORDER_FILE
# Bad input for the scan shift check: the scan input of the middle flop of chain 1 is
# tied low in a copy of the netlist, which cuts the chain in two.
lassign $argv good broken chains

set stream [open $chains]
set flops {}
set in_chain 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    set in_chain [expr {$chain == 1}]
  } elseif {$in_chain && $line ne "" && [string index $line 0] ne "#"} {
    lappend flops $line
  }
}
close $stream
if {[llength $flops] < 3} {
  error "chain 1 has [llength $flops] flops"
}
set victim [string map {\\ {}} [lindex $flops [expr {[llength $flops] / 2}]]]

set stream [open $good]
set text [read $stream]
close $stream
set start [string first "\\$victim " $text]
if {$start < 0} {
  error "flop $victim not found in $good"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^()]*\)} $instance {.SI(1'b0)} edited]} {
  error "no SI connection on $victim"
}
set stream [open $broken w]
puts -nonewline $stream [string replace $text $start $end $edited]
close $stream
puts "case: SI of $victim (flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] in chain 1) tied low"
