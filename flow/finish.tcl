# Final database, DEF, netlist, parasitics and constraints of a routed level
source flow/common.tcl
read_db $build_dir/5_eco.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl

# Cells that the tree, repair and fill added take their supplies
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Netlist without the cells that have no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Parasitics
# ASAP7 has one extraction rule set, so both corners' SPEF come from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final_$corner.spef
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
# The SDC again on the extracted arrivals, then the parasitics, so that the port budgets count from the reference
# register that sign-off finds (see flow/eco.tcl)
read_sdc constraints/$design.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Constraints as handed off, one file a mode
foreach sdc [glob constraints/$design.*.sdc] {
  file copy -force $sdc $build_dir/6_final.[lindex [split [file tail $sdc] .] end-1].sdc
}

# Figures on extracted parasitics
source flow/figures.tcl
write_figures $build_dir/6_final.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
