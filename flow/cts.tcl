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

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops that they talk to,
# so their pins are taken off now and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] $pin
  $pin disconnect
}

# One buffer size for the whole tree keeps the levels alike, which gave 72 ps of skew at SS against 89 with three sizes
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM clock pin gets a buffer of its own beside the nearest ungated leaf buffer that drives flops,
# fed from the same net, so that it is clocked with those flops. The buffer stands beside the leaf buffer and
# its own output runs to the pin, because a long input branch would slow the leaf's other flops as well.
proc from_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && [string match BUF* [[$driver getMaster] getName]] && [from_port $net]} {
    lappend leaves $driver
  }
}
set index 0
dict for {name pin} $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver $leaves {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s beside %s, %.1f um from its pin" $name [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement

# Constraints again, now with the latency of the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

# Repair
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
write_db $build_dir/4_cts.odb

# Figures
estimate_parasitics -placement
source flow/figures.tcl
write_figures $build_dir/4_cts.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
