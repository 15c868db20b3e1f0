# Instances of a database by the step that made them: openroad scripts/cell_census.tcl, with DATABASE set
# (and SYNTH_NETLIST where the synthesized netlist is not the 1_synth.v beside it)

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "CENSUS FAIL: no database"
  exit 1
}
set netlist [file join [file dirname $::env(DATABASE)] 1_synth.v]
if {[info exists ::env(SYNTH_NETLIST)]} {
  set netlist $::env(SYNTH_NETLIST)
}
if {![file exists $netlist]} {
  puts "CENSUS FAIL: no synthesized netlist $netlist"
  exit 1
}

# Synthesized instances
# Yosys writes a flattened name escaped, with a backslash ahead and a space behind; odb escapes its brackets instead.
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^  ([A-Za-z]\S*) \\?(\S+) +\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $file
if {[dict size $synthesized] == 0} {
  puts "CENSUS FAIL: no instance read from $netlist"
  exit 1
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "CENSUS FAIL: no instance in $::env(DATABASE)"
  exit 1
}

# Scan enable buffers
# The bank's scan enable is buffered by the placer's repair and the top's by its own tree, so every buffer
# reached from scan_en through buffers alone is found here, whatever its name.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "CENSUS FAIL: no scan_en net"
  exit 1
}
set enable_buffers [dict create]
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [dict exists $enable_buffers [$inst getName]]} {
      continue
    }
    dict set enable_buffers [$inst getName] 1
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
}

# Whether a hold buffer feeds scan inputs alone, through other hold buffers
proc scan_only {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      if {![scan_only $load]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Causes
set causes {
  synthesized port_buffers repair_placement repair_design setup_repair hold clock_tree
  scan scan_enable_tree ties taps fill macros
}
set counts [dict create]
foreach cause $causes {
  dict set counts $cause 0
}
set hold_scan 0
set unknown {}
set present [dict create]

foreach inst [$block getInsts] {
  set raw [$inst getName]
  set name [string map {\\ {}} $raw]
  set master [[$inst getMaster] getName]
  dict set present $name 1

  if {[[$inst getMaster] isBlock]} {
    set cause macros
  } elseif {[string match TAPCELL* $master]} {
    set cause taps
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set cause fill
  } elseif {[regexp {^TIE(HI|LO)} $master]} {
    set cause ties
  } elseif {[dict exists $synthesized $name]} {
    set cause synthesized
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set cause port_buffers
  } elseif {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_[0-9])} $name]
      || [regexp {^clock_(tap_buffer|split_buffer|leaf_pad|spine_buffer|spine_pad|root_delay)_[0-9]+$} $name]} {
    set cause clock_tree
  } elseif {[regexp {^(scan_in[0-9]+_buffer|scan_lockup[0-9]+_[0-9]+)$} $name]} {
    set cause scan
  } elseif {[regexp {^scan_enable_tree_[0-9]+_[0-9]+$} $name]} {
    set cause scan_enable_tree
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set cause hold
    incr hold_scan [scan_only $inst]
  } elseif {[regexp {^(rebuffer|split|clone)[0-9]+$} $name]} {
    set cause setup_repair
  } elseif {[regexp {^(place|wire|load_slew|max_cap|max_length|fanout)[0-9]+$} $name -> prefix]} {

    # Repair buffers on the scan enable or a clock net belong to that tree
    if {[dict exists $enable_buffers $raw]} {
      set cause scan_enable_tree
    } elseif {[drives_clock $inst]} {
      set cause clock_tree
    } elseif {$prefix eq "place"} {
      set cause repair_placement
    } else {
      set cause repair_design
    }
  } else {
    lappend unknown "$raw ($master)"
    continue
  }
  dict incr counts $cause
}

# Synthesized cells that are gone, nearly all of them buffers that placement took out
set removed 0
set removed_buffers 0
dict for {name master} $synthesized {
  if {![dict exists $present $name]} {
    incr removed
    if {[string match BUF* $master]} {
      incr removed_buffers
    }
  }
}

puts "CENSUS database $::env(DATABASE)"
foreach cause $causes {
  puts "CENSUS $cause [dict get $counts $cause]"
}
set cells 0
foreach cause $causes {
  if {$cause ni {taps fill macros}} {
    incr cells [dict get $counts $cause]
  }
}
puts "CENSUS hold_scan_only $hold_scan"
puts "CENSUS cells $cells"
puts "CENSUS inserted [expr {$cells - [dict get $counts synthesized]}]"
puts "CENSUS synthesized_removed $removed"
puts "CENSUS synthesized_removed_buffers $removed_buffers"

if {[llength $unknown] > 0} {
  foreach entry [lrange $unknown 0 9] {
    puts "CENSUS unattributed $entry"
  }
  puts "CENSUS FAIL: [llength $unknown] instances of no known cause"
  exit 1
}
puts "CENSUS PASS"
