# Bad input for the hold buffer check: buffers named as repair_timing -hold names them are
# added in memory, unconnected, up to 15% of the standard cell area of the loaded database.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set added 0
set added_area 0
while {$added_area < 0.15 * $area} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $added}]"
  incr added
  incr added_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
}
puts "case: $added hold buffers added"
