# Usage: KWB_LEVELS="kwb_part kwb_top" KWB_PART_ODB=... KWB_TOP_ODB=... [KWB_SLVT_LIMIT=28]
#        [KWB_CASE=tests/cases/checks/...tcl] openroad -exit vt_mix.tcl

set name $::env(KWB_CHECK)
set limit 28.0
if {[info exists ::env(KWB_SLVT_LIMIT)]} {
  set limit $::env(KWB_SLVT_LIMIT)
}
set failures {}

# PHYSICAL CELLS
# Fill, decap and tap cells carry no logic and are left out of the count.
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

  set cells 0
  set slvt 0
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] eq "BLOCK"} { continue }
    if {[regexp $physical $master_name]} { continue }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> flavour]} {
      lappend failures "$level: cell [$inst getName] of master $master_name has no known Vt"
      continue
    }
    dict incr flavours $flavour
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    lappend failures "$level: no standard cells in $::env($variable)"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "vt %s slvt %d of %d cells, %.1f%% (limit %.1f%%) from %s" \
    $level $slvt $cells $share $limit $::env($variable)]
  puts "vt $level flavours $flavours"
  if {$share > $limit} {
    lappend failures [format "%s SLVT %.1f%% over %.1f%%" $level $share $limit]
  }
  dict set measured $level [list $cells $slvt]
}

# WHOLE DESIGN
if {[dict size $measured] == 2} {
  set cells 0
  set slvt 0
  dict for {level counts} $measured {
    incr cells [expr {[dict get $copies $level] * [lindex $counts 0]}]
    incr slvt [expr {[dict get $copies $level] * [lindex $counts 1]}]
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "vt design slvt %d of %d cells, %.1f%% (limit %.1f%%), partition counted four times" \
    $slvt $cells $share $limit]
  if {$share > $limit} {
    lappend failures [format "design SLVT %.1f%% over %.1f%%" $share $limit]
  }
} else {
  puts "vt design not measured: levels [dict keys $measured] only"
}

if {[llength $failures] > 0} {
  puts "CHECK FAIL $name: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS $name"
