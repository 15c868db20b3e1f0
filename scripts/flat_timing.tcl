# Flat timing across both levels with extracted parasitics: sta scripts/flat_timing.tcl
# Reads the final netlists and SPEF that signoff writes for each level, links the
# top with its four banks, and reports setup and hold in one mode at one corner.

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/stlb"}]
set bank_out [expr {[info exists ::env(BANK_OUT)] ? $::env(BANK_OUT) : "build/signoff/stlb_bank"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Every file must be there, or the check fails
set files [list $top_out/layout/final.v $bank_out/layout/final.v \
  $top_out/parasitics/$corner.spef $bank_out/parasitics/$corner.spef]
foreach file $files {
  if {![file exists $file]} {
    puts "FLAT FAIL: missing $file"
    exit 1
  }
}

# Cells of the corner, every flavour, and the macros' typical views
set tag [dict get {SS SS FF FF TT TT} $corner]
foreach vt {L R SL} {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach pattern [list "asap7sc7p5t_*_${name}_${tag}_nldm_*.lib*"] {
    foreach file [glob -nocomplain $lib_dir/$pattern] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $bank_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design stlb

# The SDC is read as in a whole run, with the built tree
set ::clock_tree_built 1
read_sdc constraints/stlb.$mode.sdc
read_spef $top_out/parasitics/$corner.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $bank_out/parasitics/$corner.spef
}

set side [expr {$tag eq "FF" ? "min" : "max"}]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1
set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
puts [format "FLAT %s %s %s worst slack %.1f ps" $mode $corner $side $slack]
if {$slack < 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
