#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : the CI test sequence with its known failures
# ============================================================================
# Every step runs, even after a failure. A step listed in
# tests/known_failures.txt is expected to fail and is reported as such; it
# fails the run when it passes, so that the list and the README stay true.

set -u
BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
known=tests/known_failures.txt
passed=0
failed=0
expected=0
summary=()

judge() {
  local name=$1 status=$2 seconds=$3
  local listed=0
  grep -q "^$name[[:space:]]" "$known" && listed=1
  if [ "$status" = 0 ] && [ $listed -eq 0 ]; then
    passed=$((passed + 1)); summary+=("PASS   $name ($seconds s)")
  elif [ "$status" != 0 ] && [ $listed -eq 1 ]; then
    expected=$((expected + 1)); summary+=("XFAIL  $name ($seconds s): $(grep "^$name[[:space:]]" "$known" | cut -f2-)")
  elif [ "$status" = 0 ]; then
    failed=$((failed + 1)); summary+=("XPASS  $name: passes but is listed as a known failure")
  else
    failed=$((failed + 1)); summary+=("FAIL   $name ($seconds s, exit $status)")
  fi
}

run_step() {
  local name=$1
  shift
  local log="$BUILD/ci/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" >"$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  judge "$name" $status $((SECONDS - start))
}

# A background step writes its status when done; a step that never wrote
# one is judged as failed.
background() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$BUILD/ci/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$BUILD/ci/$name.status"
  return $status
}

collect() {
  local name=$1
  echo "=== $name (background)"
  tail -n 25 "$BUILD/ci/$name.log" 2>/dev/null
  judge "$name" $(cat "$BUILD/ci/$name.status" 2>/dev/null || echo "missing 0")
}

if [ ! -f "$known" ]; then
  echo "ci: $known is missing"
  exit 1
fi

run_step tools       bash flow/check_tools.sh

# Long chains
# Synthesis with place and route takes most of the time, so it starts first
# and runs beside the quick steps. Place and route of the committed seed took
# 41 minutes beside other runs (pnr-16) and gets 60, because router1 can run
# on for hours on an image that it cannot route. The testbench build, about
# 4 minutes on three jobs, starts here too.
rm -f "$BUILD"/ci/*.status
( background synth make --no-print-directory synth &&
  { background gatesim-models make --no-print-directory gatesim-models &
    background pack timeout 3600 make --no-print-directory pack; wait; } ) &
implementation=$!
background tb-build make --no-print-directory tb-build &
testbench=$!

# Quick steps
run_step pinplan     bash flow/check_pins.sh
run_step pnr-cases   bash tests/cases/pnr/run_cases.sh
run_step lint        make --no-print-directory lint
run_step resets      make --no-print-directory resets-check
run_step reset-cases make --no-print-directory resets-cases
run_step icarus      make --no-print-directory fourstate-build
run_step model-test  make --no-print-directory model-test
run_step unit-io     make --no-print-directory unit-io
run_step unit-table  make --no-print-directory table-unit
run_step unit-meter  make --no-print-directory unit-meter-session
run_step unit-lane   make --no-print-directory lane-unit
run_step unit-uplink make --no-print-directory uplink-unit
run_step gatesim-units make --no-print-directory gatesim-units
run_step mutants     python3 tools/mutate.py run --build "$BUILD"

# Short top-level tests
# They run side by side in one call; each is then judged as a step of its
# own against the known failures.
wait $testbench
collect tb-build
make --no-print-directory tb-short > "$BUILD/ci/tb-short.log" 2>&1
tail -n 12 "$BUILD/ci/tb-short.log"
for test in $(cat tests/cases/top/short.list); do
  run_step "tb-$test" bash -c "grep -q '^test $test: PASSED' '$BUILD/tb/short/$test.log' && [ \"\$(cat '$BUILD/tb/short/$test.rc')\" = 0 ]"
done

wait $implementation
collect synth
collect gatesim-models
collect pack

echo
echo "=== summary"
printf '%s\n' "${summary[@]}"
echo "known failures (listed in README.md): $expected"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
