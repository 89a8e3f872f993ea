#!/usr/bin/env bash
# ============================================================================
# check_tools.sh : presence and versions of the flow's tools
# ============================================================================

set -u
status=0
for tool in yosys nextpnr-ecp5 ecppack ecpmulti verilator iverilog g++ make python3; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing $tool"
    status=1
  fi
done
yosys -p "help read_slang" >/dev/null 2>&1 || { echo "yosys has no read_slang"; status=1; }
[ -f /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json ] || { echo "missing Trellis database for LFE5U-85F"; status=1; }
exit $status
