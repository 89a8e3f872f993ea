#!/usr/bin/env bash
# ============================================================================
# pnr.sh : nextpnr-ecp5 run of one seed with its checks
# ============================================================================
# usage: [FLOORPLAN=flow/floorplan.tsv] pnr.sh SYNTH_JSON LPF SEED OUT_DIR
# The config is kept only when nextpnr and both checks pass, so a failed run
# is never taken for a finished one. FLOORPLAN gives the placer the regions of
# that table, and every constrained cell must then be placed inside its own.

set -u
json=$1
lpf=$2
seed=$3
out=$4
mkdir -p "$out"
rm -f "$out/upf_top.config"
export FLOORPLAN_REPORT="$out/floorplan.txt"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static \
  ${FLOORPLAN:+--pre-place flow/floorplan.py} \
  --json "$json" --lpf "$lpf" --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/upf_top.config.partial" -l "$out/nextpnr.log" >/dev/null 2>&1
status=$?
echo "nextpnr exit $status"

python3 flow/place_map.py "$out/routed.json" "$out/placement.png" ${FLOORPLAN:+--regions "$FLOORPLAN"} || status=1
python3 flow/check_pnr.py "$out/nextpnr.log" "$out/report.json" "$lpf" || status=1
python3 flow/check_crossings.py "$out/nextpnr.log" flow/crossings.tsv || status=1

if [ $status -eq 0 ]; then
  mv "$out/upf_top.config.partial" "$out/upf_top.config"
fi
exit $status
