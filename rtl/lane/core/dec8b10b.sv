// ============================================================================
// dec8b10b.sv : 8b/10b decoder with code and disparity checks
// ============================================================================

module dec8b10b
  import lane_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       forget,
  input  logic       advance,
  input  logic [9:0] code,
  output logic       k,
  output logic [7:0] data,
  output logic       code_error,
  output logic       disparity_error
);

  logic known;
  logic positive;

  // Sub-blocks in table order
  logic [5:0] six;
  logic [3:0] four;
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  assign six       = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four      = {code[6], code[7], code[8], code[9]};
  assign six_ones  = ones6(six);
  assign four_ones = ones4(four);

  // 5b/6b decode
  // Every 6b form with two ones, and 000111, is the complement of the other
  // form of its value, so the group is first folded onto the form with more
  // ones. The folded form then equals abcde of the value except where i is
  // set and the pattern of abcde says that a bit was changed to keep the
  // run length, which takes a few product terms per bit. Patterns that are
  // no code decode to any value, because they raise code_error.
  logic       fold;
  logic [5:0] folded;
  logic       a;
  logic       b;
  logic       c;
  logic       d;
  logic       e;
  logic       i;
  logic [4:0] change;
  logic       three;
  logic [4:0] x;
  logic [2:0] y;
  logic       six_known;
  logic       four_known;
  logic       k28;
  logic       k_seven;
  logic       alternate_minus;
  logic       alternate_plus;
  logic       kx7;
  logic       primary_seven;
  logic       alternate_form;
  logic [3:0] four_plain;

  always_comb begin
    fold   = six_ones == 3'd2 || six == 6'b000111;
    folded = fold ? ~six : six;
    {a, b, c, d, e, i} = folded;

    // At least three of abcd
    three = a && b && (c || d) || c && d && (a || b);
    change[0] = i && (three || a && b && e || d && e && !c);
    change[1] = i && (three || e && (a && b || c && (a || b)));
    change[2] = i && (three || b && e && (c || d));
    change[3] = i && (three || a && e && (b || c || d));
    change[4] = i && d && e && !c;
    x = {e, d, c, b, a} ^ change;

    // The only unused patterns with two to four ones
    six_known = six_ones >= 3'd2 && six_ones <= 3'd4 && six != 6'b000011 && six != 6'b111100;
    k28       = six == SIX_K28_MINUS || six == ~SIX_K28_MINUS;

    k_seven         = x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
    alternate_minus = x == 5'd17 || x == 5'd18 || x == 5'd20;
    alternate_plus  = x == 5'd11 || x == 5'd13 || x == 5'd14;

    four_known     = four != 4'b0000 && four != 4'b1111;
    primary_seven  = four == 4'b1110 || four == 4'b0001;
    alternate_form = four == 4'b0111 || four == 4'b1000;

    // K28.y after 110000 uses the complemented 4b forms
    four_plain = (k28 && six == ~SIX_K28_MINUS) ? ~four : four;
    case (four_plain)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase

    kx7 = !k28 && alternate_form && k_seven;
  end

  assign k    = k28 || kx7;
  assign data = {y, x};

  // Disparity requirements
  // A sub-block with more ones than zeros (or 111000, 1100) is legal only
  // after a negative disparity, one with fewer ones (or 000111, 0011) only
  // after a positive one. An unbalanced 6b sub-block fixes the disparity
  // seen by the 4b sub-block; otherwise the 4b sub-block passes its
  // requirement back to the start of the code group.
  logic six_needs_minus;
  logic six_needs_plus;
  logic six_unbalanced;
  logic four_needs_minus;
  logic four_needs_plus;
  logic clash;
  logic form_bad;
  logic needs_minus;
  logic needs_plus;

  always_comb begin
    six_needs_minus  = six_ones == 3'd4 || six == 6'b111000;
    six_needs_plus   = six_ones == 3'd2 || six == 6'b000111;
    six_unbalanced   = six_ones != 3'd3;
    four_needs_minus = four_ones == 3'd3 || four == 4'b1100;
    four_needs_plus  = four_ones == 3'd1 || four == 4'b0011;

    // The 4b sub-block must follow the disparity that the 6b sub-block left
    clash = (six_needs_minus && (six_unbalanced ? four_needs_minus : four_needs_plus)) ||
            (six_needs_plus  && (six_unbalanced ? four_needs_plus  : four_needs_minus));

    // D.x.A7 only where D.x.P7 would be illegal, K28 never with P7
    if (k28)
      form_bad = primary_seven;
    else if (alternate_form)
      form_bad = !kx7 && !(four_needs_minus ? alternate_minus
                                            : alternate_plus);
    else if (primary_seven)
      form_bad = four_needs_minus ? alternate_minus : alternate_plus;
    else
      form_bad = 1'b0;

    needs_minus = six_needs_minus || (!six_unbalanced && !six_needs_plus && four_needs_minus);
    needs_plus  = six_needs_plus  || (!six_unbalanced && !six_needs_minus && four_needs_plus);
  end

  assign code_error      = !six_known || !four_known || clash || form_bad;
  assign disparity_error = known && !code_error && (positive ? needs_minus : needs_plus);

  // Running disparity from the received bits
  logic middle_bits;
  logic next_positive;
  logic decides;

  always_comb begin
    middle_bits   = (six_ones > 3'd3 || six == 6'b000111) ? 1'b1 :
                    (six_ones < 3'd3 || six == 6'b111000) ? 1'b0 : positive;
    next_positive = (four_ones > 3'd2 || four == 4'b0011) ? 1'b1 :
                    (four_ones < 3'd2 || four == 4'b1100) ? 1'b0 : middle_bits;
    decides       = six_ones != 3'd3 || six == 6'b000111 || six == 6'b111000 ||
                    four_ones != 3'd2 || four == 4'b0011 || four == 4'b1100;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      known    <= 1'b0;
      positive <= 1'b0;
    end else if (forget) begin
      known    <= 1'b0;
    end else if (advance) begin
      known    <= known | decides;
      positive <= next_positive;
    end
  end

endmodule
