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
  echo "coverage: no testbench binary at $binary"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "coverage: no test given"
  exit 1
fi
rm -rf "$out/run" "$out/annotated"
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
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

failed=0
files=()
for name in "$@"; do
  code=$(cat "$out/run/$name.rc" 2>/dev/null || echo missing)
  result=$(grep -E "^test $name: (PASSED|FAILED)" "$out/run/$name.log" | tail -1)
  [ -n "$result" ] || result="test $name: no result line"
  if [ -s "$out/run/$name.dat" ]; then
    files+=("$out/run/$name.dat")
  else
    result="$result, no coverage file"
  fi
  echo "$result (exit $code)"
  if [ "$code" != "0" ] || [[ "$result" != *PASSED* ]] || [ ! -s "$out/run/$name.dat" ]; then
    failed=$((failed + 1))
  fi
done
[ ${#files[@]} -gt 0 ] || { echo "coverage: no test left a coverage file"; exit 1; }

# ----------------------------------------------------------------------------
# Merge and summarize
# ----------------------------------------------------------------------------
verilator_coverage --write "$out/coverage.dat" "${files[@]}" || exit 1
verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" || exit 1
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/coverage.dat" \
  > "$out/annotate.log" 2>&1 || exit 1

python3 flow/coverage/summarize.py "$out/coverage.info" "$minimum" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}

if [ $failed -ne 0 ]; then
  echo "coverage: $failed of $# tests failed or left no coverage file"
  exit 1
fi
exit "$status"
