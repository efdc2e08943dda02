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

  // 5b/6b table
  // The negative form of each value with its balance, worked out once at
  // elaboration. A sub-block is complemented after a positive disparity when
  // it is unbalanced, and for D.07.
  function automatic logic [7:0] six_entry(input logic [4:0] value);
    logic [5:0] form;
    form = six_minus(value);
    return {ones6(form) != 3'd3, ones6(form) != 3'd3 || form == 6'b111000, form};
  endfunction

  logic [4:0] x;
  logic [2:0] y;
  logic       k28;
  logic [5:0] six;
  logic       six_unbalanced;
  logic       six_flip;
  logic [5:0] six_out;
  logic       middle;
  logic [3:0] four;
  logic       four_unbalanced;
  logic       four_flip;
  logic [3:0] four_out;

  always_comb begin
    x = data[4:0];
    y = data[7:5];

    // 5b/6b
    k28 = k && x == 5'd28;
    {six_unbalanced, six_flip, six} = k28 ? {2'b11, SIX_K28_MINUS} : six_entry(x);
    six_out = six ^ {6{positive && six_flip}};
    middle  = positive ^ six_unbalanced;

    // 3b/4b, every K form is complemented after a positive disparity
    if (k) begin
      four            = four_k_minus(y);
      four_flip       = 1'b1;
      four_unbalanced = ones4(four) != 3'd2;
    end else begin
      four            = four_minus(y, y == 3'd7 && alternate_seven(x, middle));
      four_flip       = ones4(four) != 3'd2 || four == 4'b1100;
      four_unbalanced = ones4(four) != 3'd2;
    end
    four_out = four ^ {4{middle && four_flip}};
  end

  // Wire order: a in bit 0, j in bit 9
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      positive <= 1'b0;
      code     <= '0;
    end else if (advance) begin
      positive <= middle ^ four_unbalanced;
      code     <= {four_out[0], four_out[1], four_out[2], four_out[3],
                   six_out[0], six_out[1], six_out[2], six_out[3], six_out[4], six_out[5]};
    end
  end

endmodule
