// ============================================================================
// lint.vlt : lint waivers for the downlink lane
// ============================================================================

`verilator_config

// Shared package constants serve other units as well
lint_off -rule UNUSEDPARAM -file "*upf_pkg.sv"
