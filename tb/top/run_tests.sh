#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : run testbench tests side by side and total them
# ============================================================================
set -u

binary=$1
logs=$2
jobs=$3
limit=$4
plusargs=$5
shift 5

if [ ! -x "$binary" ]; then
  echo "no testbench binary at $binary"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "no test given"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$logs"

# One process per test, so that a hang or crash costs only that test
run_one() {
  local name=$1
  timeout "$limit" "$binary" "+test=$name" $plusargs > "$logs/$name.log" 2>&1
  echo "$?" > "$logs/$name.rc"
}
export -f run_one
export binary logs limit plusargs
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

passed=0
failed=0
for name in "$@"; do
  result=$(grep -E "^test $name: (PASSED|FAILED)" "$logs/$name.log" | tail -1)
  code=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
  if [ "$code" = "0" ] && [[ "$result" == *PASSED ]]; then
    passed=$((passed + 1))
    echo "$result"
  else
    failed=$((failed + 1))
    [ -n "$result" ] || result="test $name: FAILED (exit $code, no result line)"
    echo "$result"
    grep -m 3 "ERROR" "$logs/$name.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
