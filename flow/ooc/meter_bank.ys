# ============================================================================
# meter_bank.ys : out-of-context synthesis of the meter bank
# ============================================================================

read_slang rtl/common/sync_2ff.sv rtl/meter/meter_bank.sv --top meter_bank
synth_ecp5 -nowidelut -top meter_bank
