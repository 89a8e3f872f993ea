# ============================================================================
# synth.tcl : Yosys synthesis of the card for the LFE5U-85F
# ============================================================================

set top      $::env(TOP)
set rtl_list $::env(RTL_LIST)
set out      $::env(OUT)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
yosys read_slang -D SYNTHESIS -f $rtl_list --top $top

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# Wide-LUT muxes are left out because they cost placement freedom across the
# die more than they save in LUTs here.
yosys synth_ecp5 -top $top -nowidelut -json $out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
yosys tee -o [file dirname $out]/$top.stat stat
