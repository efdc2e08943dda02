// ============================================================================
// os_rx.sv : receive column parser for ordered sets and DLLPs
// ============================================================================

module os_rx
  import lane_pkg::*;
#(
  parameter int COM_RUN = 128
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             in_valid,
  input  rx_symbol_t [2:0] in_symbol,

  // Pattern columns
  output logic             data_valid,
  output rx_symbol_t [2:0] data_symbol,

  // Columns outside ordered sets, for the link layer
  output logic             packet_valid,

  // Training sets
  output logic             ts_valid,
  output logic             ts_second,
  output logic             ts_link_pad,
  output logic [7:0]       ts_link,
  output logic             ts_lanes_ok,
  output logic             ts_pattern,
  output logic             ts_recovery,

  // AOS request DLLP
  output logic             request_valid,

  // Link health
  output logic             com_run,
  output logic             error_burst
);

  typedef enum logic [2:0] {IDLE, OPENED, TRAINING, BODY, DLLP} parse_t;

  parse_t     parse;
  logic [6:0] column;

  rx_symbol_t lane0;
  logic       com0;

  assign lane0 = in_symbol[0];
  assign com0  = is_com(lane0);

  // Field checks on the current column
  logic       all_same;
  logic       link_fields;
  logic       lane_fields;
  logic       lane_numbers;
  logic       all_data;
  logic [7:0] id_expected;

  always_comb begin
    all_same     = 1'b1;
    link_fields  = 1'b1;
    lane_fields  = 1'b1;
    lane_numbers = 1'b1;
    all_data     = 1'b1;
    for (int l = 0; l < 3; l++) begin
      if (in_symbol[l].k != lane0.k || in_symbol[l].data != lane0.data) all_same = 1'b0;
      if (!(is_k(in_symbol[l], K_PAD) || (!in_symbol[l].k && !in_symbol[l].error &&
                                          !in_symbol[l].blind))) begin
        link_fields = 1'b0;
        lane_fields = 1'b0;
      end
      if (!is_d(in_symbol[l], 8'(l))) lane_numbers = 1'b0;
      if (in_symbol[l].k || in_symbol[l].error || in_symbol[l].blind) all_data = 1'b0;
    end
    link_fields = link_fields && all_same;
    id_expected = (column[2:0] == 3'd4) ? (is_d(lane0, TS2_ID) ? TS2_ID : TS1_ID)
                                        : (ts_second ? TS2_ID : TS1_ID);
  end

  // Parser
  logic        ts_ok;
  logic [3:0]  request_mask;
  logic        dllp_ok;
  logic [7:0]  crc_high;
  logic [15:0] crc_expected;

  assign crc_expected = REQUEST_CRC[request_mask];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parse         <= IDLE;
      column        <= '0;
      data_valid    <= 1'b0;
      packet_valid  <= 1'b0;
      data_symbol   <= '0;
      ts_valid      <= 1'b0;
      ts_second     <= 1'b0;
      ts_link_pad   <= 1'b0;
      ts_link       <= '0;
      ts_lanes_ok   <= 1'b0;
      ts_pattern    <= 1'b0;
      ts_recovery   <= 1'b0;
      ts_ok         <= 1'b0;
      request_valid <= 1'b0;
      request_mask  <= '0;
      dllp_ok       <= 1'b0;
      crc_high      <= '0;
    end else begin
      data_valid    <= 1'b0;
      packet_valid  <= in_valid && !com0 && (parse == IDLE || parse == DLLP);
      ts_valid      <= 1'b0;
      request_valid <= 1'b0;
      if (in_valid) begin
        data_symbol <= in_symbol;
        unique case (parse)
          IDLE: begin
            if (com0) begin
              parse <= OPENED;
            end else if (is_k(lane0, K_SDP)) begin
              parse        <= DLLP;
              column       <= 7'd1;
              dllp_ok      <= is_d(in_symbol[1], AOS_REQUEST_TYPE) &&
                              !in_symbol[2].k && !in_symbol[2].error && !in_symbol[2].blind &&
                              in_symbol[2].data[7:4] == 4'h0 && in_symbol[2].data[3:0] != 4'h0;
              request_mask <= in_symbol[2].data[3:0];
            end else begin
              data_valid <= !lane0.k || lane0.error;
            end
          end

          OPENED: begin
            if (com0) begin
              parse <= OPENED;
            end else if (is_k(lane0, K_ALN)) begin
              parse  <= BODY;
              column <= 7'(128 - (AOS_COLUMNS - 2));
            end else if (is_k(lane0, K_ALX)) begin
              parse  <= BODY;
              column <= 7'(128 - (EXT_AOS_COLUMNS - 2));
            end else begin
              parse       <= TRAINING;
              column      <= 7'd2;
              ts_ok       <= link_fields;
              ts_link_pad <= lane0.k;
              ts_link     <= lane0.data;
            end
          end

          // The count stays below TS_COLUMNS here and below three in DLLP,
          // so its low bits are compared
          TRAINING: begin
            if (com0) begin
              parse <= OPENED;
            end else begin
              column <= column + 1'b1;
              case (column[2:0])
                3'd2: begin
                  ts_ok       <= ts_ok && lane_fields;
                  ts_lanes_ok <= lane_numbers;
                end
                3'd3: begin
                  ts_ok       <= ts_ok && all_data && all_same;
                  ts_pattern  <= lane0.data[0];
                  ts_recovery <= lane0.data[1];
                end
                default: begin
                  if (column[2:0] == 3'd4) ts_second <= id_expected == TS2_ID;
                  if (column[2:0] == 3'(TS_COLUMNS - 1)) begin
                    parse    <= IDLE;
                    ts_valid <= ts_ok && all_data && all_same && lane0.data == id_expected;
                  end else begin
                    ts_ok <= ts_ok && all_data && all_same && lane0.data == id_expected;
                  end
                end
              endcase
            end
          end

          // An AOS body counts up to the top of the count, so it shares the
          // incrementer of the training sets
          BODY: begin
            column <= column + 1'b1;
            if (column == 7'd127) parse <= IDLE;
          end

          DLLP: begin
            if (com0) begin
              parse <= OPENED;
            end else if (column[1:0] == 2'd1) begin
              column   <= 7'd2;
              dllp_ok  <= dllp_ok && all_data && in_symbol[0].data == 8'h00 &&
                          in_symbol[1].data == 8'h00;
              crc_high <= in_symbol[2].data;
            end else begin
              parse         <= IDLE;
              request_valid <= dllp_ok && is_d(in_symbol[0], crc_expected[7:0]) &&
                               crc_high == crc_expected[15:8] &&
                               is_k(in_symbol[1], K_END) && is_k(in_symbol[2], K_PAD);
            end
          end

          default: parse <= IDLE;
        endcase
      end
    end
  end

  // Run of COM columns longer than any ordered set
  logic [$clog2(COM_RUN):0] com_count;

  // The reset is taken on the clock with the clear, so both map to the
  // flops' own reset input
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || (in_valid && !com0)) com_count <= '0;
    else if (in_valid && !com_run)          com_count <= com_count + 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign com_run = com_count[$clog2(COM_RUN)];

  // Four code errors within 64 columns
  // The last three errors are kept in a ring of three slots, each with the
  // column count at which it arrived. The errors of a column overwrite the
  // oldest slots, and a slot lapses as its error turns 64 columns old, so the
  // count of live slots equals the count of the errors seen in the last 63
  // columns, up to three.
  logic [1:0]      column_errors;
  logic [5:0]      column_count;
  logic [5:0]      next_count;
  logic [1:0]      oldest;
  logic [1:0]      next_oldest;
  logic [2:0][5:0] arrival;
  logic [2:0]      live;
  logic [2:0]      overwrite;
  logic [2:0]      window_errors;

  assign next_count = column_count + 1'b1;

  always_comb begin
    column_errors = '0;
    for (int l = 0; l < 3; l++) column_errors += 2'(in_symbol[l].error && !in_symbol[l].blind);
    window_errors = 3'(column_errors) + 3'(live[0]) + 3'(live[1]) + 3'(live[2]);
    // Slots from the oldest on, one per error of the column
    unique case (column_errors)
      2'd0:    overwrite = 3'b000;
      2'd1:    overwrite = (oldest == 2'd0) ? 3'b001 : (oldest == 2'd1) ? 3'b010 : 3'b100;
      2'd2:    overwrite = (oldest == 2'd0) ? 3'b011 : (oldest == 2'd1) ? 3'b110 : 3'b101;
      default: overwrite = 3'b111;
    endcase
    unique case ({column_errors, oldest})
      4'b01_00, 4'b10_10: next_oldest = 2'd1;
      4'b01_01, 4'b10_00: next_oldest = 2'd2;
      4'b01_10, 4'b10_01: next_oldest = 2'd0;
      default:            next_oldest = oldest;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_count <= '0;
      oldest       <= '0;
      arrival      <= '0;
      live         <= '0;
      error_burst  <= 1'b0;
    end else begin
      error_burst <= 1'b0;
      if (in_valid) begin
        error_burst  <= window_errors >= 3'd4;
        column_count <= next_count;
        oldest       <= next_oldest;
        for (int j = 0; j < 3; j++) begin
          if (overwrite[j]) begin
            arrival[j] <= column_count;
            live[j]    <= 1'b1;
          end else if (arrival[j] == next_count) begin
            live[j]    <= 1'b0;
          end
        end
      end
    end
  end

endmodule
