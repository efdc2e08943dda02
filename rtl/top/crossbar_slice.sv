// ============================================================================
// crossbar_slice.sv : register stage of one crossbar port channel
// ============================================================================

module crossbar_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // source side
  input  logic         in_valid,
  output logic [2:0]   in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [1:0]   in_kind,
  input  logic [145:0] in_desc,
  input  logic [31:0]  in_data,

  // sink side
  output logic         out_valid,
  input  logic [2:0]   out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [1:0]   out_kind,
  output logic [145:0] out_desc,
  output logic [31:0]  out_data
);

  // A descriptor is taken only into an empty stage, on the sink's ready bits
  // of a cycle in which the stage presented nothing, so those bits already
  // show the room of every earlier transfer. The spare word behind the head
  // therefore only ever holds a data cycle, and it keeps the source's ready
  // bit up through a transfer whose sink holds its own.
  logic        push;
  logic        pop;
  logic        head_free;
  logic        spare_valid;
  logic        spare_eop;
  logic [31:0] spare_data;
  logic        spare_valid_next;
  logic        out_valid_next;
  logic        transfer;
  logic        transfer_next;
  logic [1:0]  transfer_kind;
  logic [1:0]  transfer_kind_next;

  assign push      = in_valid && in_kind != 2'd3 && in_ready[in_kind];
  assign pop       = out_valid && out_kind != 2'd3 && out_ready[out_kind];
  assign head_free = !out_valid || pop;

  always_comb begin
    out_valid_next     = head_free ? spare_valid || push : 1'b1;
    spare_valid_next   = head_free ? spare_valid && push : spare_valid || push;
    transfer_next      = push ? !in_eop : transfer;
    transfer_kind_next = push && in_sop ? in_kind : transfer_kind;
  end

  // Head and spare
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid     <= 1'b0;
      out_sop       <= 1'b0;
      out_eop       <= 1'b0;
      out_kind      <= '0;
      spare_valid   <= 1'b0;
      spare_eop     <= 1'b0;
      transfer      <= 1'b0;
      transfer_kind <= '0;
    end else begin
      out_valid     <= out_valid_next;
      spare_valid   <= spare_valid_next;
      transfer      <= transfer_next;
      transfer_kind <= transfer_kind_next;

      if (head_free && spare_valid) begin
        out_sop <= 1'b0;
        out_eop <= spare_eop;
      end else if (head_free && push) begin
        out_sop  <= in_sop;
        out_eop  <= in_eop;
        out_kind <= in_kind;
      end

      if (push && (spare_valid || !head_free)) spare_eop <= in_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free && spare_valid)               out_data <= spare_data;
    else if (head_free && push && !in_sop)      out_data <= in_data;
    if (head_free && !spare_valid && push && in_sop) out_desc <= in_desc;
    if (push && (spare_valid || !head_free))    spare_data <= in_data;
  end

  // Ready bits
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_ready <= '0;
    end else if (transfer_next) begin
      in_ready <= (3'b001 << transfer_kind_next) & {3{!spare_valid_next}};
    end else begin
      in_ready <= out_ready & {3{!out_valid && !spare_valid && !push}};
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk) begin
    if (core_rst_n && push) begin
      assert (!(spare_valid && !head_free))
        else $error("crossbar_slice: cycle taken with head and spare full");
      assert (!in_sop || (!out_valid && !spare_valid))
        else $error("crossbar_slice: descriptor taken into a stage that is not empty");
      assert (in_sop || transfer)
        else $error("crossbar_slice: data cycle taken outside a transfer");
    end
    if (core_rst_n && push && (spare_valid || !head_free)) begin
      assert (!in_sop) else $error("crossbar_slice: descriptor taken into the spare word");
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
