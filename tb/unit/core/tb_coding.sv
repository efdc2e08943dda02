// ============================================================================
// tb_coding.sv : exhaustive 8b/10b encoder and decoder test
// ============================================================================

`timescale 1ns / 1ps

module tb_coding;

  `include "code_tables.svh"

  function automatic int ones(input logic [9:0] bits, input int width);
    int n;
    n = 0;
    for (int i = 0; i < width; i++) n += int'(bits[i]);
    return n;
  endfunction

  function automatic logic valid_k(input logic [7:0] value);
    return value[4:0] == 5'd28 ||
           (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                   value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  // Reference encoder: {positive after, code}
  function automatic logic [10:0] reference(input logic k, input logic [7:0] value,
                                            input logic positive);
    int         x;
    int         y;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       final_rd;
    logic [5:0] row;

    x      = int'(value[4:0]);
    y      = int'(value[7:5]);
    row    = (k && x == 28) ? 6'd32 : 6'(x);
    six    = positive ? six_pos[row] : six_neg[row];
    middle = (ones({4'b0, six}, 6) > 3) ? 1'b1 : (ones({4'b0, six}, 6) < 3) ? 1'b0 : positive;
    if (k) begin
      four = middle ? four_k_pos[y] : four_k_neg[y];
    end else begin
      row = 6'(y);
      if (y == 7 && ((!middle && (x == 17 || x == 18 || x == 20)) ||
                     (middle && (x == 11 || x == 13 || x == 14)))) row = 6'd8;
      four = middle ? four_d_pos[row[3:0]] : four_d_neg[row[3:0]];
    end
    final_rd = (ones({6'b0, four}, 4) > 2) ? 1'b1 : (ones({6'b0, four}, 4) < 2) ? 1'b0 : middle;
    return {final_rd, four[0], four[1], four[2], four[3],
            six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // Encoder under test
  logic       enc_advance = 1'b0;
  logic       enc_k = 1'b0;
  logic [7:0] enc_data = '0;
  logic [9:0] enc_code;

  enc8b10b u_enc (
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .advance   (enc_advance),
    .k         (enc_k),
    .data      (enc_data),
    .code      (enc_code)
  );

  // Decoder under test
  logic       dec_forget = 1'b0;
  logic       dec_advance = 1'b0;
  logic [9:0] dec_code = '0;
  logic       dec_k;
  logic [7:0] dec_data;
  logic       dec_code_error;
  logic       dec_disparity_error;

  dec8b10b u_dec (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .forget         (dec_forget),
    .advance        (dec_advance),
    .code           (dec_code),
    .k              (dec_k),
    .data           (dec_data),
    .code_error     (dec_code_error),
    .disparity_error(dec_disparity_error)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR: %s", text);
  endtask

  // Bytes 0..3 with byte 0 in bits 7:0; crc holds bytes 4 and 5
  task automatic check_crc(input logic [31:0] content, input logic [15:0] crc);
    if (lane_pkg::dllp_crc(content) !== crc)
      fail($sformatf("DLLP CRC of %h: got %h expected %h", content, lane_pkg::dllp_crc(content),
                     crc));
  endtask

  // Encoder stream
  logic       model_rd = 1'b0;
  logic [9:0] stream [$];
  logic [8:0] sent [$];

  task automatic encode(input logic k, input logic [7:0] value);
    logic [10:0] expected;
    enc_k       = k;
    enc_data    = value;
    enc_advance = 1'b1;
    @(posedge clk);
    #1;
    enc_advance = 1'b0;
    expected = reference(k, value, model_rd);
    if (enc_code !== expected[9:0])
      fail($sformatf("encode %s%0d.%0d rd%s: got %b expected %b", k ? "K" : "D",
                     value[4:0], value[7:5], model_rd ? "+" : "-", enc_code, expected[9:0]));
    model_rd = expected[10];
    stream.push_back(enc_code);
    sent.push_back({k, value});
  endtask

  task automatic set_rd(input logic positive);
    if (model_rd != positive) encode(1'b1, 8'hBC);
  endtask

  // Decoder classification of one pattern
  logic [8:0] table_minus [1024];
  logic [8:0] table_plus [1024];
  logic       in_minus [1024];
  logic       in_plus [1024];

  task automatic present(input logic [9:0] pattern, input int start);
    logic       fit_minus;
    logic       fit_plus;
    logic       want_code_error;
    logic       want_disparity_error;
    logic [8:0] want;
    dec_code = pattern;
    #1;
    fit_minus = in_minus[pattern];
    fit_plus  = in_plus[pattern];
    want_code_error      = !fit_minus && !fit_plus;
    want_disparity_error = (start != 2) && !want_code_error &&
                           !((start == 1) ? fit_plus : fit_minus);
    if (dec_code_error !== want_code_error || dec_disparity_error !== want_disparity_error)
      fail($sformatf("decode %b start %0d: code error %b/%b disparity error %b/%b", pattern,
                     start, dec_code_error, want_code_error, dec_disparity_error,
                     want_disparity_error));
    if (!want_code_error) begin
      want = fit_minus ? table_minus[pattern] : table_plus[pattern];
      if ({dec_k, dec_data} !== want)
        fail($sformatf("decode %b: got %h expected %h", pattern, {dec_k, dec_data}, want));
    end
  endtask

  // Prime the decoder's running disparity: 0 negative, 1 positive, 2 unknown
  task automatic prime(input int start);
    dec_forget = 1'b1;
    @(posedge clk);
    #1;
    dec_forget = 1'b0;
    if (start != 2) begin
      // K28.5 RD+ leaves the disparity negative, K28.5 RD- leaves it positive
      dec_code    = (start == 1) ? 10'h17C : 10'h283;
      dec_advance = 1'b1;
      @(posedge clk);
      #1;
      dec_advance = 1'b0;
    end
  endtask

  initial begin
    logic [10:0] entry;
    int          pass_count;
    logic [8:0]  pick;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Reference code sets
    for (int i = 0; i < 1024; i++) begin
      in_minus[i] = 1'b0;
      in_plus[i]  = 1'b0;
    end
    for (int s = 0; s < 512; s++) begin
      if (s >= 256 && !valid_k(8'(s))) continue;
      entry = reference(s >= 256, 8'(s), 1'b0);
      in_minus[entry[9:0]]    = 1'b1;
      table_minus[entry[9:0]] = 9'(s);
      if (entry[10] != (ones(entry[9:0], 10) != 5)) fail("reference disparity from negative");
      entry = reference(s >= 256, 8'(s), 1'b1);
      in_plus[entry[9:0]]     = 1'b1;
      table_plus[entry[9:0]]  = 9'(s);
      if (entry[10] != (ones(entry[9:0], 10) == 5)) fail("reference disparity from positive");
    end
    pass_count = 0;
    for (int i = 0; i < 1024; i++) pass_count += int'(in_minus[i]) + int'(in_plus[i]);
    if (pass_count != 2 * 268) fail($sformatf("reference holds %0d codes", pass_count));

    // Spot values from the standard
    encode(1'b1, 8'hBC);
    if (enc_code !== 10'h17C) fail("K28.5 RD- is not 17C");
    encode(1'b1, 8'hBC);
    if (enc_code !== 10'h283) fail("K28.5 RD+ is not 283");
    encode(1'b0, 8'h4A);
    if (enc_code !== 10'h2AA) fail("D10.2 is not 2AA");
    encode(1'b0, 8'hB5);
    if (enc_code !== 10'h155) fail("D21.5 is not 155");

    // Every D and K symbol from both disparities
    for (int start = 0; start < 2; start++) begin
      for (int s = 0; s < 512; s++) begin
        if (s >= 256 && !valid_k(8'(s))) continue;
        set_rd(start[0]);
        encode(s >= 256, 8'(s));
      end
    end
    for (int s = 0; s < 3000; s++) begin
      pick = 9'($urandom_range(0, 511));
      if (pick[8] && !valid_k(pick[7:0])) pick[8] = 1'b0;
      encode(pick[8], pick[7:0]);
    end

    // Stream properties: disparity, run length, commas
    begin
      int         running;
      int         run;
      int         balance;
      int         position;
      int         start_code;
      int         start_bit;
      logic       last_bit;
      logic       near_k287;
      logic [6:0] window;
      logic [8:0] owner;

      running  = -1;
      run      = 0;
      position = 0;
      last_bit = 1'b0;
      window   = '0;
      for (int c = 0; c < stream.size(); c++) begin
        balance = 2 * ones(stream[c], 10) - 10;
        if (balance != 0 && balance != 2 && balance != -2)
          fail($sformatf("code %b has disparity %0d", stream[c], balance));
        running += balance;
        if (running != 1 && running != -1) fail($sformatf("running disparity %0d", running));
        for (int b = 0; b < 10; b++) begin
          if (position > 0 && stream[c][b] == last_bit) run++;
          else run = 1;
          if (run > 5) fail($sformatf("run of %0d at code %0d", run, c));
          last_bit = stream[c][b];
          window   = {stream[c][b], window[6:1]};
          position++;
          // window holds the last seven bits with the newest in bit 6
          if (position >= 7 && (window == 7'b1111100 || window == 7'b0000011)) begin
            start_code = (position - 7) / 10;
            start_bit  = (position - 7) % 10;
            owner      = sent[start_code];
            near_k287  = owner == 9'h1FC || (start_code > 0 && sent[start_code - 1] == 9'h1FC);
            if (!near_k287 && !(start_bit == 0 && owner[8] &&
                                (owner[7:0] == 8'h3C || owner[7:0] == 8'hBC ||
                                 owner[7:0] == 8'hFC)))
              fail($sformatf("comma at code %0d bit %0d", start_code, start_bit));
          end
        end
      end
    end

    // Round trip through the decoder
    prime(0);
    foreach (stream[c]) begin
      dec_code    = stream[c];
      dec_advance = 1'b1;
      #1;
      if (dec_code_error || dec_disparity_error || {dec_k, dec_data} !== sent[c])
        fail($sformatf("round trip %0d: %b gave %h flags %b%b", c, stream[c],
                       {dec_k, dec_data}, dec_code_error, dec_disparity_error));
      @(posedge clk);
      #1;
    end
    dec_advance = 1'b0;

    // Every pattern from negative, positive and unknown disparity
    for (int start = 0; start < 3; start++) begin
      prime(start);
      for (int pattern = 0; pattern < 1024; pattern++) present(10'(pattern), start);
    end

    // DLLP CRC against the worked examples of Root Card Interfaces, section 1.6
    check_crc(32'h2381_0000, 16'h3A58);
    check_crc(32'h0001_0880, 16'h8C35);
    check_crc(32'h0040_0051, 16'h7CAC);
    check_crc(32'h0000_0130, 16'h7A34);
    for (int mask = 0; mask < 16; mask++)
      check_crc({16'h0000, 4'h0, 4'(mask), 8'h30}, lane_pkg::REQUEST_CRC[mask]);

    // PRBS-15 bytes against the generator stepped one bit at a time
    begin
      logic [14:0] serial;
      logic [14:0] parallel;
      logic [22:0] step;
      logic [7:0]  value;
      logic        bit_out;

      serial   = 15'h7FFF;
      parallel = lane_pkg::PRBS_SEED;
      for (int n = 0; n < 40000; n++) begin
        for (int i = 0; i < 8; i++) begin
          bit_out  = serial[14] ^ serial[13];
          serial   = {serial[13:0], bit_out};
          value[i] = bit_out;
        end
        step     = lane_pkg::prbs_byte(parallel);
        parallel = step[22:8];
        if (step[7:0] !== value || parallel !== serial)
          fail($sformatf("PRBS byte %0d: got %h expected %h", n, step[7:0], value));
      end
    end

    if (errors == 0) $display("PASS tb_coding: %0d codes encoded, 3072 patterns decoded",
                              stream.size());
    else $fatal(1, "FAIL tb_coding: %0d errors", errors);
    $finish;
  end

endmodule
