# Usage: KWB_LEVELS="kwb_part kwb_top" KWB_PART_ODB=... KWB_TOP_ODB=... [KWB_HOLD_LIMIT=10]
#        [KWB_CASE=tests/cases/checks/...tcl] openroad -exit hold_buffers.tcl

set name $::env(KWB_CHECK)
set limit 10.0
if {[info exists ::env(KWB_HOLD_LIMIT)]} {
  set limit $::env(KWB_HOLD_LIMIT)
}
set failures {}

# HOLD BUFFER NAMES
# repair_timing -hold names each buffer it inserts holdN (an instance name of its own,
# with the hierarchy in front when the netlist keeps it). No other step uses that name.
set hold_pattern {(^|[/.])hold[0-9]+$}
set physical {^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_}

# LEVELS
set copies {kwb_part 4 kwb_top 1}
set odb_variables {kwb_part KWB_PART_ODB kwb_top KWB_TOP_ODB}
set measured {}
foreach level $::env(KWB_LEVELS) {
  set variable [dict get $odb_variables $level]
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    lappend failures "$level: missing database [expr {[info exists ::env($variable)] ? $::env($variable) : "($variable unset)"}]"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  if {[info exists ::env(KWB_CASE)] && $::env(KWB_CASE) ne ""} {
    source $::env(KWB_CASE)
  }
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { continue }
    if {[regexp $physical [$master getName]]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr hold_masters [$master getName]
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        lappend failures "$level: [$inst getName] matches the hold buffer name but is a [$master getName]"
      }
    }
  }
  if {$cell_area == 0.0} {
    lappend failures "$level: no standard cells in $::env($variable)"
    continue
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold %s buffers %d, %.1f of %.1f um2 standard cell area, %.2f%% (limit %.1f%%) from %s" \
    $level $hold_count $hold_area $cell_area $share $limit $::env($variable)]
  if {$hold_count > 0} {
    puts "hold $level masters $hold_masters"
  }
  if {$share >= $limit} {
    lappend failures [format "%s hold buffers %.2f%% of cell area, limit under %.1f%%" $level $share $limit]
  }
  dict set measured $level [list $cell_area $hold_area]
}

# WHOLE DESIGN
if {[dict size $measured] == 2} {
  set cell_area 0.0
  set hold_area 0.0
  dict for {level areas} $measured {
    set cell_area [expr {$cell_area + [dict get $copies $level] * [lindex $areas 0]}]
    set hold_area [expr {$hold_area + [dict get $copies $level] * [lindex $areas 1]}]
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold design %.1f of %.1f um2, %.2f%% (limit %.1f%%), partition counted four times" \
    $hold_area $cell_area $share $limit]
  if {$share >= $limit} {
    lappend failures [format "design hold buffers %.2f%% of cell area, limit under %.1f%%" $share $limit]
  }
} else {
  puts "hold design not measured: levels [dict keys $measured] only"
}

if {[llength $failures] > 0} {
  puts "CHECK FAIL $name: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS $name"
