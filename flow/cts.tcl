# Clock tree, then timing repair against the built tree at both corners
source flow/common.tcl
read_db $build_dir/3_scan.odb
read_timing {slow fast}
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer

# The platform's clock wire estimate is near M2's resistance, and the tree is routed on M4 to M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops that they talk
# to, so their clock pins are taken off now and hung on the register tree once it is built. The banks come off
# too: left on the builder's macro tree, which it balances against the registers with each bank's stated
# insertion, they were reached at 400 ps and the top's registers were delayed to 655-734 ps, past the 600 ps
# budget. Each bank instead gets a buffered spine of its own from the core_clk pin (below).
set macro_clocks {}
set bank_clocks {}
foreach inst [macros] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] $pin
  } elseif {$master eq "stlb_bank"} {
    set pin [$inst findITerm core_clk]
    dict set bank_clocks [$inst getName] $pin
  } else {
    continue
  }
  $pin disconnect
}

# Clock gates in SLVT (top)
# A clock gate latches its enable at its own clock pin, which the tree reaches a whole gated subtree ahead of the
# registers. On the top of run make_signoff_v10 the fill input's four gates (RVT, as the RTL names them) were
# clocked at 313 ps at SS against 495 to 533 ps for the registers, and their enables, from the walk_fill_* inputs,
# missed setup by up to 31.6 ps at sign-off, 77.6 ps of it the RVT gate's own setup time. The SLVT twin's setup is
# about 20 ps less at the same slews. The swap comes before the tree so that the tree is balanced with it.
if {$design eq "stlb"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t_)(R|L)$} $master -> stem]} {
      $inst swapMaster [odb::dbDatabase_findMaster [ord::get_db] ${stem}SL]
      incr swapped
    }
  }
  puts "Clock: $swapped clock gates to SLVT"
}

# One buffer size for the whole tree keeps the levels alike, which gave 72 ps of skew at SS against 89 with three sizes
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Clock gates below their first buffer (top)
# The tree builder puts a gate's whole subtree after it, so its clock pin leads its registers by that subtree.
# A gate whose enable has less than clock_gate_push_slack_ps of setup slack by estimate and whose output feeds one
# buffer trades places with that buffer: the buffer, now ungated, takes the gate's clock and feeds the gate, and
# the gate drives what the buffer drove, from where the buffer stood. The gate's clock then comes one buffer
# later (about 35 ps), its registers about as before, and the function is the same. The gate's output keeps its
# net, which carries the RTL's name of the gated clock, and the gate takes a drive that suits the buffer's old load.
if {$design eq "stlb"} {
  set ::clock_gate_push_slack_ps 100.0
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  estimate_parasitics -placement
  set pushed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set enable_slack [get_property [get_pins $name/ENA] slack_max]
    if {![string is double -strict $enable_slack] || $enable_slack >= $::clock_gate_push_slack_ps} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set ungated [$clock_pin getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$gated getBTerms]] != 0} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set output [$buffer findITerm Y]
    set subtree [$output getNet]
    if {[llength [$subtree getBTerms]] != 0} {
      continue
    }
    # The buffer's loads move to the gate's output net, and the buffer's old output net is left empty
    foreach iterm [$subtree getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    $input disconnect
    $output disconnect
    $clock_pin disconnect
    odb::dbNet_destroy $subtree
    set feed [odb::dbNet_create $block "clock_gate_feed_$pushed"]
    $feed setSigType CLOCK
    $input connect $ungated
    $output connect $feed
    $clock_pin connect $feed
    set gate_location [$inst getLocation]
    $inst setLocation {*}[$buffer getLocation]
    $buffer setLocation {*}$gate_location
    $inst swapMaster [odb::dbDatabase_findMaster [ord::get_db] ICGx4_ASAP7_75t_SL]
    puts [format "Clock: %s below %s, enable slack %.1f ps" $name [$buffer getName] $enable_slack]
    incr pushed
  }
  if {$pushed > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "Clock: $pushed clock gates moved below their first buffer"
}

# Clock taps
# Each SRAM clock pin gets a buffer of its own that stands beside the pin and is fed from the output net of
# one of the tree's buffers, chosen so that the pin is clocked within the registers' range of arrivals (5 ps
# in from each end) and adds no skew. The delay model that ranks the nets was fitted to placement estimates
# of this tree (BUFx12 about 30 ps, 0.7 ps/um and 0.0017 ps/um2 of wire); nets whose driver is more than
# 80 um from the pin are left out.
set ::clock_tap_reach_um 80.0

proc tap_delay {distance} {
  return [expr {30.0 + 0.7 * $distance + 0.0017 * $distance * $distance}]
}

# Whether a net is reached from the core_clk port through buffers, and with clock gates if gates is 1
proc from_port {net {gates 0}} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

# Tap points: {iterm x y arrival} for the outputs of the ungated tree's buffers
proc tap_points {} {
  set points {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_tap_* [$net getName]] || ![from_port $net]} {
      continue
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend points [list $iterm $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
  return $points
}

# Earliest and latest arrival at the registers' clock pins, gated ones too
proc register_arrivals {} {
  set early ""
  set late ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![from_port [$pin getNet] 1]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$early eq "" || $arrival < $early} { set early $arrival }
    if {$late eq "" || $arrival > $late} { set late $arrival }
  }
  return [list $early $late]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# How far an arrival lies outside the registers' range, 5 ps in from each end
proc miss {arrival} {
  global reg_early reg_late
  return [expr {max(0.0, $reg_early + 5.0 - $arrival, $arrival - $reg_late + 5.0)}]
}

# Tap points within reach of a pin at x, y, best by the model first: {iterm expected miss}
proc ranked_taps {points x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach point $points {
    lassign $point iterm px py arrival
    set distance [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
    if {$distance <= $::clock_tap_reach_um} {
      set expected [expr {$arrival + [tap_delay $distance]}]
      lappend ranked [list $iterm $expected [expr {[miss $expected] + 0.01 * abs($expected - ($::reg_early + $::reg_late) / 2)}]]
    }
  }
  if {[llength $ranked] == 0} {
    error "no tap point within $::clock_tap_reach_um um of a macro clock pin"
  }
  return [lsort -real -index 2 $ranked]
}

proc tap_arrival {name pin} {
  return [get_property [get_pins $name/[[$pin getMTerm] getName]] arrival_max_rise]
}

# The tap buffer stands beside the pin, fed from the tap net, so its output wire is short
proc hang {buffer iterm pin} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [$iterm getNet]
  $buffer setLocation {*}[pin_centre $pin]
  $buffer setPlacementStatus PLACED
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
lassign [register_arrivals] reg_early reg_late
set reg_middle [expr {($reg_early + $reg_late) / 2}]
puts [format "Clock: registers arrive at %.1f to %.1f ps, middle %.1f" $reg_early $reg_late $reg_middle]

if {$design eq "stlb"} {

  # Clock slew
  # A few of the tree's nets spread their sinks over 50 um or more, and the far sinks of one leaf came out at
  # 74 ps of clock slew at TT against signoff's 60 ps. A net whose sinks see more than clock_sink_slew_ps at SS by estimate,
  # or a leaf whose registers lie more than clock_net_span_um apart in half-perimeter, is cut into groups within that span by halving
  # across the longer side. The driver keeps the first group and a copy of it, fed from the same net, drives
  # each other one, so the depth of the tree stays the same. Cut only in two halves by count, one leaf kept
  # sinks 113 um apart, and its far flop ended at 109 ps of clock slew at TT.
  set ::clock_net_span_um 40.0
  # The sink slew that cuts a net is 50 ps at SS by the placement estimate. With 60 ps, the stage's own report
  # read at most 58.1 ps on any clock pin, but one leaf of the fill input's gated clock (14 flops, its driver
  # 45 um from them) came out at 62.3 ps at SS once extracted and at 59.998 ps at TT at sign-off, against the
  # 60 ps limit; 50 ps leaves room for the 7% that the route added there.
  set ::clock_sink_slew_ps 50.0

  proc sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
    return $worst
  }

  proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [pin_centre $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
  }

  # Sinks {iterm x y} in groups whose half-perimeter is within span
  proc span_groups {sinks span} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] == 1 || $dx + $dy <= $span} {
      return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [span_groups [lrange $sorted $half end] $span]]
  }

  # A driver or copy stands at its group's centre, unless that lies more than clock_split_reach_um from the
  # driver of its input net: then it stands midway between the two. On the top of run make_signoff_v6 the span
  # cut left one register (slot_fill_data[0]_reg) alone in a group whose copy stood beside it, 145 um from the
  # driver of its input net, a net of 12 loads: sign-off's extraction gave the copy's input 188 ps of slew and
  # the register 559.1 ps at SS, 30 ps after any other register (the clock stage's estimate: 452.6 ps), and the
  # other loads of that net up to 118 ps of slew. Midway, neither wire is longer than half the distance.
  set ::clock_split_reach_um 60.0
  proc split_location {input cx cy} {
    set parent [$input getFirstOutput]
    if {$parent eq "NULL"} {
      return [list $cx $cy]
    }
    lassign [pin_centre $parent] sx sy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($sx - $cx) + abs($sy - $cy) <= $::clock_split_reach_um * $dbu} {
      return [list $cx $cy]
    }
    return [list [expr {($sx + $cx) / 2}] [expr {($sy + $cy) / 2}]]
  }

  # Every net is judged on the one estimate before any is cut, so that no net is judged with a copy on it whose
  # wire is not yet estimated.
  set split 0
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![from_port $net 1]} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [pin_centre $iterm] px py
        lappend sinks [list $iterm $px $py]
        set leaf [expr {$leaf && [is_register [$iterm getInst]]}]
      }
    }
    set groups [list $sinks]
    if {$leaf} {
      set groups [span_groups $sinks [expr {round($::clock_net_span_um * $dbu)}]]
    }
    if {[llength $groups] == 1 && [sink_slew $net] <= $::clock_sink_slew_ps} {
      continue
    }
    # A net with one sink over the slew limit cannot be cut: halved by count it gave an empty group, whose
    # centre stopped the stage with a Tcl domain error (the top of make_signoff_v7's build, at 79e20e3)
    if {[llength $groups] == 1 && [llength $sinks] < 2} {
      continue
    }
    if {[llength $groups] == 1} {
      set sorted [lsort -integer -index 1 $sinks]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    lappend plans [list $net [$output getInst] $groups]
  }
  set midway 0
  foreach plan $plans {
    lassign $plan net driver groups
    set input [[$driver findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
      set iterms [lmap sink $group {lindex $sink 0}]
      set copy [odb::dbInst_create $block [$driver getMaster] "clock_split_buffer_$split"]
      set out [odb::dbNet_create $block "clock_split_net_$split"]
      $out setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $out
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      set location [split_location $input {*}[centre $iterms]]
      if {$location ne [centre $iterms]} {
        incr midway
      }
      $copy setLocation {*}$location
      $copy setPlacementStatus PLACED
      incr split
    }
    set iterms [lmap sink [lindex $groups 0] {lindex $sink 0}]
    set location [split_location $input {*}[centre $iterms]]
    if {$location ne [centre $iterms]} {
      incr midway
    }
    $driver setLocation {*}$location
    puts [format "Clock: %s cut in %d groups" [$net getName] [llength $groups]]
  }
  if {$split > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "Clock: $split driver copies for slew and spread; $midway drivers and copies stand midway to their input's driver"

  # Leaf balance
  # The tree builder spread the registers' arrivals over about 105 ps by estimate, against the clock's whole
  # 100 ps budget, with a few leaves in the strip's far corner 40 ps after all others. The target is the 95th
  # percentile of the leaves' latest arrivals. A leaf later than that by 10 ps is moved to the tree net within
  # 80 um whose arrival, by the tap model above, brings it nearest the target, and moved back if that doesn't
  # help. Each leaf that drives only registers and arrives more than 22 ps before the target then gets BUFx12
  # ahead of its driver, one for each 22 ps, in up to three rounds that take up what the estimate missed.
  proc leaf_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_register $inst]} {
        continue
      }
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![from_port [$pin getNet] 1]} {
        continue
      }
      set output [[$pin getNet] getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      dict lappend groups [[$output getInst] getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    return $groups
  }

  proc only_registers {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_register [$iterm getInst]]} {
        return 0
      }
    }
    return 1
  }

  set groups [leaf_groups]
  set latest {}
  dict for {name arrivals} $groups {
    lappend latest [tcl::mathfunc::max {*}$arrivals]
  }
  set latest [lsort -real $latest]
  set target [lindex $latest [expr {int(0.95 * ([llength $latest] - 1))}]]
  puts [format "Clock: leaves' latest arrivals %.1f to %.1f ps, target %.1f" [lindex $latest 0] [lindex $latest end] $target]

  # Late leaves
  # Candidates are tried nearest the target by the model first, and a move stands only if the leaf comes earlier
  # without falling more than 10 ps below the target, and neither the leaf's sinks nor those of its new net end
  # slower than 55 ps at SS or than they were. Without these tests a leaf split off for slew was moved to a net
  # 80 um away and ended at 109 ps of clock slew at TT, and another fell from 414 to 324 ps against a target of 396.
  set points [tap_points]
  set moved 0
  dict for {name arrivals} $groups {
    set late [tcl::mathfunc::max {*}$arrivals]
    set driver [$block findInst $name]
    if {$late < $target + 10.0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [$driver findITerm A]
    set old [$input getNet]
    # The tap points are nets of the ungated tree, so a leaf behind a clock gate stays where it is: moved, it
    # would take its registers past their gate. On the top of run make_signoff_v5 three leaves of the fill
    # input's gated clocks were moved onto an ungated leaf net, and sign-off's equivalence check found four
    # registers whose next state no longer matched the synthesized netlist (its gate-level bench failed too).
    if {![from_port $old]} {
      continue
    }
    set own_net [[$driver findITerm Y] getNet]
    set own [expr {$late - [get_property [get_pins $name/A] arrival_max_rise]}]
    set slew_before [expr {max([sink_slew $own_net], 55.0)}]
    lassign [$driver getLocation] x y
    set ranked {}
    foreach point $points {
      lassign $point iterm px py arrival
      set distance [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
      if {$distance > $::clock_tap_reach_um || [$iterm getInst] eq $driver || [$iterm getNet] eq $old} {
        continue
      }
      set expected [expr {$arrival + [tap_delay $distance] - 30.0 + $own}]
      lappend ranked [list [$iterm getNet] [expr {abs($expected - $target)}]]
    }
    set result "left"
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 3] {
      set net [lindex $candidate 0]
      set net_slew [expr {max([sink_slew $net], 55.0)}]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set now [tcl::mathfunc::max {*}[dict get [leaf_groups] $name]]
      if {$now < $late && $now >= $target - 10.0 && [sink_slew $own_net] <= $slew_before && [sink_slew $net] <= $net_slew} {
        set result [format "moved to %s, %.1f to %.1f ps" [$net getName] $late $now]
        incr moved
        break
      }
      $input disconnect
      $input connect $old
      estimate_parasitics -placement
    }
    puts [format "Clock: %s %s" $name [expr {$result eq "left" ? [format "left at %.1f ps" $late] : $result}]]
  }

  # Early leaves
  set buffer_master [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_L]
  set padding 0
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {name arrivals} [leaf_groups] {
      set count [expr {int(($target - [tcl::mathfunc::max {*}$arrivals]) / 22.0)}]
      set driver [$block findInst $name]
      if {$count < 1 || ![only_registers [[$driver getFirstOutput] getNet]]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        set input [$driver findITerm A]
      } elseif {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } else {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $buffer_master "clock_leaf_pad_$padding"]
        set out [odb::dbNet_create $block "clock_leaf_pad_net_$padding"]
        $out setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $input connect $out
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        incr padding
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  lassign [register_arrivals] reg_early reg_late
  set reg_middle [expr {($reg_early + $reg_late) / 2}]
  puts [format "Clock: %d late leaves moved, %d buffers pad the early ones; registers arrive at %.1f to %.1f ps" $moved $padding $reg_early $reg_late]
}

# Bank spines (top only)
# Each bank's core_clk pin is fed from the core_clk port's net by a chain of BUFx12, one every 50 um along
# the path east from the pin and then north or south to the bank's pin, so that the bank's flops can be
# clocked with the top's registers: the bank's own insertion, taken from the routed bank's figures, is about
# 240 ps at SS. Where the banks' flops would still come later than the registers, the register tree is
# delayed at its root by buffers ahead of the tree's root buffer, by the mean difference of the middles.
set bank_middle 0.0
if {$design eq "stlb"} {
  set figures [dict create]
  set file [open [file dirname $build_dir]/stlb_bank/6_final.txt]
  while {[gets $file line] >= 0} {
    dict set figures {*}$line
  }
  close $file
  set bank_middle [expr {([dict get $figures clock_latency_early_slow_ps] + [dict get $figures clock_latency_late_slow_ps]) / 2}]
  puts [format "Clock: a bank's own insertion has its middle at %.1f ps" $bank_middle]

  # A spine buffer that would fall on a macro or its keep-out moves to the macro's east side
  proc clear_of_macros {x y} {
    global macro_halo dbu
    set halo [expr {($macro_halo + 0.6) * $dbu}]
    foreach inst [macros] {
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set x [expr {[$box xMax] + $halo}]
      }
    }
    return [list $x $y]
  }

  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set step [expr {50 * $dbu}]
  set spine 0
  set spine_first [dict create]
  dict for {name pin} $bank_clocks {
    lassign [pin_centre $pin] bx by
    # Corner of the L, 12 um west of the pin, in the channel between the strip and the bank column
    set cx [expr {$bx - 12 * $dbu}]
    set length [expr {abs($cx - $px) + abs($by - $py) + abs($bx - $cx)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $port_net
    dict set spine_first $name "clock_spine_buffer_$spine"
    for {set i 1} {$i <= $count} {incr i} {
      # The i-th buffer stands at i/count of the way, less half a step, so the last one is near the pin
      set along [expr {($i - 0.5) * double($length) / $count}]
      set horizontal [expr {abs($cx - $px)}]
      set vertical [expr {abs($by - $py)}]
      if {$along <= $horizontal} {
        set x [expr {$px + ($cx > $px ? 1 : -1) * $along}]
        set y $py
      } elseif {$along <= $horizontal + $vertical} {
        set x $cx
        set y [expr {$py + ($by > $py ? 1 : -1) * ($along - $horizontal)}]
      } else {
        set x [expr {$cx + ($along - $horizontal - $vertical)}]
        set y $by
      }
      lassign [clear_of_macros $x $y] x y
      set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_L] "clock_spine_buffer_$spine"]
      set out [odb::dbNet_create $block "clock_spine_$spine"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set net $out
      incr spine
    }
    $pin connect $net
  }
  detailed_placement
  estimate_parasitics -placement

  # The nearer banks' spines are lengthened at their start, beside the port, by one buffer at a time until
  # they come within 15 ps of the latest
  set latest 0.0
  dict for {name pin} $bank_clocks {
    set latest [expr {max($latest, [get_property [get_pins $name/core_clk] arrival_max_rise])}]
  }
  set padding 0
  for {set round 0} {$round < 8} {incr round} {
    set short {}
    dict for {name pin} $bank_clocks {
      if {[get_property [get_pins $name/core_clk] arrival_max_rise] < $latest - 15.0} {
        lappend short $name
      }
    }
    if {[llength $short] == 0} {
      break
    }
    foreach name $short {
      # The spine's first buffer, whose input is on the port's net
      set first [$block findInst [dict get $spine_first $name]]
      if {$first eq "NULL"} {
        error "spine of $name: no first buffer [dict get $spine_first $name]"
      }
      set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_L] "clock_spine_pad_$padding"]
      set out [odb::dbNet_create $block "clock_spine_pad_net_$padding"]
      $out setSigType CLOCK
      set input [$first findITerm A]
      $input disconnect
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $out
      $input connect $out
      $buffer setLocation {*}[$first getLocation]
      $buffer setPlacementStatus PLACED
      dict set spine_first $name [$buffer getName]
      incr padding
    }
    detailed_placement
    estimate_parasitics -placement
  }
  proc bank_pin_mean {bank_clocks} {
    set arrivals {}
    dict for {name pin} $bank_clocks {
      lappend arrivals [get_property [get_pins $name/core_clk] arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  dict for {name pin} $bank_clocks {
    puts [format "Clock: %s core_clk by its spine at %.1f ps" $name [get_property [get_pins $name/core_clk] arrival_max_rise]]
  }
  puts "Clock: $padding buffers lengthen the nearer spines"
  set delay [expr {[bank_pin_mean $bank_clocks] + $bank_middle - $reg_middle}]
  puts [format "Clock: banks' flops would arrive %.1f ps after the registers' middle" $delay]

  # Delay the register tree: buffers between the port's net and every load on it that is not a spine, one at a
  # time. The split for slew can leave a copy of the tree's root beside it on the port's net, and a chain ahead
  # of the root alone left the copy's registers 235 ps early.
  set added 0
  while {$delay > 15.0 && $added < 12} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {![string match clock_spine_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      break
    }
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_L] "clock_root_delay_$added"]
    set out [odb::dbNet_create $block "clock_root_delay_net_$added"]
    $out setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[centre $loads]
    $buffer setPlacementStatus PLACED
    incr added
    detailed_placement
    estimate_parasitics -placement
    # The spines speed up once the tree's root leaves the port's net, so their arrival is read again
    lassign [register_arrivals] reg_early reg_late
    set reg_middle [expr {($reg_early + $reg_late) / 2}]
    set delay [expr {[bank_pin_mean $bank_clocks] + $bank_middle - $reg_middle}]
  }
  dict for {name pin} $bank_clocks {
    puts [format "Clock: %s core_clk at %.1f ps" $name [get_property [get_pins $name/core_clk] arrival_max_rise]]
  }
  puts [format "Clock: %d delay buffers at the register tree's root; registers now %.1f to %.1f ps, banks' flops %.1f ps after their middle" \
    $added $reg_early $reg_late $delay]
}

# The model ranks the nets. In each of up to ten rounds every pin that is not yet within the range tries its
# next net, all of them on one estimate of the parasitics, and each pin keeps the net that came nearest.
set points [tap_points]
set buffer_master [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_L]
set index 0
set tapped {}
dict for {name pin} $macro_clocks {
  set target $reg_middle
  lassign [pin_centre $pin] x y
  set buffer [odb::dbInst_create $block $buffer_master "clock_tap_buffer_$index"]
  set net [odb::dbNet_create $block "clock_tap_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set ranked [lrange [ranked_taps $points $x $y] 0 9]
  lappend tapped [list $name $pin $buffer $target $ranked]
  incr index
}
set best [dict create]
for {set round 0} {$round < 10} {incr round} {
  set trying {}
  foreach entry $tapped {
    lassign $entry name pin buffer target ranked
    if {[dict exists $best $name] && [lindex [dict get $best $name] 1] == 0.0} {
      continue
    }
    if {$round < [llength $ranked]} {
      hang $buffer [lindex [lindex $ranked $round] 0] $pin
      lappend trying $entry
    }
  }
  if {[llength $trying] == 0} {
    break
  }
  estimate_parasitics -placement
  foreach entry $trying {
    lassign $entry name pin buffer target ranked
    set error [miss [tap_arrival $name $pin]]
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
      dict set best $name [list [lindex [lindex $ranked $round] 0] $error]
    }
  }
}
foreach entry $tapped {
  lassign $entry name pin buffer
  hang $buffer [lindex [dict get $best $name] 0] $pin
}
detailed_placement
estimate_parasitics -placement
foreach entry $tapped {
  lassign $entry name pin buffer target
  set net [[$buffer findITerm A] getNet]
  puts [format "Clock: %s tapped from %s, arrives %.1f ps" $name [$net getName] [tap_arrival $name $pin]]
}

# Scan chains by clock leaf (top)
# The chains are stitched by location before the tree exists, so neighbours in a chain often hang on different
# leaves, and with the skew between leaves most scan paths needed a hold buffer in the route stage (5,014 at the
# top). Each chain now takes the flops of one leaf in a row: leaves in the order in which the chain first reached
# them, and the flops of a leaf nearest first from where the chain stands. A synchronizer's first stage keeps
# its second stage behind it. The bank's layout predates this step, so it runs at the top only for now.
if {$design eq "stlb"} {
  proc chain_load {net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set load [chain_load [[$inst findITerm Y] getNet]]
        if {$load ne ""} {
          return $load
        }
      }
    }
    return ""
  }

  # The scan_out buffer's input behind a chain's last net, through buffers
  proc chain_end {net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getBTerms]] > 0 && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        return $iterm
      }
      set end [chain_end $output]
      if {$end ne ""} {
        return $end
      }
    }
    return ""
  }

  proc flop_xy {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
  }

  # Removes a buffer left without loads, and those that fed only it
  proc drop_unloaded {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  set order_file [open $build_dir/scan_order_cts.txt w]
  foreach bit {16 17 18 19} {
    set head [[[$block findInst "scan_in${bit}_buffer"] findITerm Y] getNet]
    set tail ""
    set units {}
    set net $head
    while {1} {
      set load [chain_load $net]
      if {$load eq ""} {
        break
      }
      set flop [$load getInst]
      set unit [list $flop]
      set net [[$flop findITerm QN] getNet]
      if {[string match *first_stage* [$flop getName]]} {
        set second [[chain_load $net] getInst]
        lappend unit $second
        set net [[$second findITerm QN] getNet]
      }
      lappend units $unit
    }
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set tail [[$driver getInst] findITerm A]
    }
    if {$tail eq "" || [llength $units] == 0} {
      error "chain $bit: no scan_out buffer after [llength $units] units"
    }
    set expected ""
    set file [open $build_dir/scan_chains.txt]
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] eq $bit} {
        set expected [lindex $line 4]
      }
    }
    close $file
    set found [llength [concat {*}$units]]
    if {$found != $expected} {
      error "chain $bit: $found flops found, $expected stitched"
    }
    if {[chain_end $net] ne $tail} {
      error "chain $bit: the last of [llength $units] units does not reach scan_out\[$bit\]"
    }

    # Leaves in the order first reached
    set leaves {}
    set crossings_before 0
    set previous ""
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $unit
      foreach flop $unit {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings_before
        }
        set previous $leaf
      }
    }

    # Nearest first within a leaf
    set ordered {}
    lassign [flop_xy [lindex [lindex $units 0] 0]] cx cy
    dict for {leaf members} $leaves {
      while {[llength $members] > 0} {
        set best 0
        set best_distance ""
        foreach unit $members index [lsearch -all $members *] {
          lassign [flop_xy [lindex $unit 0]] x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set unit [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend ordered $unit
        lassign [flop_xy [lindex $unit end]] cx cy
      }
    }

    # Stitch again
    set previous $head
    set crossings_after 0
    set previous_leaf ""
    set count 0
    foreach unit $ordered {
      foreach flop $unit {
        set input [$flop findITerm SI]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        drop_unloaded $old
        set previous [[$flop findITerm QN] getNet]
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          incr crossings_after
        }
        set previous_leaf $leaf
        puts $order_file "$bit flop [$flop getName]"
        incr count
      }
    }
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    drop_unloaded $old
    puts "Scan: chain $bit, $count flops on [dict size $leaves] leaves, leaf changes $crossings_before before and $crossings_after after"
  }
  close $order_file
  detailed_placement
  estimate_parasitics -placement
  repair_design
}

# Constraints again, now with the latency of the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

# Repair
# With 15 ps of setup in hand, so that global routing starts near closure
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
write_db $build_dir/4_cts.odb

# Figures
estimate_parasitics -placement
source flow/figures.tcl
write_figures $build_dir/4_cts.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1

report_clock_slew
