#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : check_pnr.py on its logged cases
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/pnr
status=0

expect() {
  local name=$1 code=$2 text=$3
  local output result
  output=$(python3 flow/check_pnr.py "$cases/$name.log" "$cases/report.json" "$cases/pins.lpf" 2>&1)
  result=$?
  if [ $result -eq "$code" ] && grep -qF -- "$text" <<<"$output"; then
    echo "PASS  $name: exit $result, '$text'"
  else
    echo "FAIL  $name: exit $result (expected $code and '$text')"
    echo "$output"
    status=1
  fi
}

expect clean          0 "hold: no violation reported by nextpnr"
expect hold_violation 1 "hold: 12 violations reported by nextpnr"
expect truncated      1 "does not end with 'Program finished normally.'"
expect related_clocks 1 'related clocks posedge clk$TRELLIS_IO_IN -> posedge tap[8]'
expect missing        1 "cannot read inputs"

exit $status
