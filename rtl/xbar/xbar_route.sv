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
  input  logic [2:0]              source_port,

  input  logic [LINKS-1:0][51:0]  window_base,
  input  logic [LINKS-1:0][19:0]  window_mask_low,
  input  logic [LINKS-1:0][31:0]  window_mask_high,
  input  logic [LINKS-1:0]        window_small,
  input  logic [LINKS-1:0]        window_enabled,

  output logic                    found,
  output logic [2:0]              destination
);

  // Window hits, address bits 63:12 against base where the mask is set.
  // A window below 4 GB compares every high bit.
  logic [LINKS-1:0] hit;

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

  logic [2:0] window_port;
  always_comb begin
    window_port = 3'd7;
    for (int n = LINKS - 1; n >= 0; n--) if (hit[n]) window_port = 3'(n);
  end

  // Completions by requester, messages by target, requests by window
  always_comb begin
    if (desc.kind == KIND_CPL)  destination = bus_port(desc.requester[15:8]);
    else if (desc.message)      destination = bus_port(desc.address[63:56]);
    else                        destination = window_port;

    found = destination != 3'd7 && (desc.kind == KIND_CPL || destination != source_port);
  end

endmodule
