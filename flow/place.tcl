# Placement, timing-driven, with both corners loaded
source flow/common.tcl
source flow/checks.tcl
read_db $build_dir/2_2_pdn.odb
read_timing {slow fast}
guard_sdc_queries
read_sdc constraints/$design.func.sdc

# The banks' views from placement leave their scan outputs undriven until the chains are stitched
check_constrained {scan_out*}
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# The top holds its scan enable and test mode by case analysis in func, and the resizer skips held nets.
# We release them while ports are buffered and nets repaired, so the scan enable gets its buffer tree.
set held_ports {}
if {$design eq "stlb"} {
  set held_ports [get_ports {scan_en scan_mode}]
}
proc release_held {ports} {
  if {[llength $ports] > 0} {
    unset_case_analysis $ports
  }
}
proc hold_again {ports} {
  if {[llength $ports] > 0} {
    set_case_analysis 0 $ports
  }
}

# Port buffers, so each port sees one cell beside its pin
release_held $held_ports
buffer_ports
hold_again $held_ports

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan enable tree
# repair_design alone buffers scan_en for slew as one repeater chain down the strip, which left
# its far flops over 20 buffers deep. We split the loads in halves across their longer extent
# into groups of at most tree_fanout, give each group a buffer at its centre, and repeat on the
# buffers' inputs, so repair_design only sizes the tree and repeats its long nets.
# A leaf group is also split until its loads lie within tree_leaf_span of half-perimeter: split by
# count alone, the sparse registers of the CSR block gave one BUFx4f 19 loads over 185 um, which
# ended at 336 ps of slew at SS after routing, against Liberty's 320 ps.
set tree_fanout 24
set tree_leaf_span 45.0
set tree_buffer BUFx4f_ASAP7_75t_R

proc split_loads {loads size span} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= $size && ($span == 0 || $extent <= $span || [llength $loads] == 1)} {
    return [list $loads]
  }
  set axis 2
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set axis 1
  }
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_loads [lrange $sorted $half end] $size $span]]
}

proc build_tree {net master size leaf_span prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no position"
        }
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $size} {
      break
    }
    set count 0
    set span [expr {$level == 0 ? round($leaf_span * $dbu) : 0}]
    foreach group [split_loads $loads $size $span] {
      set name ${prefix}_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      # The net takes a name of its own: a wire and a cell of one name make an illegal netlist
      set output [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $output
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      incr count
    }
    puts "scan enable tree level $level: [llength $loads] loads in $count groups"
    incr level
  }
  return $level
}

if {$design eq "stlb"} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} {
    error "scan_en drives [llength $port_loads] pins, expected its port buffer alone"
  }
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  build_tree $enable_net [[ord::get_db] findMaster $tree_buffer] $tree_fanout $tree_leaf_span scan_enable_tree
}

estimate_parasitics -placement

release_held $held_ports
repair_design
hold_again $held_ports

# Setup repair with a 30 ps margin, about the 34 ps that the bank's worst slack lost when its clock tree replaced the ideal clock
repair_timing -setup -setup_margin 30

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
check_macros_legal
check_supplies
write_db $build_dir/3_place.odb

# Figures
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $build_dir/3_place.txt w]
foreach line [list \
  "cells $cells" \
  "buffers $buffers" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  [format "setup_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] \
  [format "setup_tns_ss_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] \
  [format "hold_wns_ff_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] \
] {
  puts $report $line
  puts "FIGURE $line"
}
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
