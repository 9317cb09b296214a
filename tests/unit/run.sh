#!/usr/bin/env bash
# Lints each unit and runs its testbench: tests/unit/run.sh [unit ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-2}

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# The kit's SRAM models need FUNCTIONAL, since their timing branch leaves the
# delayed copies of the pins undriven in a simulator without specify blocks.
flags=(--timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN "$root/tests/unit/lint.vlt")

# Each unit: the modules linted as tops, then the RTL files below them
declare -A lint_tops=(
  [cas_sync]="cas_sync"
  [cas_reset_sync]="cas_reset_sync"
  [cas_clock_gate]="cas_clock_gate"
  [cas_sram]="cas_sram_256x64 cas_sram_512x64 cas_sram_512x16"
  [cas_feed_port]="cas_feed_port"
  [cas_burst_buffer]="cas_burst_buffer"
  [cas_llr_store]="cas_llr_store"
  [cas_reg_port]="cas_reg_port"
  [cas_regfile]="cas_regfile"
)
declare -A files=(
  [cas_sync]="cas_sync"
  [cas_reset_sync]="cas_reset_sync"
  [cas_clock_gate]="cas_clock_gate"
  [cas_sram]="cas_sram_256x64 cas_sram_512x64 cas_sram_512x16 cas_clock_gate"
  [cas_feed_port]="cas_feed_port cas_clock_gate"
  [cas_burst_buffer]="cas_burst_buffer cas_sram_256x64 cas_clock_gate"
  [cas_llr_store]="cas_llr_store cas_sram_512x16 cas_clock_gate"
  [cas_reg_port]="cas_reg_port cas_sync cas_reset_sync cas_clock_gate"
  [cas_regfile]="cas_regfile cas_clock_gate"
)
order=(cas_sync cas_reset_sync cas_clock_gate cas_sram cas_feed_port cas_burst_buffer cas_llr_store cas_reg_port cas_regfile)

if [ $# -gt 0 ]; then
  order=("$@")
fi

passed=0
failed=0
mkdir -p "$build"

for unit in "${order[@]}"; do
  log="$build/$unit.log"
  : > "$log"
  status=pass
  sources=()
  for name in ${files[$unit]}; do
    sources+=("$root/rtl/$name.sv")
  done

  for top in ${lint_tops[$unit]}; do
    if ! verilator --lint-only -Wall "${flags[@]}" --top-module "$top" "${sources[@]}" "${models[@]}" >> "$log" 2>&1; then
      status=lint
    fi
  done

  if [ $status = pass ]; then
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal "${flags[@]}" --top-module "tb_$unit" \
         --Mdir "$build/obj_$unit" -o "tb_$unit" \
         "$root/tests/unit/tb_$unit.sv" "${sources[@]}" "${models[@]}" >> "$log" 2>&1; then
      status=build
    fi
  fi

  if [ $status = pass ]; then
    if ! timeout 120 "$build/obj_$unit/tb_$unit" >> "$log" 2>&1; then
      status=run
    elif ! grep -qx "PASS tb_$unit" "$log"; then
      status=run
    fi
  fi

  if [ $status = pass ]; then
    passed=$((passed + 1))
    echo "pass  $unit"
  else
    failed=$((failed + 1))
    echo "FAIL  $unit ($status, see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
