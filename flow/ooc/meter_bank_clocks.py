# ============================================================================
# meter_bank_clocks.py : out-of-context clock target, a third above the card
# ============================================================================

# clk_core, 90 MHz on the card
ctx.addClock("clk_core", 120)
