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
  local name=$1 code=$2 text=$3 waivers=${4:-}
  local output result label=$name
  local options=()
  if [ -n "$waivers" ]; then
    options=(--waivers "$cases/$waivers")
    label="$name with $waivers"
  fi
  output=$(python3 flow/check_resets.py "${options[@]}" "$out/$name.json" 2>&1)
  result=$?
  if [ $result -eq "$code" ] && grep -qF -- "$text" <<<"$output"; then
    echo "PASS  $label: exit $result, '$text'"
  else
    echo "FAIL  $label: exit $result (expected $code and '$text')"
    echo "$output"
    status=1
  fi
}

netlist good           resets_good
netlist sampled        resets_sampled
netlist gated          resets_gated
netlist unsynchronized resets_unsynchronized
netlist lanes          resets_lanes
head -c 4000 "$out/good.json" > "$out/truncated.json"

expect good           0 "0 R1 and 0 R2 violations"
expect sampled        1 "R1 busy pin D samples rst_domain"
expect sampled        1 "R1 count pin D samples rst_domain"
expect sampled        1 "R1 memory memory pin EN samples rst_domain"
expect gated          1 "R2 either_sync.meta bit 0 pin D is driven by \$or of active, pending"
expect unsynchronized 1 "no synchronizer first stage"
expect truncated      1 "cannot read"
expect missing        1 "cannot read"

# Waiver lists
expect sampled 0 "0 R1 and 0 R2 violations, 3 waived"                    waive_all.tsv
expect sampled 0 "waived R1 busy pin D samples rst_domain"               waive_all.tsv
expect sampled 1 "1 R1 and 0 R2 violations, 2 waived"                    waive_some.tsv
expect sampled 1 "stale waiver on line 5"                                waive_stale.tsv
expect sampled 1 "matched by the waivers on lines 2, 5"                  waive_twice.tsv
expect sampled 1 "cannot read waivers $cases/waive_malformed.tsv line 3" waive_malformed.tsv
expect sampled 1 "cannot read waivers"                                   waive_missing.tsv
expect gated   1 "R2 violations cannot be waived"                        waive_r2_rule.tsv
expect gated   1 "matches R2 either_sync.meta bit 0"                     waive_r2_stage.tsv
expect lanes   1 "2 R1 and 0 R2 violations, 2 waived"                    waive_lanes_own.tsv
expect lanes   1 "stale waiver on line 3"                                waive_lanes_crossed.tsv

exit $status
