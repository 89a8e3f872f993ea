// ============================================================================
// lint.vlt : Verilator waivers for io lint runs
// ============================================================================

`verilator_config

// Shared package constants are used by other units, not by every build
lint_off -rule UNUSEDPARAM -file "*upf_pkg.sv"
