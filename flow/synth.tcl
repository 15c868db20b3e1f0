# Synthesis of one level: yosys -c flow/synth.tcl, with DESIGN set
yosys -import
source flow/settings.tcl
file mkdir $build_dir

set lib_args {}
foreach lib $liberty(slow) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $liberty(slow) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "flow/rtl.f"}]
# Every SRAM is a macro behind its wrapper, so register arrays stay flops.
# Some of them are written on several gated clocks, which Yosys can't map as one memory.
set slang_args [list --top $design -f $rtl_list --ignore-assertions --no-implicit-memories]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}

# The top sees the bank as a hardened block
if {$design eq "stlb"} {
  lappend slang_args --blackboxed-module stlb_bank
}
read_slang {*}$slang_args
hierarchy -check -top $design

# The bank is hardened once, so its instances carry no parameter
if {$design eq "stlb"} {
  set parameters {}
  foreach line [split [tee -q -s result.string dump t:stlb_bank] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      lappend parameters $name
    }
  }
  foreach name [lsort -unique $parameters] {
    setparam -unset $name t:stlb_bank
  }
}

# Generic synthesis
synth -top $design -flatten -noabc
chformal -remove
opt -purge

# Flops are named after the register they hold
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Mapping for the clock period at SS
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $clock_period_ps -constr $build_dir/abc.constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Cell counts
tee -o $build_dir/synth_stat.txt stat {*}$lib_args
set total [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF* t:HB*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF* t:SDF*] 0]
set report [open $build_dir/synth_cells.txt w]
puts $report "cells $total"
puts $report "cells_without_buffers [expr {$total - $buffers}]"
puts $report "buffers $buffers"
puts $report "flops $flops"
close $report
puts "CELLS $design: $total, [expr {$total - $buffers}] without buffers, $flops flops"

write_verilog -noexpr -nohex -nodec $build_dir/1_synth.v
