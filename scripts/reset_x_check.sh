#!/usr/bin/env bash
# Four-state reset simulation of the whole RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/reset_x}
rtl_list=${RTL_LIST:-flow/rtl.f}
mkdir -p "$out"

# Icarus reads only part of SystemVerilog, so Yosys elaborates the RTL into
# plain Verilog first. Flops keep no initial value, so they start unknown.
yosys -q -l "$out/elaborate.log" -p "read_verilog -sv -lib tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v; read_slang $(tr '\n' ' ' < "$rtl_list") --top stlb; hierarchy -top stlb; proc; opt_clean; write_verilog -noattr $out/stlb_rtl.v"

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  "$out/stlb_rtl.v" tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v \
  tests/cases/reset_x_tb.sv
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.txt"

# vvp exits 0 whatever the checks say, so the summary line decides
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/reset_x.txt" | tail -1)
if [ -z "$summary" ]; then
  echo "reset_x: no summary line"
  exit 1
fi
case "$summary" in
  *" 0 failed") ;;
  *) exit 1 ;;
esac
case "$summary" in
  "0 passed"*) echo "reset_x: nothing checked"; exit 1 ;;
esac
