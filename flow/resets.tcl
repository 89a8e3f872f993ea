# ============================================================================
# resets.tcl : generic flat netlist for the reset check
# ============================================================================

set top      $::env(TOP)
set rtl_list $::env(RTL_LIST)
set out      $::env(OUT)

yosys read_slang -D SYNTHESIS -f $rtl_list --top $top
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_clean
yosys write_json $out
