// ============================================================================
// rx_counters.sv : saturating event counters in LUT RAM
// ============================================================================

module rx_counters #(
  parameter int COUNT = 16
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             clear,
  input  logic [COUNT-1:0] event_pulse,
  input  logic [3:0]       read_select,
  output logic [15:0]      read_value
);

  // Each event gathers in a small prescaler, and one adder folds the
  // prescalers into the RAM in turn, together with the event of the folding
  // cycle. A prescaler gathers for the 15 cycles between its turns, so four
  // bits never overflow. A value read lags its events by at most 16 cycles.
  localparam int SLOTS = 16;

  logic [15:0]           memory [SLOTS];
  logic [SLOTS-1:0][3:0] prescale;
  logic [SLOTS-1:0]      fired;
  logic [SLOTS-1:0]      zero;
  logic [3:0]            turn;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) fired[i] = i < COUNT && event_pulse[i % COUNT];
  end

  // The event of the folding cycle enters as the carry
  logic [15:0] stored;
  logic [16:0] sum;
  logic [15:0] folded;
  assign stored = zero[turn] ? 16'h0 : memory[turn];
  assign sum    = 17'(stored) + 17'(prescale[turn]) + 17'(fired[turn]);
  assign folded = sum[16] ? 16'hFFFF : sum[15:0];

  always_ff @(posedge core_clk) begin
    memory[turn] <= folded;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescale   <= '0;
      zero       <= '1;
      turn       <= '0;
      read_value <= '0;
    end else begin
      turn       <= turn + 4'd1;
      read_value <= zero[read_select] ? 16'h0 : memory[read_select];

      for (int i = 0; i < SLOTS; i++) begin
        if (clear || 4'(i) == turn) prescale[i] <= '0;
        else prescale[i] <= prescale[i] + 4'(fired[i]);
      end

      if (clear) zero <= '1;
      else zero[turn] <= 1'b0;
    end
  end

endmodule
