# Scan chains, stitched by location on the placed database
source flow/common.tcl
read_db $build_dir/3_place.odb
read_timing slow
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock, as scan_in and scan_out bit numbers
switch $design {
  stlb_bank {
    set chain_plan {core_clk {0 1 2 3}}
  }
  stlb {
    set chain_plan {core_clk {16 17 18} apb_clk {19}}
  }
}
set scan_buffer BUFx2_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set column_width 5.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$root eq "" && $driver ne ""} {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set root_of($name) $root
  return $root
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend flops $root $inst
}
dict for {root members} $flops {
  puts "Scan: [llength $members] flops on $root"
}

# Synchronizer pairs
# A first stage is stitched straight into the flop that it feeds, so the pair moves as one unit and no chain ends on it.
proc fed_flop {net} {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      return $load
    }
  }
  return ""
}

set second_of {}
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set second [fed_flop $output]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$second eq "" && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      set second [fed_flop [[$load findITerm Y] getNet]]
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$inst getName] feeds no scan flop"
  }
  dict set second_of [$inst getName] $second
}
set paired {}
foreach second [dict values $second_of] {
  lappend paired [$second getName]
}

# Order by location
# Each clock's flops are cut into bands of equal count from the south, one band a chain, and a bit listed under
# two clocks takes both bands with a lockup latch between them. A chain runs east through
# the lower half of its band in columns of alternating direction and comes back west through the upper half,
# so that it starts and ends near the scan pins on the west edge.
proc band_order {units} {
  global column_width
  set sorted [lsort -real -index 2 $units]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {1 -1} {
    set keyed {}
    foreach unit $part {
      set column [expr {int(floor([lindex $unit 1] / $column_width))}]
      set upward [expr {($column % 2 == 0) == ($direction > 0)}]
      lappend keyed [list [expr {$direction * $column}] [expr {$upward ? [lindex $unit 2] : -[lindex $unit 2]}] $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set chains {}
dict for {root bits} $chain_plan {
  if {![dict exists $flops $root]} {
    error "no scan flop on $root"
  }
  set units {}
  foreach inst [dict get $flops $root] {
    set name [$inst getName]
    if {$name in $paired} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lassign [center $inst] x y
    lappend units [list $members $x $y]
  }
  set units [lsort -real -index 2 $units]
  set count [llength $units]
  set start 0
  foreach bit $bits index [lsearch -all $bits *] {
    set end [expr {($index + 1) * $count / [llength $bits]}]
    set members {}
    foreach unit [band_order [lrange $units $start [expr {$end - 1}]]] {
      lappend members {*}[lindex $unit 0]
    }
    dict lappend chains $bit {*}$members
    set start $end
  }
}

# Stitching
# SDFH has only QN, so every flop inverts what it shifts, and a lockup latch keeps the polarity.
proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc place_near {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set stale_nets {}
set report [open $build_dir/scan_chains.txt w]
set order [open $build_dir/scan_order.txt w]
puts $report "# chain input output clocks flops lockups inverted"
set core [$block getCoreArea]
dict for {bit members} $chains {

  # Scan input buffer beside its pin
  set port [$block findBTerm "scan_in\[$bit\]"]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_in${bit}_buffer"]
  [$buffer findITerm A] connect [$port getNet]
  set previous [new_net "scan_in${bit}_buffered"]
  [$buffer findITerm Y] connect $previous
  set pin [$port getBBox]
  place_near $buffer \
    [expr {max([$pin xMin], [$core xMin]) / double($dbu)}] \
    [expr {max(min([$pin yMin], [$core yMax] - 1000), [$core yMin]) / double($dbu)}]

  set previous_clock ""
  set previous_flop ""
  set inverted 0
  set lockups 0
  set clocks {}
  foreach flop $members {
    set clock_net [[$flop findITerm CLK] getNet]
    set clock [clock_root $clock_net]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }

    # Lockup latch where the chain changes clock, open while the launching clock is low
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup${bit}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [new_net "scan_lockup${bit}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      place_near $latch {*}[center $previous_flop]
      puts $order "$bit lockup [$latch getName]"
      incr lockups
    }

    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend stale_nets [$scan_input getNet]
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net "[$flop getName]_qn"]
    }
    set previous [$output getNet]
    set previous_clock $clock
    set previous_flop $flop
    set inverted [expr {!$inverted}]
    puts $order "$bit flop [$flop getName]"
  }

  # The output port's buffer takes the last flop in place of its tie cell
  set port [$block findBTerm "scan_out\[$bit\]"]
  set driver [driver_of [$port getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$bit\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend stale_nets [$input getNet]
    $input disconnect
  }
  $input connect $previous

  puts $report "$bit scan_in\[$bit\] scan_out\[$bit\] [join $clocks ,] [expr {[llength $members]}] $lockups $inverted"
}
close $order
close $report

# Tie cells left without a load
set removed 0
foreach net [lsort -unique $stale_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "Scan: $removed tie cells removed"

# Every scan enable reaches scan_en through buffers alone
set scan_enable_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    error "[$inst getName]/SE is not driven from scan_en"
  }
  incr scan_enable_pins
}
puts "Scan: $scan_enable_pins scan enables on scan_en"

# Legalize the new cells, then repair the new nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_db $build_dir/3_scan.odb
