# Scan shift of the top level at 100 MHz

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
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

# Lookup and response, west edge
set_input_delay {*}$core -max 2000 [get_ports -filter "direction == input" lkp_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" lkp_*]
set_output_delay {*}$core -max 2000 [get_ports {lkp_ready rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {lkp_ready rsp_*}]

# Walker, north edge
set_input_delay {*}$core -max 2000 [get_ports -filter "direction == input" walk_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" walk_*]
set_output_delay {*}$core -max 2000 [get_ports -filter "direction == output" walk_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" walk_*]

# Invalidation, north edge
set_input_delay {*}$core -max 2000 [get_ports -filter "direction == input" inv_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" inv_*]
set_output_delay {*}$core -max 2000 [get_ports -filter "direction == output" inv_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" inv_*]

# APB, south edge
set_input_delay {*}$apb -max 2000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb -max 2000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_p*]

# Scan, south edge; chain 19 is clocked by apb_clk
set core_scan_in [delete_from_list [get_ports {scan_en scan_mode scan_in*}] [get_ports {scan_in[19]}]]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# The timer follows asynchronous clear arcs only when asked, and the reset bounds below need them
set ::sta_preset_clear_arcs_enabled 1

# The resets need no bound here. In shift, scan_mode holds every reset synchronizer's clear off and masks
# their outputs, and no reset reaches a register's data input since the APB side synchronizes core_rst_n
# with a reset synchronizer of its own, so a bound from either reset would match no path (signoff exceptions).

# APB transfers reach the core domain by a four-phase request through two-flop synchronizers, with the address and data held while the request is high.
# The held fields must settle within one core_clk period, ahead of the synchronized request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The acknowledge and read data return the same way, and the read data is held while the acknowledge is high
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same holds for the return direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
