`verilator_config
// ============================================================================
// bench_off.vlt : keep the testbench and its models out of line coverage
// ============================================================================
coverage_off -file "*tb/*"
