# Usage: KWB_INPUTS="LEVEL STAGE FILE ..." [KWB_UTIL_TARGET=56] [KWB_UTIL_TOLERANCE=1]
#        openroad -exit utilization.tcl
# STAGE is floorplan, placed or final. The partition's floorplan figure is judged, the
# others are reported.

set name $::env(KWB_CHECK)
set target 56.0
if {[info exists ::env(KWB_UTIL_TARGET)]} {
  set target $::env(KWB_UTIL_TARGET)
}
set tolerance 1.0
if {[info exists ::env(KWB_UTIL_TOLERANCE)]} {
  set tolerance $::env(KWB_UTIL_TOLERANCE)
}
set failures {}
set judged 0

# Fill and decap cells fill what is left, so they are not counted. Tap cells are.
set filler {^(FILLER|FILLERxp5|DECAPx[0-9]+)_}

foreach {level stage file} $::env(KWB_INPUTS) {
  if {![file exists $file]} {
    lappend failures "$level $stage: missing database $file"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $filler [$master getName]]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $um2}]
  if {$core_area <= 0.0} {
    lappend failures "$level $stage: no core area in $file"
    continue
  }
  set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set line [format "utilization %s %s %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2) from %s" \
    $level $stage $share $cell_area $macro_area $core_area $file]

  if {$level eq "kwb_part" && $stage eq "floorplan"} {
    incr judged
    puts [format "%s, target %.1f%% +/- %.1f" $line $target $tolerance]
    if {abs($share - $target) > $tolerance} {
      lappend failures [format "kwb_part floorplan utilization %.1f%%, target %.1f%% +/- %.1f" \
        $share $target $tolerance]
    }
  } else {
    puts "$line, reported"
  }
}

if {$judged == 0} {
  lappend failures "no floorplan database of kwb_part among the inputs"
}
if {[llength $failures] > 0} {
  puts "CHECK FAIL $name: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS $name"
