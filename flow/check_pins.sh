#!/usr/bin/env bash
# ============================================================================
# check_pins.sh : committed LPF and pin table against the pin plan
# ============================================================================

set -eu
BUILD=${BUILD:-build}
out="$BUILD/pinplan"
mkdir -p "$out"
python3 tools/pinplan.py --lpf "$out/upf.lpf" --rst "$out/pins.rst"
diff -u constraints/upf.lpf "$out/upf.lpf"
diff -u doc/pins.rst "$out/pins.rst"
echo "pin plan, LPF and pin table agree"
