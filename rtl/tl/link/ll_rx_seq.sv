// ============================================================================
// ll_rx_seq.sv : receive sequence check, Ack and Nak requests
// ============================================================================

module ll_rx_seq (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             lk_link_reset,
  input  logic             tx_fc_active,

  // TLP end from the framing
  input  logic             tlp_end,
  input  logic             tlp_frame_ok,
  input  logic             tlp_lcrc_ok,
  input  logic             tlp_nullified,
  input  logic             tlp_space,
  input  logic [11:0]      tlp_sequence,
  input  logic [12:0]      tlp_symbols,

  // One verdict for every TLP end, a cycle later
  output logic             verdict_valid,
  output logic             verdict_accept,

  output logic [1:0][11:0] rx_ack_seq,
  output logic [1:0]       rx_ack_now,
  output logic [1:0]       rx_nak_request,
  output logic             rx_tlp_good,
  output logic             rx_tlp_space,
  output logic [12:0]      rx_tlp_bytes,

  output logic             bad_tlp,
  output logic             duplicate,
  output logic             sequence_gap,
  output logic             nullified
);

  logic [1:0] nak_scheduled;

  // Classification of the TLP that ends now. The next expected number is
  // always one past rx_ack_seq, so one difference gives both tests.
  logic        usable;
  logic        intact;
  logic [11:0] distance;
  logic        in_order;
  logic        behind;
  logic [1:0]  nak_wanted;
  always_comb begin
    usable   = tlp_end && tx_fc_active && !lk_link_reset && !tlp_nullified;
    intact   = tlp_frame_ok && tlp_lcrc_ok;
    distance = rx_ack_seq[tlp_space] - tlp_sequence;
    in_order = distance == 12'hFFF;

    // Up to 2048 numbers behind the next expected one is a duplicate
    behind = distance < 12'd2048;

    // The space bit of a corrupted TLP cannot be trusted, so the Nak goes
    // to both spaces
    nak_wanted = 2'b00;
    if (usable && !intact) nak_wanted = 2'b11;
    if (usable && intact && !in_order && !behind) nak_wanted[tlp_space] = 1'b1;
  end

  // A TLP that ends in a link reset still gets its verdict, a refusal
  always_ff @(posedge core_clk) begin
    if (reset) verdict_valid <= 1'b0;
    else       verdict_valid <= tlp_end;
  end

  always_ff @(posedge core_clk) begin
    if (reset || lk_link_reset) begin
      rx_ack_seq     <= {12'd4095, 12'd4095};
      nak_scheduled  <= '0;
      verdict_accept <= 1'b0;
      rx_ack_now     <= '0;
      rx_nak_request <= '0;
      rx_tlp_good    <= 1'b0;
      rx_tlp_space   <= 1'b0;
      rx_tlp_bytes   <= '0;
      bad_tlp        <= 1'b0;
      duplicate      <= 1'b0;
      sequence_gap   <= 1'b0;
      nullified      <= 1'b0;
    end else begin
      verdict_accept <= usable && intact && in_order;
      rx_ack_now     <= '0;
      rx_tlp_good    <= usable && intact && in_order;
      rx_tlp_space   <= tlp_space;
      rx_tlp_bytes   <= tlp_symbols;
      bad_tlp        <= usable && !intact;
      duplicate      <= usable && intact && !in_order && behind;
      sequence_gap   <= usable && intact && !in_order && !behind;
      nullified      <= tlp_end && tx_fc_active && tlp_nullified;

      if (usable && intact && in_order) begin
        rx_ack_seq[tlp_space]    <= tlp_sequence;
        nak_scheduled[tlp_space] <= 1'b0;
      end
      if (usable && intact && !in_order && behind) rx_ack_now[tlp_space] <= 1'b1;

      // One Nak per error episode of a space
      for (int s = 0; s < 2; s++) begin
        rx_nak_request[s] <= 1'b0;
        if (nak_wanted[s] && !nak_scheduled[s]) begin
          rx_nak_request[s] <= 1'b1;
          nak_scheduled[s]  <= 1'b1;
        end
      end
    end
  end

endmodule
