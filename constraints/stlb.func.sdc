# Functional mode of the top level

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode is a static test pin, low throughout functional operation, and selects the test mode only in shift
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low throughout functional operation and rises only in shift, where it is held at 1.
# We hold it at 0 here, so the scan flops' data inputs and the clock gates' enables are timed at speed, while the shift paths are timed in shift.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
set resets [get_ports {core_rst_n apb_rst_n}]
set clock_ports [get_ports {core_clk apb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
# The hand-off views are written without a driver on the clocks, because write_timing_model would add its
# delay to every arc; the integrator's clock reaches the pin with its own slew
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {walk_* inv_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# The route stage alone sets ::route_output_margin, to repair the core clock's output paths with more setup in
# hand (see flow/route.tcl); everywhere else, sign-off included, it is 0 and the budgets stand as written.
set output_margin [expr {[info exists ::route_output_margin] ? $::route_output_margin : 0}]

# Lookup and response, west edge
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" lkp_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" lkp_*]
set_output_delay {*}$core -max [expr {500 + $output_margin}] [get_ports {lkp_ready rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {lkp_ready rsp_*}]

# Walker, north edge
set_input_delay {*}$core -max 555 [get_ports -filter "direction == input" walk_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" walk_*]
set_output_delay {*}$core -max [expr {610 + $output_margin}] [get_ports -filter "direction == output" walk_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" walk_*]

# Invalidation, north edge
set_input_delay {*}$core -max 445 [get_ports -filter "direction == input" inv_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" inv_*]
set_output_delay {*}$core -max [expr {610 + $output_margin}] [get_ports -filter "direction == output" inv_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" inv_*]

# APB, south edge
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_p*]

# Scan, south edge; chain 19 is clocked by apb_clk
set core_scan_in [delete_from_list [get_ports {scan_en scan_mode scan_in*}] [get_ports {scan_in[19]}]]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$apb -max 500 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]
set_output_delay {*}$core -max [expr {500 + $output_margin}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$apb -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# The top's placement, clock tree and routing stages alone set STLB_BANK_BUDGET (flow/backend.mk), to time the
# banks at their budgets (see constraints/stlb.bank_budget.tcl); everywhere else, sign-off included, the banks'
# real views stand.
if {[info exists ::env(STLB_BANK_BUDGET)]} {
  source constraints/stlb.bank_budget.tcl
}

# The timer follows asynchronous clear arcs only when asked, and the reset bounds below need them
set ::sta_preset_clear_arcs_enabled 1

# Resets are asynchronous inputs, asserted at any time and released through the synchronizers.
# Each has a zero delay from its own clock, so that no input is unclocked, and every path from it is bounded below.
# The delay counts from the clock's edge at the pin, not from the registers' mean arrival as the other ports' do:
# the bounds below are path delays from the pin, and with the reference pin the built tree's mean arrival
# (about 490 ps) was added at the launch and not at the ready outputs, which then read 343 ps short.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# We bound each reset to one core_clk period at the registers it reaches.
set_max_delay 1111 -ignore_clock_latency -from $resets -to [all_registers]

# The raw core_rst_n clears lkp_ready, walk_fill_ready and inv_ready through the synchronizer's asynchronous clear and one AND gate.
# This is bounded to one core_clk period, so the readies fall in the cycle in which the reset is asserted.
# The same gate clears rsp_valid, walk_req_valid and inv_done, which get the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_ports {lkp_ready walk_fill_ready inv_ready rsp_valid walk_req_valid inv_done}]

# The raw apb_rst_n clears apb_pready and apb_pslverr in the same way, within one apb_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_ports {apb_pready apb_pslverr}]

# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from $resets

# APB transfers reach the core domain by a four-phase request through two-flop synchronizers, with the address and data held while the request is high.
# The held fields must settle within one core_clk period, ahead of the synchronized request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The acknowledge and read data return the same way, and the read data is held while the acknowledge is high
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same holds for the return direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
