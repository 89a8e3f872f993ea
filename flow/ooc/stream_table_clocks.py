# ============================================================================
# stream_table_clocks.py : out-of-context clock targets, a third above the card
# ============================================================================

# clk_core, 90 MHz on the card
ctx.addClock("clk_core", 120)

# clk_sram and its phase copy, 150 MHz on the card
ctx.addClock("clk_sram", 200)
ctx.addClock("clk_sram_ph", 200)
