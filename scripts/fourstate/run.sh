#!/usr/bin/env bash
# Usage: run.sh [netlist.v]; with no argument the RTL is simulated.
set -euo pipefail
cd "$(dirname "$0")/../.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/fourstate
mkdir -p $out

if [ $# -gt 0 ]; then
  design=("$1")
else
  design=(rtl/*.sv)
fi

iverilog -g2012 -DFUNCTIONAL -o $out/sim -s reset_x_tb \
  scripts/fourstate/reset_x_tb.sv "${design[@]}" \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  2> >(grep -v "ifnone\|constant selects" >&2)
vvp -n $out/sim | tee $out/sim.log
grep -q "^FOURSTATE PASS" $out/sim.log
