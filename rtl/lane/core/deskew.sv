// ============================================================================
// deskew.sv : per-lane FIFOs aligned on a COM boundary
// ============================================================================

module deskew
  import lane_pkg::*;
#(
  parameter int DEPTH    = 8,
  parameter int MAX_LEAD = 3
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  enable,
  input  logic [2:0]            in_valid,
  input  rx_symbol_t [2:0]      in_symbol,
  output logic [2:0]            in_ready,
  output logic                  out_valid,
  output rx_symbol_t [2:0]      out_symbol,
  output logic                  locked,
  output logic                  skew_error
);

  localparam int PW = $clog2(DEPTH);

  // Lane FIFOs
  // Each entry carries its own COM flag, worked out as it is written, so
  // the boundary search starts from the RAM rather than from a compare.
  typedef struct packed {
    logic       com;
    rx_symbol_t symbol;
  } entry_t;

  logic [PW:0]      write_pointer [3];
  logic [PW:0]      read_pointer [3];
  logic [2:0]       empty;
  logic [2:0]       full;
  entry_t [2:0]     head_entry;
  rx_symbol_t [2:0] head;
  logic [2:0]       head_com;
  logic [2:0]       head_other;
  logic [2:0]       pop;
  logic [2:0]       leading;
  logic [PW:0]      level [3];
  logic [PW:0]      lowest;
  logic [2:0]       leading_held;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      empty[l]      = write_pointer[l] == read_pointer[l];
      full[l]       = write_pointer[l] == {~read_pointer[l][PW], read_pointer[l][PW-1:0]};
      head_com[l]   = head_entry[l].com;
      head_other[l] = !head_com[l] && !head[l].error;
      in_ready[l]   = !full[l];
      level[l]      = write_pointer[l] - read_pointer[l];
    end

    lowest = level[0];
    for (int l = 1; l < 3; l++) if (level[l] < lowest) lowest = level[l];
    for (int l = 0; l < 3; l++) leading[l] = level[l] - lowest > (PW + 1)'(MAX_LEAD);
  end

  for (genvar l = 0; l < 3; l++) begin : g_lane
    (* ram_style = "distributed" *) entry_t memory [DEPTH];

    always_ff @(posedge core_clk) begin
      if (in_valid[l] && !full[l])
        memory[write_pointer[l][PW-1:0]] <= '{com: is_com(in_symbol[l]), symbol: in_symbol[l]};
    end

    assign head_entry[l] = memory[read_pointer[l][PW-1:0]];
    assign head[l]       = head_entry[l].symbol;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_pointer[l] <= '0;
        read_pointer[l]  <= '0;
      end else begin
        if (in_valid[l] && !full[l]) write_pointer[l] <= write_pointer[l] + 1'b1;
        if (!enable)                 read_pointer[l]  <= write_pointer[l];
        else if (pop[l])             read_pointer[l]  <= read_pointer[l] + 1'b1;
      end
    end
  end

  // Boundary search
  // A lane waits at the first symbol after a COM that is not itself a COM.
  // Every ordered set that is not a COM run has such a boundary at the same
  // column on all lanes, so the lanes are aligned when all three wait. Once
  // all three wait, a lane more than MAX_LEAD symbols ahead of the lowest
  // gives up its boundary, because the others have missed that one and will
  // wait at the next, one training set later. Judging only when all three
  // wait keeps a lane exactly MAX_LEAD ahead from giving up its boundary in
  // the cycle that the others arrive. The lead is registered, so the
  // judgement falls in the second cycle of the wait, when nothing has
  // popped since the first.
  logic [2:0] after_com;
  logic [2:0] waiting;
  logic       all_waiting;
  logic       all_waited;
  logic       judged;
  logic       all_ready;
  logic       mixed;

  always_comb begin
    waiting     = ~empty & after_com & ~head_com;
    all_waiting = &waiting;
    all_ready   = ~|empty;
    mixed       = |head_com && |head_other;
    if (!enable)          pop = '0;
    else if (locked)      pop = all_ready ? 3'b111 : 3'b000;
    else if (all_waiting) pop = judged ? leading_held : 3'b000;
    else                  pop = ~empty & (~waiting | full);
  end

  assign judged = all_waiting && all_waited;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      all_waited   <= 1'b0;
      leading_held <= '0;
    end else begin
      all_waited   <= enable && !locked && all_waiting && !judged;
      leading_held <= leading;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      after_com  <= '0;
      locked     <= 1'b0;
      skew_error <= 1'b0;
      out_valid  <= 1'b0;
      out_symbol <= '0;
    end else begin
      skew_error <= 1'b0;
      out_valid  <= 1'b0;
      if (!enable) begin
        after_com <= '0;
        locked    <= 1'b0;
      end else if (locked) begin
        if (all_ready) begin
          out_valid  <= 1'b1;
          out_symbol <= head;
          if (mixed) begin
            skew_error <= 1'b1;
            locked     <= 1'b0;
            after_com  <= '0;
          end
        end else if (|full) begin
          skew_error <= 1'b1;
          locked     <= 1'b0;
          after_com  <= '0;
        end
      end else if (judged && leading_held == '0) begin
        locked <= 1'b1;
      end else begin
        for (int l = 0; l < 3; l++) begin
          if (pop[l]) after_com[l] <= head_com[l];
        end
      end
    end
  end

endmodule
