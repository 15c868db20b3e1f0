# Bank pins at their budget, for the top's flow stages only
#
# The top's placement, clock tree and routing stages time the four banks as if each took its whole inside budget
# (specification, Partition budgets), so that their repairs keep the top within the bank's outside budget on
# every functional bank port, and not only within the cycle that the bank's real views leave. Sign-off, the
# ECO stage, the final reports, the hand-off views and the flat run time the banks by their real views and
# never read this file.
#
# STLB_BANK_BUDGET names the file that scripts/bank_budget.py arcs writes: the bank's budget reference (midway
# between its registers' earliest and latest clock arrival at SS, after its clock pin), the cycle (the period
# less the 35 ps setup uncertainty) and each port's outside budget. With R that reference, C the cycle and B a
# port's outside budget, at the slow scene, late:
# - an output's arc from core_clk is set to R + C - B (less the 5% late cell derate that the timer puts on it),
#   so the top meets setup on the port only if it takes at most B after the bank's reference;
# - an input's setup check against core_clk is set to C - R - B, so the top meets it only if the data reaches
#   the pin at most B after that reference.
# Both take BUDGET_MARGIN ps more, so the top keeps that much inside its budget; hold and the fast scene keep
# the real views.

set budget_margin 10.0
set budget_late_derate 1.05

source $::env(STLB_BANK_BUDGET)
foreach name {bank_budget_reference bank_budget_cycle bank_budget_ports} {
  if {![info exists $name]} {
    error "bank budget: $::env(STLB_BANK_BUDGET) does not set $name"
  }
}

set budget_outputs 0
set budget_inputs 0
set budget_untimed {}
set budget_banks [get_cells -quiet -filter "ref_name == stlb_bank" *]
if {[llength $budget_banks] != 4} {
  error "bank budget: [llength $budget_banks] stlb_bank instances, not 4"
}
foreach budget_bank $budget_banks {
  set budget_bank_name [get_full_name $budget_bank]
  set budget_clock [get_pins -quiet $budget_bank_name/core_clk]
  if {[llength $budget_clock] != 1} {
    error "bank budget: no core_clk pin on $budget_bank_name"
  }
  foreach budget_pin [get_pins -of_objects $budget_bank] {
    set budget_pin_name [get_full_name $budget_pin]
    set budget_port [regsub {\[[0-9]+\]$} [string range $budget_pin_name [string length $budget_bank_name/] end] {}]
    if {![dict exists $bank_budget_ports $budget_port]} continue
    lassign [dict get $bank_budget_ports $budget_port] budget_direction budget_outside
    # A pin that the bank leaves unread or ties (no arc from core_clk in its view) is named and left out
    if {[llength [get_timing_edges -from $budget_clock -to $budget_pin]] == 0} {
      lappend budget_untimed $budget_pin_name
      continue
    }
    if {$budget_direction eq "out"} {
      set budget_value [expr {($bank_budget_reference + $bank_budget_cycle - $budget_outside + $budget_margin) \
        / $budget_late_derate}]
      set_assigned_delay -cell -scene slow -max -from $budget_clock -to $budget_pin $budget_value
      incr budget_outputs
    } else {
      set budget_value [expr {$bank_budget_cycle - $bank_budget_reference - $budget_outside + $budget_margin}]
      set_assigned_check -setup -scene slow -max -clock rise -from $budget_clock -to $budget_pin $budget_value
      incr budget_inputs
    }
  }
}
if {$budget_outputs == 0 || $budget_inputs == 0} {
  error "bank budget: $budget_outputs outputs and $budget_inputs inputs set"
}
puts "bank budget: $budget_outputs output arcs and $budget_inputs input checks set at their budget\
  (reference [format %.1f $bank_budget_reference] ps, margin $budget_margin ps);\
  [llength $budget_untimed] budgeted pins have no arc from core_clk in the view: [join $budget_untimed { }]"
