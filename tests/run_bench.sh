#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs it: tests/run_bench.sh [TEST ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-2}
period=${PERIOD_NS:-8.695}
design=${DESIGN_FILES:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")}

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

tests=(workload stalls carriers resets reset_cut registers phase_wrap wide_prior soft_reset decoder capture owed
       llr_timeout_write burst_end_buffer status_events soft_reset_end carrier_last_word)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

mkdir -p "$build"
cd "$root" || exit 1
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module suleja_cas_tb \
  --Mdir "$build/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
  "${models[@]}" $design "$root/tb/suleja_cas_tb.sv" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
fi

failed=0
total=0
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  "$build/obj/bench" +verilator+seed+1 "+test=$test" ${BENCH_ARGS:-} "+period_ns=$period" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(echo "$total + ${seconds:-0}" | bc)
  printf '%-18s %6s s  %s\n' "$test" "${seconds:-?}" "${verdict:-no verdict}"
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed=1 ;;
  esac
done
echo "cpu time of all runs: $total s"
exit $failed
