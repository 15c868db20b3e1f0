# Timing view and abstract of the routed level, one corner a session (CORNER)
source flow/common.tcl
set corner $::env(CORNER)
read_db $build_dir/6_final.odb
read_timing $corner

# Views are written from the SDC without a driver on the clock, which write_timing_model would add to every arc
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
# ASAP7 has one extraction rule set, so the typical view reads the slow corner's SPEF, which is the same extraction
read_spef $build_dir/6_final_[expr {$corner eq "typical" ? "slow" : $corner}].spef

set_clock_latency -source 0 [all_clocks]

# Input slew
# The SDC's driver gives an input about 14 ps of slew, but the level above may bring a net in at up to the cells'
# own 320 ps limit (832 ps was seen at a bank pin of the second top layout, where the view set no limit). Setup
# is taken at 320 ps on every input's loads and the view gives each input that limit. Hold keeps the SDC's
# driver, the faster edge.
set slew_limit 320.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
    if {[get_property $pin direction] eq "input"} {
      set_assigned_transition -max $slew_limit $pin
    }
  }
}

# Clock slew
# The clock has no driver here, while the level above brings it in through its tree at up to the 60 ps that the
# tree is built to. The late clock, which hold checks and outputs take, gets that slew.
set_input_transition -max 60.0 [get_ports $clock_ports]

set view $build_dir/6_final_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# On-chip variation
# write_timing_model leaves the SDC's 5% derates out of the checks it writes, which left the bank's view 14 ps
# optimistic against flat timing. A check's margin m spans the level's port path D and clock tree C (setup
# m = D - C + s, hold m = C + h - D). With C at most the latest insertion I, the derates add at most 5% of
# (m + 2I) to a setup check and 5% of (2I - m) to a hold check, and we add those to the view.
set variation 0.05
set file [open $view]
set text [read $file]
close $file
set insertion {}
foreach range [regexp -all -indices -inline {timing_type : max_clock_tree_path;} $text] {
  regexp {.*pin\("([^"]+)"\)} [string range $text 0 [lindex $range 0]] -> clock
  regexp -start [lindex $range 1] {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> late
  dict set insertion $clock $late
}
set checks 0
set result ""
set start 0
foreach {range clock_range type_range} [regexp -all -indices -inline {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;} $text] {
  set clock [string range $text {*}$clock_range]
  set type [string range $text {*}$type_range]
  if {![dict exists $insertion $clock]} {
    error "views: no clock tree path for $clock in $view"
  }
  set late [dict get $insertion $clock]
  while {[regexp -start [expr {[lindex $range 1] + 1}] -indices {\A\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}} \
      $text whole value_range]} {
    set margin [string range $text {*}$value_range]
    set added [expr {$type eq "setup" ? $variation * ($margin + 2 * $late) : $variation * max(0.0, 2 * $late - $margin)}]
    append result [string range $text $start [expr {[lindex $value_range 0] - 1}]] [format %.5f [expr {$margin + $added}]]
    set start [expr {[lindex $value_range 1] + 1}]
    set range $whole
    incr checks
  }
}
append result [string range $text $start end]
if {$checks != [regexp -all {_constraint\(} $text]} {
  error "views: derated $checks of [regexp -all {_constraint\(} $text] check values in $view"
}

# Slew limit on every data input
set limited [regsub -all {(\n(\s*)direction : input;)(\n\s*capacitance)} $result "\\1\n\\2max_transition : $slew_limit;\\3" result]
set file [open $view w]
puts -nonewline $file $result
close $file
puts "views: $checks checks derated against [dict size $insertion] clock trees, $limited inputs limited to $slew_limit ps"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
}
