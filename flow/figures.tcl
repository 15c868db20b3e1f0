# Stage figures: area, slack and clock latency by corner, written to a file and to the log

proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Earliest and latest clock arrival at the sinks of core_clk and its skew, from OpenSTA's latency report of one corner
proc clock_latency {scene} {
  sta::with_output_to_variable text \
    [list report_clock_latency -clocks core_clk -scenes $scene -include_internal_latency -digits 1]
  set early ""
  set skew ""
  set rising 0
  foreach line [split $text "\n"] {
    if {[string match "rise -> rise*" $line]} {
      set rising 1
    }
    if {!$rising} {
      continue
    }
    if {$early eq ""} {
      regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late
    }
    if {[regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> skew]} {
      break
    }
  }
  if {$skew eq ""} {
    error "no clock latency in the report for $scene"
  }
  return [list $early $late $skew]
}

proc write_figures {file {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set lines [list \
    "cells $cells" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    [format "setup_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] \
    [format "setup_tns_ss_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] \
    [format "hold_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]] \
    [format "hold_wns_ff_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] \
  ]
  foreach scene {slow fast} {
    lassign [clock_latency $scene] early late skew
    lappend lines "clock_latency_early_${scene}_ps $early" "clock_latency_late_${scene}_ps $late" "clock_skew_${scene}_ps $skew"
  }
  set report [open $file w]
  foreach line [concat $lines $extra] {
    puts $report $line
    puts "FIGURE $line"
  }
  close $report
}

# Clock slew at the registers' and macros' clock pins, worst corner loaded
proc report_clock_slew {} {
  set slews {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */clk]] {
    lappend slews [get_property $pin slew_max]
  }
  set slews [lsort -real $slews]
  foreach low {0 30 40 50 60} high {30 40 50 60 1e9} {
    set count 0
    foreach slew $slews {
      if {$slew >= $low && $slew < $high} {
        incr count
      }
    }
    puts [format "Clock slew from %d ps: %d pins" $low $count]
  }
  puts [format "Clock slew: %d pins, worst %.1f ps" [llength $slews] [lindex $slews end]]
}
