# Global route, repair on its parasitics, fill and detailed route
source flow/common.tcl
read_db $build_dir/4_cts.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer

# Layer adjustments
# M2 carries the rails' neighbours and most pin access, so it keeps half its tracks free for the detailed router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25

global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
# Output paths at the top: an output port's budget counts from the clock at the register nearest the mean
# arrival, and the estimate puts that clock late. On the layout of run make_signoff_v4 it read 495.0 ps at SS on
# global-route parasitics and 454.2 ps once extracted, and the path from u_bank0/scan_out[3] to scan_out[3] went
# from +64.9 ps to -2.3 ps, its long wires taking the rest. A register-to-register path has the error at both
# ends, an output path only at its capture, so the top's repair gives its core-clock outputs 40 ps more of
# setup (::route_output_margin in the SDC) up to the hold repair, and reads the SDC without it afterwards.
if {$design eq "stlb"} {
  set ::route_output_margin 40
}
# The SDC again on the estimated arrivals, so that its port budgets count from the register nearest the mean
# arrival with wires, as at sign-off, which reads the parasitics first (see flow/eco.tcl); the parasitics are
# estimated again with the SDC's loads
read_sdc constraints/$design.func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics
# Global routing is routed again from scratch afterwards, because incremental routing stopped in hold repair
# with a wrapped edge count (GRT-0228), and a full pass takes under a minute here.
# Margins: the bank's first route read +1.8 ps of setup at global route and -30.6 ps once extracted, and six
# pins came out over Liberty's 320 ps slew limit at SS, so repair works to 30 ps of setup and 20% of slew in hand.
# The top's first route still left five pins over the slew limit, so the top keeps 35% of slew in hand.
# Hold at the top: on the second top layout, extraction read hold at FF 7.3 ps worse than global route on average
# over the worst 200 endpoints, 15.2 ps worse at the 5th percentile and 21.9 ps at worst. A 25 ps margin there
# put a buffer on 5,014 paths, most of them scan paths between neighbours, so the top repairs to 15 ps and leaves
# the few deeper misses to the ECO stage's swaps.
# Setup at the top: the estimate puts the clock 16 to 27 ps later at the top's register leaves than extraction
# does, which cancels between two top registers but not where a bank launches, since a bank's clock pin hangs off
# a shallow branch (runs/stlb_gr_correlation.rst). The first layout built from an empty build/ missed by 9.9 ps
# at sign-off on such a path (u_bank0/scan_out[3] to scan_out[3]) after repair to 30 ps here, with every cell on
# it already SLVT. So the top repairs to 50 ps, the bank's 30 ps and the worst of that clock error.
set slew_margin [expr {$design eq "stlb" ? 35 : 20}]
# Hold at the top, again: on the layout of run make_signoff_v2 three paths from a flop through one inverter
# into a 2 MB SRAM's data pins kept -0.9 ps at FF after the ECO, which had no cell on them to swap (the
# inverter is RVT, the flop's output has no setup room); the repair here had worked to 15 ps. Repairing every
# path to 22 ps (run make_signoff_v3) put 4,187 hold buffers in place of 384 and doubled the stage's time, and
# its worst hold at FF after the ECO (+2.9 ps) was again on SRAM data pins: those paths lose 16 to 19 ps from
# global route to extraction, more than the rest. So the top keeps 15 ps and the SRAMs' inputs alone get a
# further 15 ps (see sram_hold_extra below).
set hold_margin [expr {$design eq "stlb" ? 15 : 10}]
set sram_hold_extra [expr {$design eq "stlb" ? 15 : 0}]
set setup_margin [expr {$design eq "stlb" ? 50 : 30}]
# The resizer skips nets held by case analysis, and the top holds scan_en and scan_mode at 0 in func, so
# repair_design here never saw the scan-enable tree: on the layout of run make_signoff_v2 five of its trunk's
# loads came out at 326 to 329 ps of slew at SS once extracted, against 320 ps, with every driver already SLVT
# after the ECO's swaps. They are released while the nets are repaired, as in the placement stage.
set held_ports {}
if {$design eq "stlb"} {
  set held_ports [get_ports {scan_en scan_mode}]
}
# Long wires at the top: on the layouts of runs make_signoff_v2 and _v3 two nets of 121 and 128 um, each one run
# on M3 from a BUFx2 or BUFx3, read 222 ps of slew on the global-route estimate and 333 to 354 ps once extracted
# (u_bank3/req_fill_data[50], _37207_/A1), because their coupling is well above the estimate's. Over a length
# the wire's share of slew grows with its square, so the top buffers every wire over 100 um, where the same
# drivers' wire share stays near 60% of that figure. The bank's nets are short and its steps are unchanged.
# Only the first slew repair buffers long wires: in the first run with the limit in both (top from the route
# stage of make_signoff_v2's build at 5cce49a), the setup repair had taken 93 such buffers off critical paths,
# the second slew repair put them back with no setup repair after it, and setup after repair read -81.3 ps at
# global route against +9.3 ps without the limit (make_signoff_v3).
# The limit was 100 um at first (run make_signoff_v4): there it put two more buffers on the path from
# u_bank0/scan_out[3] to the top's scan_out[3], whose slack sign-off's extraction read at -2.3 ps, and OpenROAD
# puts the best repeater spacing for these buffers at 151 um. 120 um still splits both long nets.
set wire_options [expr {$design eq "stlb" ? {-max_wire_length 120} : {}}]
# Fanout at the top: on the layout of run make_signoff_v5 a BUFx10 (SLVT) that the placement stage's repair had
# put on a decode net of 97 loads came out at up to 323 ps of slew at SS once extracted, 3.2 ps over the limit,
# after repair here at 35% of slew in hand: the estimate of a net that large is short by more than that margin,
# and the ECO stage had no faster flavor to swap to. The top's slew repairs here split nets of more than 64 loads
# (of that layout's nets, 115 had more than 40 pins and 14 more than 64). The limit is set in this session only: the SDC
# sets none, so sign-off judges no fanout.
if {$design eq "stlb"} {
  set_max_fanout 64 [current_design]
}
if {[llength $held_ports] > 0} {
  unset_case_analysis $held_ports
}
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_options
if {[llength $held_ports] > 0} {
  set_case_analysis 0 $held_ports
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_worst_slack -max -digits 1
# At the top the slew repair runs again on what the setup repair left, with the held ports released again: on
# the layout of run make_signoff_v2 a bank input (u_bank3/req_fill_data[50], 128 um from its BUFx3 driver)
# came out at 338.5 ps at SS once extracted, and the setup repair had sized and buffered 1,300 endpoints'
# paths after the first slew repair. The bank's steps are unchanged.
# That repair runs twice: the fanout split of a pass leaves the net of the buffer it inserts unrepaired in that
# pass. On the layout of run make_signoff_v11 the second repair split the one net of more than 64 loads and left
# its new driver, fanout19005, a BUFx2 (LVT) on 64 loads and 68 fF: 445 ps of slew at the placement estimate,
# 420.5 ps at SS once extracted against 320 ps, and still over the limit after the ECO stage's swap to SLVT.
if {$design eq "stlb"} {
  unset_case_analysis $held_ports
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_design -slew_margin $slew_margin -cap_margin 10
  set_case_analysis 0 $held_ports
  report_worst_slack -max -digits 1
}
# The SRAMs' further hold margin is a clock uncertainty on their clock pins for the repair alone. A pin's
# uncertainty takes the place of its clock's, so it is the SDC's hold uncertainty plus the extra.
set sram_clock_pins {}
if {$sram_hold_extra > 0} {
  set file [open constraints/$design.func.sdc]
  set sdc [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc -> hold_uncertainty]} {
    error "route: no hold uncertainty for all clocks in constraints/$design.func.sdc"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
      lappend sram_clock_pins [get_pins [$inst getName]/clk]
    }
  }
  if {[llength $sram_clock_pins] == 0} {
    error "route: no SRAM clock pins found"
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_extra}] $sram_clock_pins
  puts "route: [llength $sram_clock_pins] SRAM clock pins get [expr {$hold_uncertainty + $sram_hold_extra}] ps of hold uncertainty for the repair"
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $sram_clock_pins] > 0} {
  unset_clock_uncertainty -hold $sram_clock_pins
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}
detailed_placement
check_placement -verbose
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/5_1_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
unset -nocomplain ::route_output_margin
read_sdc constraints/$design.func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Antennas
# The ASAP7 technology LEF has no antenna rules, so no diodes are inserted and check_antennas after routing has
# nothing to measure against.

# Detailed route on the session's thread count, which the result depends on
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Fill after detailed routing, plain filler only
# Decaps placed before routing left M1 spacing and M2 end-of-line markers that the router could not clear
# (1,175 after three passes of over 20 minutes each), so the rows are filled afterwards with cells that hold
# nothing but the rails. Each Vt has its own implant, so fill of every flavor is offered.
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build_dir/5_route.odb

# Figures
source flow/figures.tcl
estimate_parasitics -global_routing
write_figures $build_dir/5_route.txt [list \
  "congested_gcells [count_markers $build_dir/5_1_congestion_repair.rpt]" \
  "route_violations [count_markers $build_dir/5_route_drc.rpt]"]
