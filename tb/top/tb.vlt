// ============================================================================
// tb.vlt : Verilator waivers for the top-level testbench
// ============================================================================

`verilator_config

// The testbench sources set their own time unit, the design's do not
lint_off -rule TIMESCALEMOD

// One package holds the model's code tables class
lint_off -rule DECLFILENAME -file "*tb/top/link_code_pkg.sv"


// Read through a class handle, which the check misses
lint_off -rule UNUSEDSIGNAL -file "*tb/top/link_code_pkg.sv" -match "*Signal is not used: '*coded'"

// The register map names every receive counter, not only those a test reads
lint_off -rule UNUSEDPARAM -file "*tb/top/register_map_pkg.sv" -match "*'RX_*"

// Fields of a sent TLP, read through its handle in the link model
lint_off -rule UNUSEDSIGNAL -file "*tb/top/card_tlp.sv"

// Integer indices and counters of which only the low bits matter
lint_off -rule UNUSEDSIGNAL -file "*tb/top/*" -match "Bits of *"

// Card outputs are delayed by a per-edge skew, drift and jitter that may be zero
lint_off -rule ZERODLY -file "*tb/top/slot_card_model.sv"

// The back-to-back model test has no slot sideband
lint_off -rule PINCONNECTEMPTY -file "*tb/top/tb_card_pair.sv"

// One compiled copy of the card model for all five instances, which keeps
// the build time down
no_inline -module "slot_card_model"

// ============================================================================
// Gate-level build
// ============================================================================
// The installed ECP5 cell library includes its flip-flop and I/O wrappers
// twice, has specify blocks and compares strings of unequal width
lint_off -rule MODDUP      -file "*/ecp5/*"
lint_off -rule SPECIFYIGN  -file "*/ecp5/*"
lint_off -rule WIDTHEXPAND -file "*/ecp5/*"
lint_off -rule INITIALDLY  -file "*/ecp5/*"
lint_off -rule PINMISSING  -file "*/ecp5/*"

// Yosys leaves unused cell pins unconnected (TRELLIS_FF M, CE under CEMUX
// "1", DELAYF CFLAG, the JTAGG pins that the model drives by tasks)
lint_off -rule PINMISSING  -file "*/rootcard_gate.v"
