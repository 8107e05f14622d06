#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the testbench once and runs its runs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(workload one_line errors stop_restart core_reset port_reset registers
      backpressure races three_line ids_behind many_expiries)
build=${BENCH_BUILD:-build/tb2}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The kit's clock-gate model takes its inputs only through its specify
# block, which Verilator ignores, so tb/kit_cells.sv stands in for the
# two kit cells that the RTL instantiates.
if [[ ! -x $build/obj/bond_tb || ${REBUILD:-0} == 1 ]]; then
  rm -rf $build/obj
  mkdir -p $build
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    -j ${BENCH_JOBS:-4} --threads 1 --top-module bond_tb --Mdir $build/obj -o bond_tb \
    tb/kit_cells.sv \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    rtl/bond_pkg.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv \
    $(cat tb/bench.f) > $build/build.log 2>&1 || { tail -40 $build/build.log; exit 1; }
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
selected=("${@:-${runs[@]}}")
status=0
for run in "${selected[@]}"; do
  start=$(date +%s.%N)
  if $build/obj/bond_tb +test=$run +period_ns=7.0765 > $build/$run.log 2>&1; then :; fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -oE 'BENCH (PASS|FAIL).*' $build/$run.log | tail -1 || true)
  printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "${verdict:-no verdict}"
  [[ $verdict == "BENCH PASS" ]] || status=1
done
exit $status
