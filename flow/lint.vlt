// ============================================================================
// lint.vlt : Verilator waivers for the full-design lint
// ============================================================================
`verilator_config

// Behavioural models of the ECP5 primitives stand in for vendor cells
lint_off -file "sim/prims/*"

// The crossbar and the MAC are not yet in the top level, so their packages
// are elaborated alone; their own lints (unit-xbar-lint, unit-eth-lint)
// check them in context
lint_off -rule UNUSEDPARAM -file "rtl/xbar/xbar_pkg.sv"
lint_off -rule UNUSEDPARAM -file "rtl/eth/eth_pkg.sv"
