# Instance outlines of a placed database for the layout picture: openroad scripts/placement_boxes.tcl, with DATABASE and OUT set
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "bank"}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
