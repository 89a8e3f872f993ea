#!/usr/bin/env bash
# ============================================================================
# run_coverage.sh : line coverage of the RTL from the testbench
# ============================================================================
set -u

binary=$1
out=$2
jobs=$3
limit=$4
minimum=$5
plusargs=$6
shift 6

if [ ! -x "$binary" ]; then
  echo "coverage: FAIL, no testbench binary at $binary"
  exit 1
fi

# A test named twice would run twice into one coverage file
names=()
for name in "$@"; do
  [[ " ${names[*]-} " == *" $name "* ]] || names+=("$name")
done
if [ ${#names[@]} -eq 0 ]; then
  echo "coverage: FAIL, no test given"
  exit 1
fi
rm -rf "$out/run" "$out/annotated" "$out/coverage.dat" "$out/coverage.info" "$out/summary.txt" \
  "$out/uncovered.txt"
mkdir -p "$out/run"

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
# Each test writes its own coverage file, so that tests run side by side
# never write one file at once. Memory is capped at 8 GB a test, because a
# runaway scoreboard otherwise takes the whole machine.
run_one() {
  local name=$1
  ulimit -v 8388608
  timeout "$limit" "$binary" "+test=$name" "+verilator+coverage+file+$out/run/$name.dat" $plusargs \
    > "$out/run/$name.log" 2>&1
  echo "$?" > "$out/run/$name.rc"
}
export -f run_one
export binary out limit plusargs
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

failed=0
missing=0
files=()
for name in "${names[@]}"; do
  code=$(cat "$out/run/$name.rc" 2>/dev/null || echo missing)
  result=$(grep -E "^test $name: (PASSED|FAILED)" "$out/run/$name.log" 2>/dev/null | tail -1)
  [ -n "$result" ] || result="test $name: no result line"
  if [ -s "$out/run/$name.dat" ]; then
    files+=("$out/run/$name.dat")
  else
    result="$result, no coverage file"
    missing=$((missing + 1))
  fi
  echo "$result (exit $code)"
  if [ "$code" != "0" ] || [[ "$result" != *PASSED* ]]; then
    failed=$((failed + 1))
  fi
done
[ ${#files[@]} -gt 0 ] || { echo "coverage: FAIL, no test left a coverage file"; exit 1; }

# ----------------------------------------------------------------------------
# Merge and summarize
# ----------------------------------------------------------------------------
verilator_coverage --write "$out/coverage.dat" "${files[@]}" || exit 1
verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" || exit 1
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/coverage.dat" \
  > "$out/annotate.log" 2>&1 || exit 1

python3 flow/coverage/summarize.py "$out/coverage.info" "$minimum" "$out/uncovered.txt" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}

# The verdict line must be there whatever the summarizer's exit status
verdict=$(grep -E '^coverage: (PASS|FAIL), [0-9]+\.[0-9] % of RTL lines' "$out/summary.txt")
if [ -z "$verdict" ]; then
  echo "coverage: FAIL, the summary of $out/coverage.info cannot be parsed"
  exit 1
fi

# A test without its coverage file leaves the figure too low, and a failing
# test leaves it unproven, so either fails the run after the figure is shown
if [ $missing -ne 0 ]; then
  echo "coverage: FAIL, $missing of ${#names[@]} tests left no coverage file"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "coverage: FAIL, $failed of ${#names[@]} tests failed"
  exit 1
fi
exit "$status"
