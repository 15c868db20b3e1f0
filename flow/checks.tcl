# Stage checks that stop the flow: unmatched constraints, unconstrained
# endpoints, illegal macros and unconnected supplies

# Constraint queries that match nothing stop the read. We wrap the SDC
# queries, because OpenSTA only warns and carries on with an empty list.
proc guard_sdc_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info procs ::flow_$command] ne ""} {
      continue
    }
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

# Output ports that match a pattern in unstitched may be left unconstrained. They are
# scan outputs that a hardened block's view leaves undriven until its chains are stitched.
proc check_constrained {{unstitched {}}} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]

  # One section a warning, with its items indented below it
  set sections {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s} $line]} {
      if {[llength $sections] == 0} {
        error "check_setup: item without a warning: $line"
      }
      lset sections end 1 [concat [lindex $sections end 1] [list [string trim $line]]]
    } else {
      lappend sections [list $line {}]
    }
  }

  set faults {}
  set excused 0
  foreach section $sections {
    lassign $section warning items
    if {[string match "*unconstrained endpoints*" $warning] && [llength $items] > 0} {
      set left {}
      foreach item $items {
        set matched 0
        foreach pattern $unstitched {
          if {[string match $pattern $item]} {
            set matched 1
          }
        }
        if {$matched} {
          incr excused
        } else {
          lappend left $item
        }
      }
      if {[llength $left] == 0} {
        continue
      }
      set items $left
      regsub {There are \d+ } $warning "There are [llength $left] " warning
    }
    lappend faults $warning {*}[lmap item $items {string cat "  " $item}]
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "check_setup is not clean"
  }
  puts "check_setup: clean ($excused unstitched scan outputs left unconstrained)"
}

# Every macro inside the core, on the manufacturing grid, never rotated, and
# clear of every other macro
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin of every instance on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on their supply net"
  }
  puts "supplies: every pin connected"
}
