First sign-off checks of the bank
=================================

``signoff run signoff/stlb_bank.toml --only timing,layout,structure`` on the
bank's first final database (4f599b8) took nine minutes at eight cores. DRC,
LVS, gate simulation and the equivalence checks were left out for time.

::

   PASS  placement, macros, grid, routing, antenna, power, corners,
         parasitics, clocks, sdc, constrained, exceptions
   fail setup/func/SS: -0.030619 ns, fill_data_q[6]_reg/QN to
        u_lookup.plru_q[242]_reg/D; 74 of 11989 endpoints miss
   fail slew/func/SS: 6 pins over; worst place8384/A 0.342 ns (at most 0.32)
   fail drop/VDD: 1.0359 % (at most 0.5), 7.25 mV at clkbuf_5_29__f_core_clk_regs
   fail drop/VSS: 0.98686 % (at most 0.5)
   fail constant_output: walk_entry[3]
   fail unread_input: req_fill_data[110] ... [127]
   power_mw=31.481 setup_slack_ns=-0.030619 hold_slack_ns=0.005096

The router's result holds under the command's own checker, and its extracted
setup slack equals the flow's (-30.6 ps), so the flow's final figures can be
trusted for the ECO round. The setup miss is the fill's way choice into the
PLRU flops, the path the bank's RTL notes named as the first to watch. The
drop is twice the bank's share: the grid is fed only over its 20 M6 pin
shapes, and the worst point sits among the clock buffers in the middle of the
bank, so denser M5 and M6 straps there are the next step. The two structure
items are by design (beat bits 127:110 carry no field, and the entry number's
top bit is 0 with seven entries) and are now listed with their reasons in the
bank's configuration, not yet rerun.
