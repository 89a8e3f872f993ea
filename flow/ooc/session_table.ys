# ============================================================================
# session_table.ys : out-of-context synthesis of the session table
# ============================================================================

read_slang rtl/common/sync_2ff.sv rtl/session/session_table.sv --top session_table
synth_ecp5 -nowidelut -top session_table
