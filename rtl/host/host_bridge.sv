// ============================================================================
// host_bridge.sv : host records to register and crossbar transfers
// ============================================================================

module host_bridge #(
  parameter int TIMEOUT_CYCLES = 72_000,
  parameter int ACK_CYCLES     = 1_440
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // MAC receive FIFOs
  input  logic                 trig_rx_valid,
  output logic                 trig_rx_ready,
  input  logic [31:0]          trig_rx_data,
  input  logic                 trig_rx_last,
  input  logic [1:0]           trig_rx_bytes,
  input  logic                 bulk_rx_valid,
  output logic                 bulk_rx_ready,
  input  logic [31:0]          bulk_rx_data,
  input  logic                 bulk_rx_last,
  input  logic [1:0]           bulk_rx_bytes,

  // MAC transmit FIFO
  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic [31:0]          tx_data,
  output logic                 tx_last,
  output logic [1:0]           tx_bytes,
  input  logic [47:0]          mac_address,

  // crossbar input port 5
  output logic [1:0]           src_valid,
  input  logic [1:0][2:0]      src_ready,
  output logic [1:0]           src_sop,
  output logic [1:0]           src_eop,
  output logic [1:0][1:0]      src_kind,
  output logic [1:0][145:0]    src_desc,
  output logic [1:0][31:0]     src_data,
  input  logic                 src_vc1_release,

  // crossbar output port 5
  input  logic [1:0]           snk_valid,
  output logic [1:0][2:0]      snk_ready,
  input  logic [1:0]           snk_sop,
  input  logic [1:0]           snk_eop,
  input  logic [1:0][145:0]    snk_desc,
  input  logic [1:0][31:0]     snk_data,
  output logic                 vc1_release,
  output logic [2:0]           vc1_release_port,

  // register bus master, through the arbiter
  output logic                 bus_req,
  output logic                 bus_write,
  output logic [15:2]          bus_addr,
  output logic [31:0]          bus_wdata,
  input  logic                 bus_ack,
  input  logic [31:0]          bus_rdata,

  // register slave, 3200h
  input  logic                 reg_sel,
  input  logic                 reg_write,
  input  logic [7:2]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  // ==========================================================================
  // Units
  // ==========================================================================
  logic [7:0]       read_tag;
  logic             read_tag_busy;
  logic             read_table_full;
  logic [7:0]       read_request_tag;
  logic             read_issue;
  logic [7:0]       lookup_tag;
  logic             lookup_hit;
  logic             lookup_expired;
  logic [7:0]       lookup_host_tag;
  logic             lookup_taken;
  logic             retire;
  logic             timeout_valid;
  logic             timeout_ready;
  logic [7:0]       timeout_tag;
  logic [2:0]       reads_in_use;
  logic [2:0]       reads_expired;

  logic             record_valid;
  logic             record_ready;
  logic [2:0][31:0] record_word;
  logic             record_long;
  logic             trigger_error_valid;
  logic             trigger_error_ready;
  logic [1:0][31:0] trigger_error_word;

  logic             sequence_clear;
  logic [15:0]      expect_bulk;
  logic [15:0]      expect_trigger;
  logic [15:0]      sequence_bulk;
  logic [15:0]      sequence_trigger;
  logic [31:0]      host_acknowledge;
  logic [1:0]       acknowledge_load;
  logic [1:0][31:0] acknowledge;
  logic             host_address_load;
  logic [47:0]      host_address_seen;
  logic [47:0]      host_address;
  logic [1:0]       frame_seen;
  logic             vc1_held;

  logic [1:0]       event_discarded;
  logic [1:0]       event_dropped;
  logic [1:0]       event_malformed;
  logic             event_sent_ack;
  logic             event_timeout;
  logic             event_completion_dropped;
  logic             event_request_dropped;

  // Trigger frames have a reader of their own, so a bulk frame that waits
  // for the crossbar or the register bus never holds back a trigger.
  host_trigger_rx u_trigger_rx (
    .core_clk,
    .core_rst_n,
    .fifo_valid        (trig_rx_valid),
    .fifo_ready        (trig_rx_ready),
    .fifo_data         (trig_rx_data),
    .fifo_last         (trig_rx_last),
    .fifo_bytes        (trig_rx_bytes),
    .src_valid         (src_valid[1]),
    .src_ready         (src_ready[1][0]),
    .src_sop           (src_sop[1]),
    .src_eop           (src_eop[1]),
    .src_desc          (src_desc[1]),
    .src_data          (src_data[1]),
    .vc1_release       (src_vc1_release),
    .vc1_held,
    .record_valid      (trigger_error_valid),
    .record_ready      (trigger_error_ready),
    .record_word       (trigger_error_word),
    .sequence_clear,
    .expect_trigger,
    .acknowledge_load  (acknowledge_load[1]),
    .acknowledge       (acknowledge[1]),
    .frame_seen        (frame_seen[1]),
    .event_discarded   (event_discarded[1]),
    .event_dropped     (event_dropped[1]),
    .event_malformed   (event_malformed[1])
  );

  assign src_kind[1] = 2'b00;

  host_rx u_rx (
    .core_clk,
    .core_rst_n,
    .fifo_valid          (bulk_rx_valid),
    .fifo_ready          (bulk_rx_ready),
    .fifo_data           (bulk_rx_data),
    .fifo_last           (bulk_rx_last),
    .fifo_bytes          (bulk_rx_bytes),
    .src_valid           (src_valid[0]),
    .src_ready           (src_ready[0]),
    .src_sop             (src_sop[0]),
    .src_eop             (src_eop[0]),
    .src_kind            (src_kind[0]),
    .src_desc            (src_desc[0]),
    .src_data            (src_data[0]),
    .bus_req,
    .bus_write,
    .bus_addr,
    .bus_wdata,
    .bus_ack,
    .bus_rdata,
    .read_tag,
    .read_tag_busy,
    .read_table_full,
    .read_request_tag,
    .read_issue,
    .record_valid,
    .record_ready,
    .record_word,
    .record_long,
    .sequence_clear,
    .expect_bulk,
    .acknowledge_load    (acknowledge_load[0]),
    .acknowledge         (acknowledge[0]),
    .host_address_load,
    .host_address_seen,
    .frame_seen          (frame_seen[0]),
    .event_discarded     (event_discarded[0]),
    .event_dropped       (event_dropped[0]),
    .event_malformed     (event_malformed[0])
  );

  host_reads #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_reads (
    .core_clk,
    .core_rst_n,
    .sequence_clear,
    .issue_tag         (read_tag),
    .tag_busy          (read_tag_busy),
    .full              (read_table_full),
    .request_tag       (read_request_tag),
    .issue             (read_issue),
    .issue_request_tag (src_desc[0][105:98]),
    .lookup_tag,
    .lookup_hit,
    .lookup_expired,
    .lookup_host_tag,
    .lookup_taken,
    .retire,
    .timeout_valid,
    .timeout_ready,
    .timeout_tag,
    .in_use            (reads_in_use),
    .expired_in_use    (reads_expired)
  );

  host_tx #(.ACK_CYCLES(ACK_CYCLES)) u_tx (
    .core_clk,
    .core_rst_n,
    .snk_valid,
    .snk_ready,
    .snk_sop,
    .snk_eop,
    .snk_desc,
    .snk_data,
    .vc1_release,
    .vc1_release_port,
    .lookup_tag,
    .lookup_hit,
    .lookup_expired,
    .lookup_host_tag,
    .lookup_taken,
    .retire,
    .timeout_valid,
    .timeout_ready,
    .timeout_tag,
    .record_valid,
    .record_ready,
    .record_word,
    .record_long,
    .trigger_error_valid,
    .trigger_error_ready,
    .trigger_error_word,
    .tx_valid,
    .tx_ready,
    .tx_data,
    .tx_last,
    .tx_bytes,
    .mac_address,
    .host_address,
    .expect_bulk,
    .expect_trigger,
    .frame_seen          (|frame_seen),
    .sequence_clear,
    .sequence_bulk,
    .sequence_trigger,
    .event_sent_ack,
    .event_timeout,
    .event_completion_dropped,
    .event_request_dropped
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  localparam int COUNTS = 7;

  logic [COUNTS-1:0][1:0]  count_step;
  logic [COUNTS-1:0][15:0] count;

  // The two readers can report one kind of event in the same cycle
  assign count_step = {2'(event_request_dropped), 2'(event_completion_dropped), 2'(event_timeout),
                       2'(event_malformed[0]) + 2'(event_malformed[1]),
                       2'(event_dropped[0]) + 2'(event_dropped[1]),
                       2'(event_discarded[0]) + 2'(event_discarded[1]),
                       2'(event_sent_ack)};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < COUNTS; index++)
        if (count_step[index] != 2'd0) count[index] <= count[index] + 16'(count_step[index]);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      sequence_clear <= 1'b0;
      host_address     <= 48'hFFFF_FFFF_FFFF;
      host_acknowledge <= '0;
    end else begin
      reg_ack        <= reg_sel & ~reg_ack;
      reg_rdata      <= '0;
      sequence_clear <= 1'b0;

      // The host's address from its latest bulk frame, and its latest BACK and
      // TACK, those of a trigger frame on a tie
      if (host_address_load)    host_address <= host_address_seen;
      if (acknowledge_load[0])  host_acknowledge <= acknowledge[0];
      if (acknowledge_load[1])  host_acknowledge <= acknowledge[1];

      if (reg_sel && !reg_ack) begin
        if (reg_write) begin
          unique case (reg_addr)
            6'h00: sequence_clear       <= reg_wdata[0];
            6'h05: host_address[31:0]  <= reg_wdata;
            6'h06: host_address[47:32] <= reg_wdata[15:0];
            default: ;
          endcase
        end else begin
          unique case (reg_addr)
            6'h01: reg_rdata <= {25'h0, reads_expired, vc1_held, reads_in_use};
            6'h02: reg_rdata <= {expect_trigger, expect_bulk};
            6'h03: reg_rdata <= {sequence_trigger, sequence_bulk};
            6'h04: reg_rdata <= {host_acknowledge[15:0], host_acknowledge[31:16]};
            6'h05: reg_rdata <= host_address[31:0];
            6'h06: reg_rdata <= {16'h0, host_address[47:32]};
            6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E:
              reg_rdata <= {16'h0, count[reg_addr[4:2]]};
            default: ;
          endcase
        end
      end
    end
  end

endmodule
