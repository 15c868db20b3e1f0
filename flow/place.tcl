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
