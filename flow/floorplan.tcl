# Floorplan: outline, macros, pins, taps and scan flops
source flow/common.tcl
read_physical
read_timing slow
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every DFFHQN becomes the SDFH of its drive, so placed timing and area include the scan mux.
# SE goes to scan_en and SI to a tie-low until the chains are stitched.
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster [lindex $tie_low 0]]
set scan_tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm [lindex $tie_low 1]] connect $scan_tie_net
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $scan_swap $flop]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $flop]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_tie_net
  incr swapped
}
puts "Scan: $swapped flops swapped"

# One tie cell for each load, before anything is placed
set tie_lib [get_name [get_property [lindex [get_lib_cells [lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 2 $tie_lib/[lindex $tie_low 0]/[lindex $tie_low 1]
set tie_lib [get_name [get_property [lindex [get_lib_cells [lindex $tie_high 0]] 0] library]]
repair_tie_fanout -separation 2 $tie_lib/[lindex $tie_high 0]/[lindex $tie_high 1]

# The ties took their loads' origin, so they are unplaced again for the placer
foreach inst [$block getInsts] {
  $inst setPlacementStatus UNPLACED
}

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Area: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

if {$design eq "stlb_bank"} {

  # Outline from the utilization, in whole rows
  # The four ways and two compare columns must fit in width, and the SRAM height with its halo.
  set way_master [[find_macro u_way0*] getMaster]
  set way_width [expr {double([$way_master getWidth]) / $dbu}]
  set way_height [expr {double([$way_master getHeight]) / $dbu}]
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [rows_up [expr {max(sqrt($core_area * $aspect), $way_height + 2 * $macro_halo)}]]
  set core_width [sites_up [expr {max($core_area / $core_height, 4 * $way_width + 2 * $compare_column + 20)}]]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

  # Ways on the south core edge
  # From the east: way 3 (R0) and way 2 (MY) face one compare column, way 1 (R0) and way 0 (MY) the other, and ways 1 and 2 stand back to back.
  set core [$block getCoreArea]
  set south [expr {double([$core yMin]) / $dbu}]
  set x [expr {double([$core xMax]) / $dbu}]
  foreach {way orient gap} {u_way3 R0 0 u_way2 MY $compare_column u_way1 R0 0 u_way0 MY $compare_column} {
    set x [expr {$x - $way_width - [subst $gap]}]
    place_macro -macro_name [[find_macro $way*] getName] -location [list $x $south] -orientation $orient
  }

} else {

  # Outline from the bank's die
  # Four banks stand in one column on the east with channels between them and a gap to the north and south core edges.
  # The die is 2:1 with its long side on the west, and the strip west of the banks takes the rest of the width.
  set bank_master [[find_macro u_bank0] getMaster]
  set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
  set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
  set core_height [rows_up [expr {4 * $bank_height + 3 * $channel + 2 * $edge_gap}]]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [sites_up [expr {$die_height / 2}]]
  set core_width [expr {$die_width - 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

  # Bank column
  # Every bank stands R0, so its walk pins face north toward the walk unit. Mirrored, the southern pair had
  # bank 3's walk request 330 um from the walk unit, the worst placed path, for lookup pins nearer the middle.
  set core [$block getCoreArea]
  set east [expr {double([$core xMax]) / $dbu}]
  set north [expr {double([$core yMax]) / $dbu}]
  set bank_x [expr {$east - $bank_width}]
  set y [expr {$north - $edge_gap}]
  foreach {bank orient} {u_bank0 R0 u_bank1 R0 u_bank2 R0 u_bank3 R0} {
    set y [expr {$y - $bank_height}]
    place_macro -macro_name $bank -location [list $bank_x $y] -orientation $orient
    set y [expr {$y - $channel}]
  }
  set strip_east [expr {$bank_x - $channel}]

  # 2 MB ways in the middle of the strip, pins west toward the lookup pins
  # The pair stands two halos apart: abutted, the lowest read-data pin of the upper way sat beside the lower
  # way's obstruction, and the router left an M4 spacing marker there after 57 passes.
  set large [find_macro *u_large_ram0*]
  set large_width [expr {double([[$large getMaster] getWidth]) / $dbu}]
  set large_height [expr {double([[$large getMaster] getHeight]) / $dbu}]
  set middle [expr {$die_height / 2}]
  place_macro -macro_name [$large getName] -location [list [expr {$strip_east - $large_width}] [expr {$middle + $macro_halo}]] -orientation R0
  place_macro -macro_name [[find_macro *u_large_ram1*] getName] \
    -location [list [expr {$strip_east - $large_width}] [expr {$middle - $macro_halo - $large_height}]] -orientation R0

  # Stage-two ways at the north end, facing a compare column, and the partial-walk cache below them.
  # The pair stands 60 rows below the core edge, so the walker's port registers and the beat queue have rows beside the pins.
  set stage2 [find_macro *u_stage2_ram1*]
  set stage2_width [expr {double([[$stage2 getMaster] getWidth]) / $dbu}]
  set stage2_height [expr {double([[$stage2 getMaster] getHeight]) / $dbu}]
  set stage2_y [expr {$north - 60 * $row_height - $stage2_height}]
  place_macro -macro_name [$stage2 getName] -location [list [expr {$strip_east - $stage2_width}] $stage2_y] -orientation R0
  place_macro -macro_name [[find_macro *u_stage2_ram0*] getName] \
    -location [list [expr {$strip_east - 2 * $stage2_width - $compare_column}] $stage2_y] -orientation MY
  set walk [find_macro *u_walk_ram*]
  set walk_width [expr {double([[$walk getMaster] getWidth]) / $dbu}]
  set walk_height [expr {double([[$walk getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$walk getName] \
    -location [list [expr {$strip_east - $walk_width}] [expr {$stage2_y - 2 * $macro_halo - $walk_height}]] -orientation R0
}

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# Rows are cut around every macro, which gives its keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins in data-flow order
# Each group takes a stretch of its edge in proportion to its pin count, listed from the start of the stretch.
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports {}
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
    foreach port [lsort -dictionary $ports] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

# A pin that several groups name goes with the first of them.
proc place_groups {edge from to groups} {
  set used {}
  set lists {}
  foreach group $groups {
    set names {}
    foreach name [pin_names $group] {
      if {$name ni $used} {
        lappend names $name
        lappend used $name
      }
    }
    lappend lists $names
  }
  set total [llength $used]
  set start $from
  foreach names $lists {
    set end [expr {$start + ($to - $from) * [llength $names] / double($total)}]
    set low [expr {min($start, $end)}]
    set high [expr {max($start, $end)}]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
    set start $end
  }
}

if {$design eq "stlb_bank"} {

  # All on the west edge, from the north: walk requests and fills toward the top's walk logic, answers and status,
  # then the lookup slot and its result toward the middle of the strip
  place_groups left [expr {$die_height - 2}] 2 {
    {walk_valid walk_take walk_entry* walk_page* walk_vmid* walk_pcid* walk_acc*}
    {req_fill_kind* req_fill_poisoned req_fill_data*}
    {ans_valid ans_credit ans_id* ans_fault ans_frame* ans_perm* ans_size}
    {retry_room parked busy ready event_* ctrl_* rst_n core_clk scan_*}
    {req_valid req_kind* req_id* req_page* req_vmid* req_pcid* req_acc* large_hit}
    {lres_*}
  }

} else {

  # Lookup and response on the west edge beside the 2 MB ways, with the clock at the center.
  # lkp_ready and rsp_valid, which the core reset gates, take the ends nearest the reset corner.
  place_groups left [expr {$middle + 100}] [expr {$middle - 100}] {
    {lkp_ready}
    {lkp_valid lkp_id* lkp_gva* lkp_vmid* lkp_pcid* lkp_acc*}
    {core_clk}
    {rsp_valid}
    {rsp_*}
  }

  # Walker and invalidation on the north edge, over the strip and the channel.
  # The readies that the core reset clears stand at the west end, nearest the reset corner.
  place_groups top 2 [expr {$bank_x - 2}] {
    {inv_ready walk_fill_ready inv_done}
    {inv_*}
    {walk_req_*}
    {walk_fill_*}
  }

  # APB and scan on the south edge, over the strip and the channel
  place_groups bottom 2 [expr {$bank_x - 2}] {
    {apb_*}
    {scan_en scan_mode scan_in* scan_out*}
  }

  # Core reset at the north-west corner
  # The raw core_rst_n clears lkp_ready, inv_ready and walk_fill_ready within 501 ps through the synchronizer,
  # so the pin and the synchronizer sit where the west and north readies are both close.
  set reset_y [expr {$north - 10}]
  set_io_pin_constraint -pin_names core_rst_n -region left:[format %.2f [expr {$reset_y - 1}]]-[format %.2f [expr {$reset_y + 1}]]

  set reset_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync.* [$inst getName]]} {
      lappend reset_cells $inst
    }
  }
  # The gate ahead of the flops' clear pins is found from the pins, since synthesis may share it with the APB
  # side's synchronizer of the same reset
  set reset_nets [list [$block findNet core_rst_sync_n]]
  foreach inst $reset_cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESETN SETN} && [$iterm getNet] ne "NULL"} {
        lappend reset_nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $reset_nets] {
    if {$net eq "NULL"} {
      error "floorplan: no net of the core reset synchronizer"
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![string match TIE* [[$driver getMaster] getName]] && $driver ni $reset_cells} {
        lappend reset_cells $driver
      }
    }
  }

  # The cells stand fixed in one row beside the pin, clear of the tap cells
  set west [expr {double([$core xMin]) / $dbu}]
  set reset_row {}
  foreach row [$block getRows] {
    set row_y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
    if {$reset_row eq "" || abs($row_y - $reset_y) < abs($reset_row_y - $reset_y)} {
      set reset_row $row
      set reset_row_y $row_y
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] == round($reset_row_y * $dbu)} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set site_dbu [expr {round($site_width * $dbu)}]
  set x [expr {int(ceil(($west + 2) * $dbu / $site_dbu)) * $site_dbu}]
  foreach inst $reset_cells {
    set width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 $taken] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set x [expr {int(ceil(double([lindex $span 1]) / $site_dbu)) * $site_dbu}]
      }
    }
    $inst setOrient [$reset_row getOrient]
    $inst setLocation $x [expr {round($reset_row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $site_dbu}]
  }
  puts [format "Core reset: %d cells fixed at %.2f um" [llength $reset_cells] $reset_row_y]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $build_dir/2_1_floorplan.odb
