#!/usr/bin/env bash
# Lints the front-end units and runs their testbench on vectors from the model: tests/unit/run_front_end.sh [seed]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/front_end
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-2}
seed=${1:-1}

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

sources=()
for name in cas_cosine_pkg cas_clock_gate cas_interpolator cas_rotator cas_detector cas_output_pass; do
  sources+=("$root/rtl/$name.sv")
done

flags=(--timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN "$root/tests/unit/front_end.vlt")

passed=0
failed=0
mkdir -p "$build"
log="$build/run.log"
: > "$log"

report() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 ($2, see $log)"
  fi
}

# LINT
for top in cas_interpolator cas_rotator cas_detector cas_output_pass; do
  if verilator --lint-only -Wall "${flags[@]}" --top-module "$top" "${sources[@]}" "${models[@]}" >> "$log" 2>&1; then
    report "lint $top" pass
  else
    report "lint $top" lint
  fi
done

# VECTORS AND SIMULATION
status=pass
if ! python3 "$root/tests/unit/write_front_end_vectors.py" "$build/vectors" "$seed" >> "$log" 2>&1; then
  status=vectors
fi

if [ $status = pass ]; then
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal "${flags[@]}" --top-module tb_cas_front_end \
       --Mdir "$build/obj" -o tb_cas_front_end \
       "$root/tests/unit/tb_cas_front_end.sv" "${sources[@]}" "${models[@]}" >> "$log" 2>&1; then
    status=build
  fi
fi

if [ $status = pass ]; then
  if ! timeout 300 "$build/obj/tb_cas_front_end" "+vectors=$build/vectors" > "$build/tb.log" 2>&1; then
    status=run
  elif ! grep -qx "PASS tb_cas_front_end" "$build/tb.log"; then
    status=run
  fi
  cat "$build/tb.log" >> "$log"
fi
report "tb_cas_front_end (seed $seed)" $status

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
