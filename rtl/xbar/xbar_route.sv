// ============================================================================
// xbar_route.sv : destination port of one descriptor
// ============================================================================

module xbar_route
  import xbar_pkg::*;
(
  // Only the kind, requester and address route
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                   desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LINKS-1:0][51:0]  window_base,
  input  logic [LINKS-1:0][19:0]  window_mask_low,
  input  logic [LINKS-1:0][31:0]  window_mask_high,
  input  logic [LINKS-1:0]        window_small,
  input  logic [LINKS-1:0]        window_enabled,

  output logic [LINKS-1:0]        hit,
  output logic                    by_window,
  output logic [2:0]              id_port
);

  // Window hits, address bits 63:12 against base where the mask is set.
  // A window below 4 GB compares every high bit. The first hit and the
  // own-port check are taken a stage later.

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      logic [19:0] differ_low;
      logic [31:0] differ_high;
      differ_low  = (desc.address[31:12] ^ window_base[n][19:0]) & window_mask_low[n];
      differ_high = (desc.address[63:32] ^ window_base[n][51:20]) &
                    (window_mask_high[n] | {32{window_small[n]}});
      hit[n] = window_enabled[n] && differ_low == '0 && differ_high == '0;
    end
  end

  // Completions by requester, messages by target, requests by window
  always_comb begin
    by_window = desc.kind != KIND_CPL && !desc.message;
    id_port   = desc.kind == KIND_CPL ? bus_port(desc.requester[15:8]) : bus_port(desc.address[63:56]);
  end

endmodule
