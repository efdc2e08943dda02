// ============================================================================
// xbar_output.sv : crossbar output of one port and channel
// ============================================================================

module xbar_output
  import xbar_pkg::*;
#(
  parameter bit CHANNEL = 1'b0
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Descriptor from the bus. The registers take it on capture, a register
  // output that drives some 180 enables, and the transfer starts on load.
  input  logic                   capture,
  input  logic                   load,
  input  desc_t                  load_desc,
  input  logic [31:0]            load_word,
  input  logic                   load_stream,
  input  logic [2:0]             load_port,

  // Sink port
  output logic                   out_valid,
  input  logic [2:0]             out_ready,
  output logic                   out_sop,
  output logic                   out_eop,
  output logic [1:0]             out_kind,
  output logic [145:0]           out_desc,
  output logic [31:0]            out_data,

  // Payload of the connected input
  input  logic [PORTS-1:0]       data_valid,
  input  logic [PORTS-1:0][31:0] data_word,
  input  logic [PORTS-1:0]       data_last,
  output logic [PORTS-1:0]       data_pull,
  output logic                   stream_open,

  output logic [2:0]             sink_ready,
  output logic                   done,
  output desc_t                  done_desc
);

  typedef enum logic [1:0] {
    IDLE,
    DESCRIPTOR,
    STREAM,
    WORD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  port;
  logic        last_pulled;
  logic        transfer;
  logic        pull;

  assign transfer  = out_valid && out_ready[out_kind];
  assign done      = transfer && out_eop;
  assign done_desc = desc_t'(out_desc);

  // One beat a cycle while streaming, because the sink keeps its ready bit
  // asserted for the data cycles of a transfer it has started
  assign pull = state == STREAM && !last_pulled && (!out_valid || transfer) && data_valid[port];

  always_comb begin
    data_pull       = '0;
    data_pull[port] = pull;
  end

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:       if (load) state_next = DESCRIPTOR;
      DESCRIPTOR: if (transfer) state_next = out_eop ? IDLE : CHANNEL ? WORD : STREAM;
      STREAM:     if (done) state_next = IDLE;
      WORD:       if (done) state_next = IDLE;
      default:    state_next = IDLE;
    endcase
  end

  // Registered state only, so the input's ready bit does not wait on the
  // sink. The first DW of a transfer may take a cycle more.
  assign stream_open = !CHANNEL && state == STREAM && !last_pulled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= IDLE;
      port        <= '0;
      last_pulled <= 1'b0;
      out_valid   <= 1'b0;
      out_sop     <= 1'b0;
      out_eop     <= 1'b0;
      out_kind    <= '0;
      sink_ready  <= '0;
    end else begin
      state      <= state_next;
      sink_ready <= out_ready;

      if (state == IDLE && load) begin
        out_valid   <= 1'b1;
        out_sop     <= 1'b1;
        out_eop     <= !load_desc.with_data || (!CHANNEL && !load_stream);
        out_kind    <= load_desc.kind;
        port        <= load_port;
        last_pulled <= 1'b0;
      end else if (state == DESCRIPTOR && transfer && !out_eop) begin
        out_sop   <= 1'b0;
        out_valid <= CHANNEL;
        out_eop   <= CHANNEL;
      end else if (pull) begin
        out_valid   <= 1'b1;
        out_eop     <= data_last[port];
        last_pulled <= data_last[port];
      end else if (transfer) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic [31:0] connected_word;

  always_comb begin
    connected_word = '0;
    for (int p = 0; p < PORTS; p++) connected_word |= data_word[p];
  end

  always_ff @(posedge core_clk) begin
    if (capture)                 out_desc <= load_desc;
    if (CHANNEL && capture)      out_data <= load_word;
    else if (pull)                        out_data <= connected_word;
  end

endmodule
