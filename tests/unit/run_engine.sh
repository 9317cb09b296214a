#!/usr/bin/env bash
# Checks the engine schedules, lints the engine and smoother and runs their testbenches.
# tests/unit/run_engine.sh [--full]   (--full adds 512-symbol bursts of four iterations)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/engine
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-3}
full=0
if [ "${1:-}" = "--full" ]; then
  full=1
fi

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
lanes=(cas_float_pkg cas_float_multiplier cas_float_adder cas_reciprocal cas_fixed_alu)
engine=(cas_float_pkg cas_schedule_pkg cas_schedule_runner cas_float_multiplier cas_float_adder
        cas_reciprocal cas_fixed_alu cas_update_engine cas_smoother cas_clock_gate)
passes=(cas_float_pkg cas_schedule_pkg cas_schedule_runner cas_float_multiplier cas_float_adder
        cas_reciprocal cas_fixed_alu cas_update_engine cas_smoother cas_sram_512x64 cas_clock_gate)
flags=(--timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN "$root/tests/unit/engine.vlt")

passed=0
failed=0
mkdir -p "$build"

report() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 ($2, see $3)"
  fi
}

sources() {
  for name in "$@"; do
    echo "$root/rtl/$name.sv"
  done
}

# SCHEDULES
# The generator checks its tables against the model; the committed package must be its output.
log="$build/schedule.log"
status=pass
if ! python3 "$root/scripts/gen_schedule.py" --package "$build/cas_schedule_pkg.sv" \
     --document "$build/schedule.rst" > "$log" 2>&1; then
  status=check
elif ! diff -q "$build/cas_schedule_pkg.sv" "$root/rtl/cas_schedule_pkg.sv" >> "$log" 2>&1 \
     || ! diff -q "$build/schedule.rst" "$root/doc/schedule.rst" >> "$log" 2>&1; then
  status=stale
fi
report schedule $status "$log"

# VECTORS
log="$build/vectors.log"
if python3 "$root/tests/unit/write_engine_vectors.py" "$build/vectors" > "$log" 2>&1; then
  report vectors pass "$log"
else
  report vectors write "$log"
fi
if [ $full = 1 ]; then
  python3 "$root/tests/unit/write_engine_vectors.py" "$build/vectors_full" --symbols 512 --iterations 4 \
    --count 10 >> "$log" 2>&1
fi

# LINT
for count in 2 3 4; do
  for top in cas_update_engine cas_smoother; do
    log="$build/lint_${top}_$count.log"
    if verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN "$root/tests/unit/engine.vlt" --top-module "$top" -GMUL_COUNT=$count \
         $(sources "${engine[@]}") "${models[@]:0:2}" > "$log" 2>&1; then
      report "lint $top MUL_COUNT $count" pass "$log"
    else
      report "lint $top MUL_COUNT $count" lint "$log"
    fi
  done
done

# LANES
log="$build/lanes.log"
status=pass
if ! verilator --binary --timing -j "$jobs" -Wno-fatal "${flags[@]}" --top-module tb_cas_engine_lanes \
     --Mdir "$build/obj_lanes" -o tb $(sources "${lanes[@]}") "$root/tests/unit/tb_cas_engine_lanes.sv" \
     > "$log" 2>&1; then
  status=build
elif ! timeout 120 "$build/obj_lanes/tb" +vectors="$build/vectors" >> "$log" 2>&1; then
  status=run
elif ! grep -qx "PASS tb_cas_engine_lanes" "$log"; then
  status=run
fi
report lanes $status "$log"

# PASSES
for count in 2 3 4; do
  log="$build/pass_$count.log"
  status=pass
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal "${flags[@]}" --top-module tb_cas_engine_pass \
       -GMUL_COUNT=$count --Mdir "$build/obj_pass_$count" -o tb $(sources "${passes[@]}") \
       "$root/tests/unit/tb_cas_engine_pass.sv" "${models[@]}" > "$log" 2>&1; then
    status=build
  elif ! timeout 300 "$build/obj_pass_$count/tb" +vectors="$build/vectors" >> "$log" 2>&1; then
    status=run
  elif ! grep -qx "PASS tb_cas_engine_pass MUL_COUNT $count" "$log"; then
    status=run
  fi
  report "passes MUL_COUNT $count" $status "$log"
  if [ $full = 1 ] && [ $status = pass ]; then
    log="$build/pass_full_$count.log"
    if timeout 600 "$build/obj_pass_$count/tb" +vectors="$build/vectors_full" > "$log" 2>&1 \
       && grep -qx "PASS tb_cas_engine_pass MUL_COUNT $count" "$log"; then
      report "512-symbol passes MUL_COUNT $count" pass "$log"
    else
      report "512-symbol passes MUL_COUNT $count" run "$log"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
