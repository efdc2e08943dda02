// ============================================================================
// tb_lint.vlt : testbench lint, the design left to its own lint
// ============================================================================

`verilator_config

lint_off -file "*rtl/*"
lint_off -file "*sim/prims/*"

// The host frame package names every record code and cause, and its classes
// are read through handles, which the check misses
lint_off -rule UNUSEDPARAM  -file "*tb/top/host_frame_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/top/host_frame_pkg.sv"
