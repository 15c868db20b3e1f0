# ECO on the routed database: the last setup, slew and hold repairs, on extracted parasitics, by threshold-voltage
# swaps only
# A swap between the LVT, RVT and SLVT flavors of a cell keeps its outline and pins, so the routing stands as it
# is and only the GDS changes.
#
# Two sessions (ECO_PHASE): "find" extracts, times and swaps, and writes the swaps to 5_eco_swaps.txt; "apply"
# reads the routed database afresh, makes those swaps and writes 5_eco.odb. Extraction drops the router's
# patches from the database (a first version that wrote the database after it left 15,167 M2 minimum-area
# markers and 3,500 corner-spacing markers at sign-off), so the database that goes on is never extracted.
#
# An ECO that inserted and moved cells and routed the touched nets again (global_route -start_incremental,
# repair_design and repair_timing, detailed_placement with the routed cells held, odb::dbWire_destroy on every
# net whose pins changed, detailed_route) stopped twice on the bank's first routed database with a segmentation
# fault in the router's connectivity check ("checkConnectivity break, net req_fill_data[102]") after about
# 30 minutes, so slew and hold are repaired here by swaps as well: a slow driver moves one flavor faster, and a cell
# on a short path one flavor slower.
source flow/common.tcl
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "find"}]
read_db $build_dir/5_route.odb

if {$phase eq "apply"} {
  set block [ord::get_db_block]
  set file [open $build_dir/5_eco_swaps.txt]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set new [odb::dbDatabase_findMaster [ord::get_db] $master]
    if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
      error "ECO: cannot swap $name to $master"
    }
    incr count
  }
  close $file
  puts "ECO: applied $count swaps"
  write_db $build_dir/5_eco.odb
  exit
}

read_timing {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer

set block [ord::get_db_block]

# Extracted parasitics, as the final stage writes them (one ASAP7 rule set for both corners)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_eco.spef
}

# Port budgets count from the mean clock arrival (at_mean_arrival in the SDC), which picks its reference register
# from the arrivals that it finds. Sign-off reads the parasitics before the SDC. Read here before them, the
# reference was a register 9.1 ps later at SS than sign-off's, and the ECO read -1.0 ps on scan_out[3] where
# sign-off read -9.9 ps. So the SDC is read again on the extracted arrivals, and the parasitics after it, whose
# reduction takes the SDC's loads, as sign-off does.
read_sdc constraints/$design.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_eco.spef
}

proc slacks {label} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold_ss [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
  set hold_ff [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set slew [sta::max_slew_violation_count]
  puts [format "ECO %s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew pins" \
    $label $setup $hold_ss $hold_ff $slew]
  return $setup
}
set setup [slacks before]

# Masters as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swaps are made here with odb's swapMaster, which keeps the wires. repair_timing's own threshold-voltage move
# took the detailed wires of the swapped cell's nets away (three nets open at sign-off), and without the
# router's incremental mode open it crashed in the router's database callback.
# Each round takes the cells on the paths that miss the margin, worst first, and moves each one flavor faster
# (RVT to LVT, LVT to SLVT); a flip-flop or a clock-tree cell is left alone.
# find_timing_paths takes its -slack_max in the session's time unit, ps here. Until this revision the phase
# passed margin_ps * 1e-12, took only the paths under 0 ps and worked to 0 ps: the top of run make_signoff_v4
# then missed by 2.3 ps at sign-off on a path that this stage had left at about 0 ps.
set margin_ps 5.0
proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
    return "${base}_ASAP7_75t_[dict get {R L L SL} $flavor]"
  }
  return ""
}

proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
    return "${base}_ASAP7_75t_[dict get {SL L L R} $flavor]"
  }
  return ""
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Whether new can replace old in place: same outline, and every pin of old in new with the same shapes
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

# The database instance of a timer cell. The timer's full name unescapes the brackets that the database's
# names keep (walk_req_pcid\[2\]_reg), so a lookup by that name missed every such cell, the flops among them:
# on the top of run stlb_top_route_v4c the hold phase found no cell to swap on two scan paths whose launching
# flop had 345 ps of setup slack.
proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

proc swap_to {inst target} {
  if {$target eq ""} {
    return 0
  }
  set master [odb::dbDatabase_findMaster [ord::get_db] $target]
  if {$master eq "NULL" || ![same_footprint [$inst getMaster] $master]} {
    return 0
  }
  return [$inst swapMaster $master]
}

proc is_clock_cell {inst} {
  return [regexp {^(clkbuf|clkload|clock_)} [$inst getName]]
}

# Bank spines (top only)
# Each bank's core_clk pin is fed by a spine of BUFx12 from the core_clk port (flow/cts.tcl), balanced there to
# within 15 ps on placement estimates. Routed, the spines differ more: on the layout of run stlb_top_v4c u_bank0's
# spine ran its M5 legs 10 to 15 um west of its buffers, each stage took 3 to 5 ps more than on u_bank3's spine of
# the same length, and u_bank0's flops came 26 to 38 ps after the other banks' flops at SS. The banks' flops are
# the late end of the flat clock skew (every flop and SRAM clock pin of both levels), which read 101.5 ps there
# against 100 ps, and the other three banks' latest flop was within 5 ps of the top's latest register.
# So a bank whose core_clk pin is reached more than spine_tolerance_ps after the earliest bank's has its spine
# buffers moved to SLVT, one at a time from the bank's end, until it comes within the tolerance or its spine is
# all SLVT. No spine is slowed, since the banks are the late end; moving a bank's clock earlier costs setup into
# the bank and hold out of it, which the setup and hold phases below see.
set spine_tolerance_ps 10.0
set spine_swaps 0
set bank_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stlb_bank"} {
    dict set bank_pins [$inst getName] [$inst findITerm core_clk]
  }
}
proc spine_of {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_spine_(buffer|pad)_} [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}
proc bank_arrivals {bank_pins} {
  set arrivals [dict create]
  dict for {name iterm} $bank_pins {
    dict set arrivals $name [get_property [get_pins $name/core_clk] arrival_max_rise]
  }
  return $arrivals
}
if {[dict size $bank_pins] > 0} {
  dict for {name iterm} $bank_pins {
    if {[llength [spine_of $iterm]] == 0} {
      error "ECO: $name core_clk is not fed by a clock spine"
    }
  }
  dict for {name arrival} [bank_arrivals $bank_pins] {
    puts [format "ECO spine: %s core_clk at %.1f ps at SS before" $name $arrival]
  }
  for {set round 0} {$round < 32} {incr round} {
    set arrivals [bank_arrivals $bank_pins]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set late ""
    dict for {name arrival} $arrivals {
      if {$arrival > $earliest + $spine_tolerance_ps && ($late eq "" || $arrival > [dict get $arrivals $late])} {
        set late $name
      }
    }
    if {$late eq ""} {
      break
    }
    set done 0
    foreach inst [spine_of [dict get $bank_pins $late]] {
      if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        set done [swap_to $inst [faster [[$inst getMaster] getName]]]
        if {$done} {
          break
        }
      }
    }
    if {!$done} {
      puts [format "ECO spine: %s at %.1f ps, %.1f ps after the earliest bank, has no spine buffer left to move" \
        $late [dict get $arrivals $late] [expr {[dict get $arrivals $late] - $earliest}]]
      break
    }
    incr spine_swaps
  }
  dict for {name arrival} [bank_arrivals $bank_pins] {
    puts [format "ECO spine: %s core_clk at %.1f ps at SS" $name $arrival]
  }
  puts "ECO spine: $spine_swaps spine buffers moved to SLVT"
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

set swapped 0
for {set round 0} {$round < 20 && $setup < $margin_ps} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(clkbuf|clock_)} [$inst getName]]
          || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $candidates {
    incr count [swap_to $inst [faster [[$inst getMaster] getName]]]
  }
  incr swapped $count
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  puts [format "ECO round %d: %d swaps, setup %.1f ps at SS" $round $count $setup]
  if {$count == 0} {
    break
  }
}

# Slew
# Each driver of a pin over its slew limit moves one flavor faster, in up to three rounds.
proc slew_violators {} {
  set text [with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "ECO: cannot read slew line: $line"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "ECO: read [llength $pins] slew violators, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

set slew_swaps 0
for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [db_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![is_clock_cell $inst]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set count 0
  dict for {name inst} $drivers {
    incr count [swap_to $inst [faster [[$inst getMaster] getName]]]
  }
  incr slew_swaps $count
  puts [format "ECO slew round %d: %d drivers of %d faster, %d slew pins left" $round $count [dict size $drivers] \
    [sta::max_slew_violation_count]]
  if {$count == 0} {
    break
  }
}

# Hold
# Paths short of hold_margin_ps at either corner get one cell one flavor slower: of the cells on the path, the
# launching flop included and the capturing one not, the one whose output has the most setup slack, and only
# with setup_room_ps of it, so that setup keeps its margin. A scan path between neighbouring flops has no
# other cell than the launching flop.
# The margin counts: this session loads both corners, and on one layout (run stlb_top_route_v4b) it read
# +0.3 ps of hold at FF on an input port's path (inv_vmid[9] to poison_vmid[9]_reg/D) where sign-off, one
# corner a session, read -0.6 ps. Until then the query below passed the margin in seconds where it takes ps, so
# the phase worked to 0 ps and left that path alone. The phase is entered only when hold misses the margin, so
# a level whose hold is at least 2 ps at both corners (the bank's layouts so far) is not touched by it.
set hold_margin_ps 2.0
set setup_room_ps 25.0
set hold_swaps 0
proc worst_hold {} {
  return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], \
    [sta::worst_slack_scene [sta::find_scene fast] min])}]
}
for {set round 0} {$round < 10 && [worst_hold] < $hold_margin_ps} {incr round} {

  # The output pins of each short path, all taken before any slack is asked for: a setup slack query
  # updates the timing and leaves the hold path ends dangling (a segmentation fault in PathExpanded)
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin_ps -sort_by_slack] {
    set pins {}
    foreach point [lrange [get_property $path_end points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend paths $pins
  }

  set picks [dict create]
  set stuck 0
  foreach pins $paths {
    set best ""
    set room $setup_room_ps
    foreach name $pins {
      set pin [get_pins $name]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_cell $inst]
          || [string match ICG* [[$inst getMaster] getName]] || [slower [[$inst getMaster] getName]] eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack > $room} {
        set best $inst
        set room $slack
      }
    }
    if {$best eq ""} {
      incr stuck
    } else {
      dict set picks [$best getName] $best
    }
  }
  set count 0
  dict for {name inst} $picks {
    incr count [swap_to $inst [slower [[$inst getMaster] getName]]]
  }
  incr hold_swaps $count
  puts [format "ECO hold round %d: %d cells slower, %d paths without a cell to swap, hold %.1f ps" \
    $round $count $stuck [worst_hold]]
  if {$count == 0} {
    break
  }
}
puts "ECO: $spine_swaps for the bank spines, $swapped swaps for setup, $slew_swaps for slew, $hold_swaps for hold"

# Every change must be a swap to a master of the same outline and pins, and no cell may come or go
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: $name is new; only threshold-voltage swaps are allowed"
  }
  set old [odb::dbDatabase_findMaster [ord::get_db] [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} {
    continue
  }
  if {![same_footprint $old $new]} {
    error "ECO: $name changed outline or pins, [$old getName] to [$new getName]"
  }
  incr swaps
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "ECO: cells were removed; only threshold-voltage swaps are allowed"
}
puts "ECO: $swaps threshold-voltage swaps, no cell added, moved or removed"
set file [open $build_dir/5_eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file

# Every net with two or more pins must still have its wires
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "ECO: net [$net getName] has no wire"
    incr bare
  }
}
if {$bare > 0} {
  error "ECO: $bare nets lost their wires"
}
slacks after
source flow/figures.tcl
report_clock_slew
