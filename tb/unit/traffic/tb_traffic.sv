// ============================================================================
// tb_traffic.sv : unit test of the traffic port counters and sink
// ============================================================================

module tb_traffic;

  localparam int  LAG_CYCLES  = 17;
  localparam int  SPACING     = 5;

  // ==========================================================================
  // Clock, reset and the port
  // ==========================================================================
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  logic                 stage_write;
  logic [2:0]           stage_word;
  logic [31:0]          stage_wdata;
  logic                 stage_blank;
  logic [31:0]          stage_rdata;
  logic                 push;
  logic                 storing;
  logic                 source_hold;
  logic                 sink_hold;
  logic                 counters_clear;
  logic [1:0][4:0]      source_entries;
  logic [31:0]          sink_signature;
  logic [5:0]           link_events;
  logic                 access_start;
  logic                 count_read;
  logic [2:0]           count_slot;
  logic [31:0]          counter_value;
  logic [1:0]           out_valid;
  logic [1:0]           out_sop;
  logic [1:0]           out_eop;
  logic [1:0][1:0]      out_kind;
  logic [1:0][145:0]    out_desc;
  logic [1:0][31:0]     out_data;
  logic [1:0]           in_valid;
  logic [1:0][2:0]      in_ready;
  logic [1:0]           in_sop;
  logic [1:0]           in_eop;
  logic [1:0][145:0]    in_desc;
  logic [1:0][31:0]     in_data;
  logic                 vc1_release;

  traffic_port u_port (
    .core_clk,
    .core_rst_n,
    .stage_write,
    .stage_word,
    .stage_wdata,
    .stage_blank,
    .stage_rdata,
    .push,
    .storing,
    .source_hold,
    .sink_hold,
    .counters_clear,
    .source_entries,
    .sink_signature,
    .link_events,
    .access_start,
    .count_read,
    .count_slot,
    .counter_value,
    .out_valid,
    .out_ready   ('0),
    .out_sop,
    .out_eop,
    .out_kind,
    .out_desc,
    .out_data,
    .in_valid,
    .in_ready,
    .in_sop,
    .in_eop,
    .in_desc,
    .in_data,
    .vc1_release
  );

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Each counter slot is modelled as the register that reads it, and the
  // values of the last LAG_CYCLES cycles are kept, because a read may lag
  // its events by that much.
  logic [31:0] model_value [8];
  logic [31:0] recent [8][$];
  logic [31:0] model_signature;
  int          errors;
  int          reads;

  function automatic logic [15:0] saturated(input logic [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  function automatic logic [31:0] folded(input logic sop, input logic [145:0] desc, input logic [31:0] data);
    return sop ? desc[31:0] ^ desc[63:32] ^ desc[95:64] ^ desc[127:96] ^ 32'(desc[145:128]) : data;
  endfunction

  function automatic logic [31:0] rotated(input logic [31:0] value);
    return {value[30:0], value[31]};
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("%t error: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // One cycle of stimulus
  // ==========================================================================
  // The inputs change on the falling edge and the model takes the cycle on
  // the rising edge. The signature is compared every cycle, and a counter
  // read in the cycle after its start.
  int spacing_left;
  int read_slot_due;
  int event_percent;
  int access_percent;
  int push_percent;
  bit clear_request;

  task automatic cycle();
    logic [1:0] taken;
    logic [1:0] ends;
    bit         refused;

    @(negedge core_clk);
    check(sink_signature == model_signature, "sink signature differs from the model");
    if (read_slot_due >= 0) begin
      bit seen = 1'b0;
      foreach (recent[read_slot_due][i]) seen |= recent[read_slot_due][i] == counter_value;
      check(seen, $sformatf("slot %0d read %h, expected one of %p", read_slot_due, counter_value,
                            recent[read_slot_due]));
      reads++;
      read_slot_due = -1;
    end

    link_events  = 6'($urandom) & {6{32'($urandom_range(99)) < event_percent}};
    in_valid     = 2'($urandom) & {2{32'($urandom_range(99)) < event_percent}};
    in_sop       = 2'($urandom);
    in_eop       = 2'($urandom);
    for (int vc = 0; vc < 2; vc++) in_desc[vc] = 146'({$urandom, $urandom, $urandom, $urandom, $urandom});
    in_data      = {$urandom, $urandom};
    push         = 1'b0;
    access_start = 1'b0;
    count_read   = 1'b0;
    refused      = 1'b0;
    if (spacing_left > 0) spacing_left--;
    if (spacing_left == 0 && !storing && 32'($urandom_range(99)) < access_percent) begin
      spacing_left = SPACING;
      access_start = 1'b1;
      if (32'($urandom_range(99)) < push_percent) begin
        push    = 1'b1;
        refused = source_entries[0] == 5'd16;
      end else begin
        count_read    = 1'b1;
        count_slot    = 3'($urandom);
        read_slot_due = int'(count_slot);
      end
    end
    for (int vc = 0; vc < 2; vc++) begin
      taken[vc] = in_valid[vc] && in_ready[vc][0];
      ends[vc]  = taken[vc] && in_eop[vc];
    end
    counters_clear = clear_request;
    clear_request  = 1'b0;

    @(posedge core_clk);
    if (counters_clear) begin
      foreach (model_value[s]) model_value[s] = '0;
      model_signature = '0;
    end else begin
      for (int e = 0; e < 6; e++)
        if (link_events[e]) model_value[e + 2][15:0] = saturated(model_value[e + 2][15:0]);
      if (refused) model_value[0][31:16] = saturated(model_value[0][31:16]);
      if (ends[0]) model_value[1][15:0] = model_value[1][15:0] + 16'd1;
      if (ends[1]) model_value[1][31:16] = model_value[1][31:16] + 16'd1;
      for (int vc = 0; vc < 2; vc++)
        if (taken[vc])
          model_signature = rotated(model_signature) ^ folded(in_sop[vc], in_desc[vc], in_data[vc]);
    end
    foreach (model_value[s]) begin
      recent[s].push_back(model_value[s]);
      if (recent[s].size() > LAG_CYCLES + 1) void'(recent[s].pop_front());
    end
  endtask

  task automatic settle(input int cycles);
    int saved;
    saved = event_percent;
    event_percent = 0;
    repeat (cycles) cycle();
    event_percent = saved;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors         = 0;
    clear_request  = 1'b0;
    reads          = 0;
    spacing_left   = 0;
    read_slot_due  = -1;
    stage_write    = 1'b0;
    stage_word     = '0;
    stage_wdata    = '0;
    stage_blank    = 1'b1;
    source_hold    = 1'b1;
    sink_hold      = 1'b0;
    counters_clear = 1'b1;
    link_events    = '0;
    access_start   = 1'b0;
    count_read     = 1'b0;
    count_slot     = '0;
    push           = 1'b0;
    in_valid       = '0;
    in_sop         = '0;
    in_eop         = '0;
    in_desc        = '0;
    in_data        = '0;
    foreach (model_value[s]) model_value[s] = '0;
    model_signature = '0;

    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    counters_clear = 1'b0;

    // Moderate traffic with reads and pushes, the queue fills and refuses
    event_percent  = 40;
    access_percent = 30;
    push_percent   = 20;
    repeat (60000) begin
      cycle();
      check(source_entries[0] <= 5'd16, "queue holds more than 16 entries");
    end
    check(model_value[0][31:16] != '0, "no push was refused");

    // Clear in the middle of traffic
    clear_request = 1'b1;
    repeat (2000) cycle();

    // Dense events until every event counter saturates, and the transfer
    // counters wrap
    event_percent  = 95;
    access_percent = 50;
    push_percent   = 5;
    repeat (160000) cycle();
    for (int s = 2; s < 8; s++) check(model_value[s][15:0] == 16'hFFFF, $sformatf("slot %0d not saturated", s));
    settle(LAG_CYCLES + 2);
    access_percent = 100;
    push_percent   = 0;
    repeat (200) cycle();

    $display("%0d counter reads checked, %0d errors", reads, errors);
    if (errors == 0 && reads > 1000) $display("PASS traffic port counters and sink");
    else                             $display("FAIL traffic port counters and sink");
    $finish;
  end

endmodule
