// ============================================================================
// lint.vlt : Verilator waivers for the full-design lint
// ============================================================================
`verilator_config

// Behavioural models of the ECP5 primitives stand in for vendor cells
lint_off -file "sim/prims/*"

// The crossbar is not yet in the top level, so its package is elaborated
// alone; its own lint (unit-xbar-lint) checks it in context
lint_off -rule UNUSEDPARAM -file "rtl/xbar/xbar_pkg.sv"
