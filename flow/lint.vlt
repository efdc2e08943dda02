// ============================================================================
// lint.vlt : Verilator waivers for the full-design lint
// ============================================================================
`verilator_config

// Behavioural models of the ECP5 primitives stand in for vendor cells
lint_off -file "sim/prims/*"
