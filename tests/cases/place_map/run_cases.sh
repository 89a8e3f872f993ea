#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : place_map.py on its hand-written cases
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/place_map
status=0

expect() {
  local code=$1 text=$2
  shift 2
  local output result
  output=$(python3 flow/place_map.py "$@" 2>&1)
  result=$?
  if [ $result -eq "$code" ] && grep -qF -- "$text" <<<"$output"; then
    echo "PASS  $*: exit $result, '$text'"
  else
    echo "FAIL  $*: exit $result (expected $code and '$text')"
    echo "$output"
    status=1
  fi
}

expect 0 "downlink 0             3       3  X12-40 Y20-60" "$cases/placed.json"
expect 1 "place_map: 1 logic cells outside their regions" "$cases/placed.json" --regions "$cases/regions.tsv"
expect 0 "place_map: 0 logic cells outside their regions" "$cases/marked.json" --regions "$cases/regions.tsv"
expect 1 "cannot read $cases/truncated.json" "$cases/truncated.json"
expect 1 "cannot read $cases/missing.json" "$cases/missing.json"
expect 1 "no placed cells in $cases/unplaced.json" "$cases/unplaced.json"
expect 1 "the first row must be the header" "$cases/placed.json" --regions "$cases/short_row.tsv"

exit $status
