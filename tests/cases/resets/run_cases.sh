#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : check_resets.py on small designs
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/resets
out=${1:-build/resets/cases}
mkdir -p "$out"
status=0

netlist() {
  local name=$1 top=$2
  printf '%s\n' rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/reset_local.sv \
    "$cases/$name.sv" > "$out/$name.f"
  rm -f "$out/$name.json"
  TOP=$top RTL_LIST=$out/$name.f OUT=$out/$name.json \
    yosys -q -l "$out/$name.yosys.log" -c flow/resets.tcl
}

expect() {
  local name=$1 code=$2 text=$3
  local output result
  output=$(python3 flow/check_resets.py "$out/$name.json" 2>&1)
  result=$?
  if [ $result -eq "$code" ] && grep -qF -- "$text" <<<"$output"; then
    echo "PASS  $name: exit $result, '$text'"
  else
    echo "FAIL  $name: exit $result (expected $code and '$text')"
    echo "$output"
    status=1
  fi
}

netlist good           resets_good
netlist sampled        resets_sampled
netlist gated          resets_gated
netlist unsynchronized resets_unsynchronized
head -c 4000 "$out/good.json" > "$out/truncated.json"

expect good           0 "0 R1 and 0 R2 violations"
expect sampled        1 "R1 busy pin D samples rst_domain"
expect sampled        1 "R1 count pin D samples rst_domain"
expect sampled        1 "R1 memory memory pin EN samples rst_domain"
expect gated          1 "R2 either_sync.meta bit 0 pin D is driven by \$or of active, pending"
expect unsynchronized 1 "no synchronizer first stage"
expect truncated      1 "cannot read"
expect missing        1 "cannot read"

exit $status
