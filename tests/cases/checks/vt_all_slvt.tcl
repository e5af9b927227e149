# Bad input for the Vt mix check: every LVT cell of the loaded database is swapped in
# memory for its SLVT twin, so the SLVT share must exceed its limit.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "case: $swapped LVT cells swapped for SLVT"
