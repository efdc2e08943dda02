// ============================================================================
// xbar_regs.sv : crossbar windows, status and drop counters
// ============================================================================

module xbar_regs
  import xbar_pkg::*;
#(
  parameter int COUNTERS = 6
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // Register block
  input  logic                          reg_sel,
  input  logic                          reg_write,
  input  logic [5:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  input  logic [LINKS-1:0]              link_up,
  input  logic [COUNTERS-1:0]           count_event,

  output logic [LINKS-1:0][51:0]        window_base,
  output logic [LINKS-1:0][19:0]        window_mask_low,
  output logic [LINKS-1:0][31:0]        window_mask_high,
  output logic [LINKS-1:0]              window_small,
  output logic [LINKS-1:0]              window_enabled
);

  localparam logic [5:0] XB_CONTROL   = 6'h00;
  localparam logic [5:0] XB_STATUS    = 6'h01;
  localparam logic [5:0] WINDOW_FIRST = 6'h04;
  localparam logic [5:0] WINDOW_LAST  = 6'h17;
  localparam logic [5:0] COUNT_FIRST  = 6'h18;

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  typedef enum logic [1:0] {IDLE, GATHER, ANSWER, SPACE} access_t;

  access_t access;
  logic    start;
  logic    write;
  logic    window_word;

  assign start       = access == IDLE && reg_sel;
  assign write       = start && reg_write;
  assign window_word = reg_addr >= WINDOW_FIRST && reg_addr <= WINDOW_LAST;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access  <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access == GATHER;
      unique case (access)
        IDLE:    if (start) access <= GATHER;
        GATHER:  access <= ANSWER;
        ANSWER:  access <= SPACE;
        default: if (!reg_sel) access <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================
  // Each window word sits at 10h + 10h x n + 4 x field, fields base low,
  // base high, size low and size high. The mask of a power-of-two size is
  // the complement of size minus one, taken once at the write.
  logic [4:0]  window_index;
  logic [2:0]  window_number;
  logic [1:0]  window_field;
  logic [31:0] size_value;
  logic [31:0] size_less_one;
  logic        size_zero;

  assign window_index  = 5'(reg_addr - WINDOW_FIRST);
  assign window_number = window_index[4:2];
  assign window_field  = window_index[1:0];
  assign size_value    = window_field == 2'd2 ? {reg_wdata[31:12], 12'h0} : reg_wdata;
  assign size_less_one = size_value - 32'd1;
  assign size_zero     = size_value == 32'd0;

  logic [LINKS-1:0] low_zero;
  logic [LINKS-1:0] high_zero;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_base      <= '0;
      window_mask_low  <= '0;
      window_mask_high <= '0;
      low_zero         <= '1;
      high_zero        <= '1;
    end else if (write && window_word) begin
      for (int n = 0; n < LINKS; n++) begin
        if (window_number == 3'(n)) begin
          unique case (window_field)
            2'd0: window_base[n][19:0]  <= reg_wdata[31:12];
            2'd1: window_base[n][51:20] <= reg_wdata;
            2'd2: begin
              window_mask_low[n] <= ~size_less_one[31:12];
              low_zero[n]        <= size_zero;
            end
            default: begin
              window_mask_high[n] <= ~size_less_one;
              high_zero[n]        <= size_zero;
            end
          endcase
        end
      end
    end
  end

  assign window_small   = high_zero;
  assign window_enabled = ~(low_zero & high_zero);

  // Read-back copy of the window words in block RAM. The RAM keeps its
  // content through a reset, so a word reads zero until it is written again.
  (* ram_style = "block" *) logic [31:0] shadow [32];
  logic [31:0] shadow_word;
  logic [19:0] written;
  logic        written_word;

  always_ff @(posedge core_clk) begin
    if (write && window_word) shadow[reg_addr[4:0]] <= window_field[0] ? reg_wdata : {reg_wdata[31:12], 12'h0};
    if (start) shadow_word <= shadow[reg_addr[4:0]];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written      <= '0;
      written_word <= 1'b0;
    end else begin
      if (write && window_word) written[window_index] <= 1'b1;
      if (start) written_word <= !reg_write && window_word && written[window_index];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // 16 bits, saturating, cleared by a reset and by XB_CONTROL[0]
  logic                      counters_clear;
  logic [COUNTERS-1:0][15:0] count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) counters_clear <= 1'b1;
    else             counters_clear <= write && reg_addr == XB_CONTROL && reg_wdata[0];
  end

  // Events are registered first and counted a cycle late
  logic [COUNTERS-1:0] counted;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) counted <= '0;
    else             counted <= count_event;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (counters_clear)                  count[i] <= '0;
      else if (counted[i] && ~&count[i])   count[i] <= count[i] + 16'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] register_word;
  logic        register_pick;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_word <= '0;
      register_pick <= 1'b0;
    end else if (start) begin
      register_pick <= !reg_write;
      register_word <= '0;
      if (reg_addr == XB_STATUS) register_word <= 32'(link_up);
      for (int i = 0; i < COUNTERS; i++)
        if (reg_addr == COUNT_FIRST + 6'(i)) register_word <= 32'(count[i]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                            reg_rdata <= '0;
    else if (access == GATHER && register_pick) reg_rdata <= register_word | (written_word ? shadow_word : '0);
    else                                        reg_rdata <= '0;
  end

endmodule
