# Usage: tclsh clock_judge.tcl NAME [LIMITS.tcl] -- LEVEL CORNER ARRIVALS ...
# Arrival files come from clock_arrivals.tcl, one a level and corner.

# LIMITS (ps, at SS unless noted)
set limits {
  sink_min 380
  sink_max 480
  pin_target 230
  pin_tolerance 10
  internal_min 160
  internal_max 240
  partition_skew 80
  design_skew 100
  insertion_max 595
  register_insertion_max 715
}

set name [lindex $argv 0]
set arguments [lrange $argv 1 end]
set separator [lsearch $arguments --]
if {$separator < 0} {
  puts "CHECK FAIL $name: no -- before the arrival files"
  exit 1
}
foreach file [lrange $arguments 0 [expr {$separator - 1}]] {
  source $file
  puts "clock limits from $file: $limits"
}
set inputs [lrange $arguments [expr {$separator + 1}] end]
set failures {}

proc limit {key} {
  return [dict get $::limits $key]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

proc report {corner label values} {
  lassign [spread $values] low high mean skew
  puts [format "clock %s %-28s sinks %5d  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
    $corner $label [llength $values] $low $high $mean $skew]
}

# READ
set corners {}
set levels {}
set sinks {}
foreach {level corner file} $inputs {
  if {![file exists $file]} {
    lappend failures "missing arrivals $file"
    continue
  }
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} { continue }
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> group pin arrival] || ![string is double -strict $arrival]} {
      lappend failures "unparsed line in $file: $line"
      continue
    }
    dict lappend sinks "$level $corner $group" [list $pin $arrival]
    incr count
  }
  close $stream
  if {$count == 0} {
    lappend failures "no sinks in $file"
  }
  dict set corners $corner 1
  dict set levels "$level $corner" 1
}

proc values {level corner group} {
  if {![dict exists $::sinks "$level $corner $group"]} {
    return {}
  }
  return [lmap sink [dict get $::sinks "$level $corner $group"] {lindex $sink 1}]
}

proc judge_range {corner label values low high} {
  set outside [lmap value $values {expr {$value < $low || $value > $high ? $value : [continue]}}]
  if {[llength $outside] > 0} {
    lappend ::failures [format "%s %s: %d sinks outside %g to %g ps (%.1f to %.1f)" $corner $label \
      [llength $outside] $low $high [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside]]
  }
}

proc judge_skew {corner label values maximum} {
  set skew [lindex [spread $values] 3]
  if {$skew > $maximum} {
    lappend ::failures [format "%s %s: skew %.1f ps over %g" $corner $label $skew $maximum]
  }
}

# FIGURES AND TARGETS
foreach corner [dict keys $corners] {
  set slow [expr {$corner eq "SS"}]
  set partition [dict exists $levels "kwb_part $corner"]
  set top [dict exists $levels "kwb_top $corner"]

  # Partition alone: latency from its clock pin
  if {$partition} {
    set internal {}
    foreach group {flop data_macro meta_macro} {
      set values [values kwb_part $corner $group]
      if {[llength $values] == 0} {
        lappend failures "$corner kwb_part: no $group sinks"
        continue
      }
      report $corner "kwb_part $group" $values
      lappend internal {*}$values
    }
    if {[llength $internal] > 0} {
      report $corner "kwb_part all, after pin" $internal
      judge_skew $corner "kwb_part" $internal [limit partition_skew]
      if {$slow} {
        judge_range $corner "kwb_part after pin" $internal [limit internal_min] [limit internal_max]
      }
    }
  }

  # Top alone
  if {$top} {
    set core {}
    foreach group {flop landing_macro} {
      set values [values kwb_top $corner $group]
      if {[llength $values] == 0} {
        lappend failures "$corner kwb_top: no $group sinks"
        continue
      }
      report $corner "kwb_top $group" $values
      lappend core {*}$values
    }
    set register [values kwb_top $corner register_flop]
    if {[llength $register] == 0} {
      lappend failures "$corner kwb_top: no clk_reg sinks"
    } else {
      report $corner "kwb_top clk_reg flop" $register
      judge_range $corner "kwb_top clk_reg" $register 0 [limit register_insertion_max]
    }
    judge_range $corner "kwb_top core sinks" $core 0 [limit insertion_max]
    if {$slow} {
      judge_range $corner "kwb_top core sinks" $core [limit sink_min] [limit sink_max]
    }

    set pins {}
    if {[dict exists $sinks "kwb_top $corner partition_pin"]} {
      set pins [dict get $sinks "kwb_top $corner partition_pin"]
    }
    if {[llength $pins] != 4} {
      lappend failures "$corner kwb_top: [llength $pins] partition clock pins, not 4"
    }
    foreach sink [lsort -index 0 $pins] {
      lassign $sink pin arrival
      set instance [lindex [split $pin /] 0]
      puts [format "clock %s %-28s pin %6.1f ps (target %g +/- %g at SS)" $corner $instance $arrival \
        [limit pin_target] [limit pin_tolerance]]
      if {$slow && abs($arrival - [limit pin_target]) > [limit pin_tolerance]} {
        lappend failures [format "%s %s clock pin at %.1f ps, target %g +/- %g" $corner $instance \
          $arrival [limit pin_target] [limit pin_tolerance]]
      }

      # Partition sinks where they stand: the pin arrival plus the partition's own latency
      if {$partition} {
        set placed [lmap value $internal {expr {$value + $arrival}}]
        report $corner "$instance sinks" $placed
        foreach group {data_macro meta_macro} {
          report $corner "$instance $group" [lmap value [values kwb_part $corner $group] {expr {$value + $arrival}}]
        }
        judge_range $corner "$instance sinks" $placed 0 [limit insertion_max]
        if {$slow} {
          judge_range $corner "$instance sinks" $placed [limit sink_min] [limit sink_max]
        }
        lappend core {*}$placed
      }
    }

    # Whole design
    if {$partition} {
      report $corner "design core sinks" $core
      judge_skew $corner "design" $core [limit design_skew]
    } else {
      puts "clock $corner design skew not measured: no partition arrivals"
    }
  }
}

if {[dict size $corners] == 0} {
  lappend failures "no arrivals read"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock miss: $failure"
  }
  puts "CHECK FAIL $name: [llength $failures] targets missed, first: [lindex $failures 0]"
  exit 1
}
puts "CHECK PASS $name"
