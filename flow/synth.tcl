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

# Every reset synchronizer and unit reset flip-flop stays a cell of its own.
# Merged, the four lanes' identical synchronizers became one pair of
# flip-flops whose reset crossed the die into every lane's logic (5.1 ns of
# routing in one clk_core path). A unit reset is the one-bit `stages` of
# reset_local, and each is counted here to be found again after mapping.
yosys select -assert-min 20 w:*stages %ci1 t:\$aldff %i
yosys setattr -set keep 1 w:*stages %ci1 t:\$aldff %i
yosys select -assert-min 10 w:*stages s:1 %i %ci1 t:\$aldff %i
set unit_resets [scan [yosys tee -q -s result.string select -count w:*stages s:1 %i %ci1 t:\$aldff %i] %d]

# Synchronizer flip-flops stay cells of their own too. The bus stages, the
# meters and the sessions each take rst_core through a sync_2ff, and merged
# they would again share one copy across the die.
yosys select -assert-min 100 w:* a:ASYNC_REG %i %ci1 t:\$aldff %i
yosys setattr -set keep 1 w:* a:ASYNC_REG %i %ci1 t:\$aldff %i

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# Wide-LUT muxes are left out because they cost placement freedom across the
# die more than they save in LUTs here.
yosys synth_ecp5 -top $top -nowidelut -json $out

# One flip-flop for every unit reset, none merged into another
yosys select -assert-count $unit_resets w:*stages s:1 %i %ci1:+TRELLIS_FF\[Q\] t:TRELLIS_FF %i

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
yosys tee -o [file dirname $out]/$top.stat stat
