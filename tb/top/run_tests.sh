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

# Tests are named on the command line, or read from a list file after
# --list, one a line with its own plusargs after the name and # comments
tests=()
if [ "${1:-}" = "--list" ]; then
  if [ ! -r "${2:-}" ]; then
    echo "no test list at ${2:-(none given)}"
    echo "0 passed, 1 failed"
    exit 1
  fi
  while IFS= read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [ -n "$line" ] && tests+=("$line")
  done < "$2"
else
  tests=("$@")
fi

if [ ! -x "$binary" ]; then
  echo "no testbench binary at $binary"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ${#tests[@]} -eq 0 ]; then
  echo "no test given"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$logs"

# One process per test, so that a hang or crash costs only that test
run_one() {
  local name=${1%% *}
  local extra=""
  [ "$name" != "$1" ] && extra=${1#* }
  # shellcheck disable=SC2086
  timeout "$limit" "$binary" "+test=$name" $plusargs $extra > "$logs/$name.log" 2>&1
  echo "$?" > "$logs/$name.rc"
}
export -f run_one
export binary logs limit plusargs
printf '%s\n' "${tests[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

passed=0
failed=0
for spec in "${tests[@]}"; do
  name=${spec%% *}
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
