#!/usr/bin/env bash
# Four-state reset simulation of csl_top in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/reset_x
mkdir -p "$out"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# compile the RTL, the memory models and the kit's clock-gate cell
echo "reset_x_sim: compiling"
iverilog -g2012 -o "$out/sim" -s reset_x_tb \
  rtl/common/csl_pkg.sv $(ls rtl/common/*.sv | grep -v csl_pkg) rtl/tile/*.sv rtl/top/*.sv macros/*.sv \
  "$kit_cells" tests/reset_x/reset_x_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "reset_x_sim: FAIL (compile)"; exit 1; }

# run, and fail unless the testbench says PASS
echo "reset_x_sim: running $*"
vvp -n "$out/sim" "$@" | tee "$out/run.log" | grep -v "^sorry" || true
grep -q "reset_x: PASS" "$out/run.log" || { echo "reset_x_sim: FAIL"; exit 1; }
echo "reset_x_sim: PASS"
