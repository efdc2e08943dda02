// ============================================================================
// rx_credits.sv : receive credit limits advertised to the card
// ============================================================================

module rx_credits #(
  // Per channel and kind (posted, non-posted, completion); 0 is infinite
  parameter logic [1:0][2:0][7:0]  INIT_HEADER = {8'd1, 8'd1, 8'd1, 8'd32, 8'd32, 8'd32},
  parameter logic [1:0][2:0][11:0] INIT_DATA   = {12'd1, 12'd1, 12'd1, 12'd256, 12'd0, 12'd512}
) (
  input  logic                    core_clk,
  input  logic                    reset,
  input  logic                    lk_link_reset,

  // VC0 entry gone to the crossbar
  input  logic                    queue_return,
  input  logic [1:0]              queue_kind,
  input  logic [4:0]              queue_data,

  // TLP dropped at ingress
  input  logic                    drop_return,
  input  logic                    drop_vc,
  input  logic [1:0]              drop_kind,
  input  logic [8:0]              drop_data,

  // VC1 posted TLP released, VC1 request answered
  input  logic                    vc1_posted_return,
  input  logic                    vc1_request_return,

  output logic [1:0][2:0]         rx_finite,
  output logic [1:0][2:0][7:0]    rx_limit_header,
  output logic [1:0][2:0][11:0]   rx_limit_data,
  output logic [1:0][2:0]         rx_limit_moved,

  // The limit of one type for the DLLP content of the transmit half, valid
  // while the adder leaves the multiplexer free
  input  logic [2:0]              tx_limit_type,
  output logic [7:0]              rx_chosen_header,
  output logic [11:0]             rx_chosen_data,
  output logic                    rx_chosen_free
);

  // Limit being moved, [v][k] at bit 3v + k
  logic [5:0] update_limit;
  logic [8:0] update_data;

  // A type is finite when either field is, and its limit moves only then
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 3; k++) begin
        rx_finite[v][k]      = INIT_HEADER[v][k] != 8'd0 || INIT_DATA[v][k] != 12'd0;
        rx_limit_moved[v][k] = update_limit[3 * v + k]
                               && (INIT_HEADER[v][k] != 8'd0 || (INIT_DATA[v][k] != 12'd0 && k != 1));
      end
    end
  end

  // ==========================================================================
  // Returns waiting for the adder
  // ==========================================================================
  // One adder serves every limit, so a return waits in its own register
  // until it is taken. The queue comes first, then drops, then VC1. The
  // return taken is registered, with its limit as a one-hot select, and
  // added in the next cycle, to keep the choice out of the adder path.
  logic       queue_waiting;
  logic [1:0] queue_waiting_kind;
  logic [4:0] queue_waiting_data;
  logic       drop_waiting;
  logic       drop_waiting_vc;
  logic [1:0] drop_waiting_kind;
  logic [8:0] drop_waiting_data;
  logic       posted_waiting;
  logic       request_waiting;

  logic       take_queue;
  logic       take_drop;
  logic       take_posted;
  logic       take_request;
  assign take_queue   = queue_waiting;
  assign take_drop    = drop_waiting && !queue_waiting;
  assign take_posted  = posted_waiting && !queue_waiting && !drop_waiting;
  assign take_request = request_waiting && !queue_waiting && !drop_waiting && !posted_waiting;

  logic       chosen_vc;
  logic [1:0] chosen_kind;
  logic [8:0] chosen_data;
  always_comb begin
    chosen_vc   = 1'b1;
    chosen_kind = 2'd1;
    chosen_data = '0;
    if (take_queue) begin
      chosen_vc   = 1'b0;
      chosen_kind = queue_waiting_kind;
      chosen_data = 9'(queue_waiting_data);
    end else if (take_drop) begin
      chosen_vc   = drop_waiting_vc;
      chosen_kind = drop_waiting_kind;
      chosen_data = drop_waiting_data;
    end else if (take_posted) begin
      chosen_kind = 2'd0;
      chosen_data = 9'd1;
    end
  end


  // ==========================================================================
  // Limits
  // ==========================================================================
  // One multiplexer serves the adder and, while the adder leaves it free,
  // the DLLP content of the transmit half
  logic [7:0]  header_before;
  logic [11:0] data_before;
  logic [7:0]  header_sum;
  logic [11:0] data_sum;
  logic [5:0]  selected;
  logic [5:0][7:0]  header_masked;
  logic [5:0][11:0] data_masked;

  assign rx_chosen_free = update_limit == '0;
  assign selected       = rx_chosen_free ? 6'(1) << tx_limit_type : update_limit;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 3; k++) begin
        header_masked[3 * v + k] = selected[3 * v + k] ? rx_limit_header[v][k] : 8'd0;
        data_masked[3 * v + k]   = selected[3 * v + k] ? rx_limit_data[v][k] : 12'd0;
      end
    end
  end

  assign header_before = header_masked[0] | header_masked[1] | header_masked[2] | header_masked[3]
                         | header_masked[4] | header_masked[5];
  assign data_before   = data_masked[0] | data_masked[1] | data_masked[2] | data_masked[3]
                         | data_masked[4] | data_masked[5];
  assign header_sum       = header_before + 8'd1;
  assign data_sum         = data_before + 12'(update_data);
  assign rx_chosen_header = header_before;
  assign rx_chosen_data   = data_before;

  always_ff @(posedge core_clk) begin
    if (reset || lk_link_reset) begin
      rx_limit_header    <= INIT_HEADER;
      rx_limit_data      <= INIT_DATA;
      queue_waiting      <= 1'b0;
      queue_waiting_kind <= '0;
      queue_waiting_data <= '0;
      drop_waiting       <= 1'b0;
      drop_waiting_vc    <= 1'b0;
      drop_waiting_kind  <= '0;
      drop_waiting_data  <= '0;
      posted_waiting     <= 1'b0;
      request_waiting    <= 1'b0;
      update_limit       <= '0;
      update_data        <= '0;
    end else begin
      // An infinite advertisement keeps its limit at zero. Non-posted TLPs
      // carry no payload, so their data limits keep their reset values.
      for (int v = 0; v < 2; v++) begin
        for (int k = 0; k < 3; k++) begin
          if (update_limit[3 * v + k]) begin
            if (INIT_HEADER[v][k] != 8'd0)         rx_limit_header[v][k] <= header_sum;
            if (INIT_DATA[v][k] != 12'd0 && k != 1) rx_limit_data[v][k]   <= data_sum;
          end
        end
      end

      update_limit <= '0;
      if (queue_waiting || drop_waiting || posted_waiting || request_waiting)
        update_limit[3 * chosen_vc + chosen_kind] <= 1'b1;
      update_data <= chosen_data;

      queue_waiting   <= queue_return || (queue_waiting && !take_queue);
      drop_waiting    <= drop_return || (drop_waiting && !take_drop);
      posted_waiting  <= vc1_posted_return || (posted_waiting && !take_posted);
      request_waiting <= vc1_request_return || (request_waiting && !take_request);
      if (queue_return) begin
        queue_waiting_kind <= queue_kind;
        queue_waiting_data <= queue_data;
      end
      if (drop_return) begin
        drop_waiting_vc   <= drop_vc;
        drop_waiting_kind <= drop_kind;
        drop_waiting_data <= drop_data;
      end
    end
  end

`ifndef SYNTHESIS
  // The sources return far less often than once a cycle, so a return
  // never finds its own earlier one still waiting
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk) begin
    if (!reset && !lk_link_reset)
      assert (!(queue_return && queue_waiting && !take_queue)
              && !(drop_return && drop_waiting && !take_drop)
              && !(vc1_posted_return && posted_waiting && !take_posted)
              && !(vc1_request_return && request_waiting && !take_request))
        else $error("rx_credits: a credit return was lost");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
