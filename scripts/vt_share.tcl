# SLVT share of the standard cells of a database: openroad scripts/vt_share.tcl, with DATABASE set
# The specification's limit is 28% of the cells; fill, taps and macros are not counted.

set limit_pct 28.0
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "VT FAIL: no database"
  exit 1
}
read_db $::env(DATABASE)

set counts {L 0 R 0 SL 0}
set others 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    incr others
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $others}]
if {$total == 0} {
  puts "VT FAIL: no cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT cells %d: LVT %d, RVT %d, SLVT %d, other %d" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $others]
puts [format "VT SLVT share %.1f%% (limit %.0f%%)" $share $limit_pct]
if {$share > $limit_pct || $others > 0} {
  puts "VT FAIL"
  exit 1
}
puts "VT PASS"
