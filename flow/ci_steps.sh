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

run_step() {
  local name=$1
  shift
  local log="$BUILD/ci/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" >"$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  local listed=0
  grep -q "^$name[[:space:]]" "$known" && listed=1
  if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
    passed=$((passed + 1)); summary+=("PASS   $name ($((SECONDS - start)) s)")
  elif [ $status -ne 0 ] && [ $listed -eq 1 ]; then
    expected=$((expected + 1)); summary+=("XFAIL  $name ($((SECONDS - start)) s): $(grep "^$name[[:space:]]" "$known" | cut -f2-)")
  elif [ $status -eq 0 ]; then
    failed=$((failed + 1)); summary+=("XPASS  $name: passes but is listed as a known failure")
  else
    failed=$((failed + 1)); summary+=("FAIL   $name ($((SECONDS - start)) s, exit $status)")
  fi
}

if [ ! -f "$known" ]; then
  echo "ci: $known is missing"
  exit 1
fi

run_step tools       bash flow/check_tools.sh
run_step pinplan     bash flow/check_pins.sh
run_step lint        make --no-print-directory lint
run_step model-test  make --no-print-directory model-test
run_step unit-io     make --no-print-directory unit-io
run_step unit-table  make --no-print-directory table-unit
run_step unit-meter  make --no-print-directory unit-meter-session
run_step unit-lane   make --no-print-directory lane-unit
run_step mutants     python3 tools/mutate.py run --build "$BUILD"
run_step tb-build    make --no-print-directory tb-build

# The short tests run side by side in one call; each is then judged as a
# step of its own against the known failures.
make --no-print-directory tb-short > "$BUILD/ci/tb-short.log" 2>&1
tail -n 12 "$BUILD/ci/tb-short.log"
for test in $(cat tests/cases/top/short.list); do
  run_step "tb-$test" bash -c "grep -q '^test $test: PASSED' '$BUILD/tb/short/$test.log' && [ \"\$(cat '$BUILD/tb/short/$test.rc')\" = 0 ]"
done
run_step synth       make --no-print-directory synth
run_step pack        make --no-print-directory pack SEED=2

echo
echo "=== summary"
printf '%s\n' "${summary[@]}"
echo "known failures (listed in README.md): $expected"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
