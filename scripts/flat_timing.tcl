# Flat timing of the top with its four banks from the sign-off netlists and SPEF (MODE func|shift, CORNER SS|FF)

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/stlb"}]
set bank_out [expr {[info exists ::env(BANK_OUT)] ? $::env(BANK_OUT) : "build/signoff/stlb_bank"}]
# SDC names another constraint file, to see the script fail on a bad one
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/stlb.$mode.sdc"}]
set label "FLAT $mode $corner"

proc fail {message} {
  global label
  puts "$label FAIL: $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}

# Inputs
set files [list $top_out/layout/final.v $bank_out/layout/final.v \
  $top_out/parasitics/$corner.spef $bank_out/parasitics/$corner.spef $sdc]
foreach file $files {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Cells of the corner in every flavour, the same files as the flow reads, and the SRAMs' typical views.
# The kit's clock gate gives its falling-only arc a condition that, with the gate held open in shift, disables
# the default arc, so no rising edge passes. We read the sequential cells from the top's sign-off run instead,
# whose copies drop that condition.
foreach name {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz] {
    if {![file exists $lib_dir/$file]} {
      fail "missing $lib_dir/$file"
    }
    read_liberty $lib_dir/$file
  }
  set sequential [file join $top_out liberty {*}[lrange [file split [file normalize $lib_dir]] 1 end] \
    asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
  if {![file exists $sequential]} {
    fail "missing $sequential"
  }
  read_liberty $sequential
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# The bank's netlist defines the module that the top instantiates four times
read_verilog $bank_out/layout/final.v
read_verilog $top_out/layout/final.v
if {![link_design stlb]} {
  fail "the netlists do not link"
}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set cell [get_cells -quiet $bank]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "stlb_bank" || [get_property $cell is_hierarchical] != 1} {
    fail "$bank is not linked to the bank's netlist"
  }
}

proc read_parasitics {} {
  global top_out bank_out corner
  read_spef $top_out/parasitics/$corner.spef
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $bank_out/parasitics/$corner.spef
  }
}

# The SDC's at_mean_arrival picks its reference register from the arrivals it finds, so the parasitics go in
# first, as in the top's own sign-off run. Read before them, the reference was a bank-1 flop 9.2 ps early at SS.
# They are read again after the SDC, whose loads would otherwise miss the nets already reduced.
set ::clock_tree_built 1
read_parasitics
read_sdc $sdc
read_parasitics

# scripts/port_budget.tcl loads the design through this script and stops here
if {[info exists ::flat_load_only]} {
  return
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]

# OpenSTA's latency report, for information: its skew takes the latest late arrival less the earliest early one,
# so it holds both derates
sta::with_output_to_variable text \
  [list report_clock_latency -clock [get_clocks core_clk] -include_internal_latency -digits 1]
puts $text
set derated_skew ""
set rising 0
foreach line [split $text "\n"] {
  if {[string match "rise -> rise*" $line]} {
    set rising 1
  }
  if {$rising && [regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> derated_skew]} {
    break
  }
}
if {$derated_skew eq ""} {
  fail "no core_clk skew in the latency report"
}

# Insertion and skew
# Every flop and SRAM clock pin of both levels, clock gates aside, each at its late arrival, so that one derate
# applies to all of them
set insertion_limit_ps 600.0
set skew_limit_ps 100.0
set faults {}
foreach clock {core_clk apb_clk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no rising $clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    fail "$clock reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s: %d clock pins, late arrival %.1f ps (%s) to %.1f ps (%s), skew %.1f ps" \
    $label $clock [llength $arrivals] $earliest $first $latest $last $skew]
  if {$latest > $insertion_limit_ps} {
    lappend faults "$clock insertion"
  }
  if {$skew > $skew_limit_ps} {
    lappend faults "$clock skew"
  }
  if {$clock eq "core_clk"} {
    set core [list $earliest $latest $skew]
  }
}

lassign $core earliest latest skew
puts [format "%s setup %.1f ps, hold %.1f ps, core_clk insertion %.1f ps, skew %.1f ps (%.1f to %.1f ps), derated skew %.1f ps" \
  $label $setup $hold $latest $skew $earliest $latest $derated_skew]
if {$setup < 0} {
  lappend faults "setup"
}
if {$hold < 0} {
  lappend faults "hold"
}
if {[llength $faults] > 0} {
  fail "[join $faults {, }] out of bounds"
}
puts "$label PASS"
