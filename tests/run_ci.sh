#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-22s %5d s  (see %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -15 "$log" | sed 's/^/      /'
  fi
}


# SPECIFICATION AND MODEL
step lock signoff lock
step covariance_sweep python3 model/sweep_covariance.py
step vectors_current bash -c 'python3 model/gen_cases.py --out build/ci/cases > /dev/null && diff -r tests/cases build/ci/cases'
step schedule_current bash -c 'python3 scripts/gen_schedule.py --package build/ci/cas_schedule_pkg.sv --document build/ci/schedule.rst > /dev/null && diff rtl/cas_schedule_pkg.sv build/ci/cas_schedule_pkg.sv'

# UNIT TESTS
step unit_io env BUILD_DIR=build/ci/unit bash tests/unit/run.sh
step unit_front_end env BUILD_DIR=build/ci/front_end bash tests/unit/run_front_end.sh
step unit_engine env BUILD_DIR=build/ci/engine bash tests/unit/run_engine.sh

# FUNCTION
step signoff_function signoff run signoff/suleja_cas.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_function

# FLOW THROUGH PLACEMENT
step flow_placed make ci-flow
step floorplan_check_fault make check-floorplan-fault
step equivalence make equivalence
step signoff_early signoff run signoff/suleja_cas.toml --early build/flow/place.def -j 8 --out build/ci/signoff_early

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
