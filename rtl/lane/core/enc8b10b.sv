// ============================================================================
// enc8b10b.sv : 8b/10b encoder with running disparity
// ============================================================================

module enc8b10b
  import lane_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       advance,
  input  logic       k,
  input  logic [7:0] data,
  output logic [9:0] code
);

  logic positive;

  // Code group for a given running disparity. A code group leaves the
  // disparity as it found it when it is balanced and flips it otherwise.
  function automatic logic [10:0] encode(input logic control, input logic [7:0] value,
                                         input logic from_positive);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic       six_flip;
    logic [5:0] six_out;
    logic       middle;
    logic [3:0] four;
    logic       four_flip;
    logic [3:0] four_out;
    logic       next_positive;

    x = value[4:0];
    y = value[7:5];

    // 5b/6b
    six      = (control && x == 5'd28) ? SIX_K28_MINUS : six_minus(x);
    six_flip = ones6(six) != 3'd3 || six == 6'b111000;
    six_out  = (from_positive && six_flip) ? ~six : six;
    middle   = (ones6(six) != 3'd3) ? ~from_positive : from_positive;

    // 3b/4b
    if (control) begin
      four      = four_k_minus(y);
      four_flip = 1'b1;
    end else begin
      four      = four_minus(y, y == 3'd7 && alternate_seven(x, middle));
      four_flip = ones4(four) != 3'd2 || four == 4'b1100;
    end
    four_out      = (middle && four_flip) ? ~four : four;
    next_positive = (ones4(four) != 3'd2) ? ~middle : middle;

    // Wire order: a in bit 0, j in bit 9
    return {next_positive, four_out[0], four_out[1], four_out[2], four_out[3],
            six_out[0], six_out[1], six_out[2], six_out[3], six_out[4], six_out[5]};
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      positive <= 1'b0;
      code     <= '0;
    end else if (advance) begin
      {positive, code} <= encode(k, data, positive);
    end
  end

endmodule
