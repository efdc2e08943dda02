// ============================================================================
// tb_stats.sv : link statistics counters testbench
// ============================================================================

module tb_stats;

  localparam int LINKS  = 5;
  localparam int EVENTS = 4;

  // Events that may come every cycle, as the statistics registers give them
  localparam logic [EVENTS-1:0] WIDE = 4'b1011;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  always #7 core_clk = ~core_clk;

  int errors = 0;
  int seed   = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  logic        reg_sel = 1'b0, reg_write = 1'b0, reg_ack;
  logic [8:2]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [LINKS-1:0][EVENTS-1:0] event_pulse = '0;

  link_stats dut (
    .core_clk, .core_rst_n,
    .reg_sel, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .event_pulse
  );

  // ==========================================================================
  // Events and the reference counts
  // ==========================================================================
  longint expected [LINKS][EVENTS];
  int     rate = 0;

  // Wide events may fire every cycle, the narrow one once in eight cycles
  int since [LINKS][EVENTS];

  always @(posedge core_clk) begin
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < EVENTS; index++) begin
        automatic bit fire = core_rst_n && ($urandom % 100) < rate && (WIDE[index] || since[link][index] >= 7);
        if (dut.clear_start || !core_rst_n) expected[link][index] = 0;
        else if (event_pulse[link][index]) expected[link][index]++;
        event_pulse[link][index] <= fire;
        since[link][index] = fire ? 0 : since[link][index] + 1;
      end
  end

  task automatic access(input logic write, input logic [8:0] offset, output logic [31:0] rdata);
    int waited = 0;
    @(posedge core_clk);
    reg_sel   <= 1'b1;
    reg_write <= write;
    reg_addr  <= offset[8:2];
    do begin
      @(posedge core_clk);
      waited++;
    end while (!reg_ack);
    if (waited > 4) fail("acknowledge later than 4 cycles");
    rdata = reg_rdata;
    reg_sel <= 1'b0;
    @(posedge core_clk);
  endtask

  // Reads every counter while events keep arriving, then compares once the
  // pending counts have been folded.
  task automatic check_all(string what);
    logic [31:0] value;
    rate = 0;
    repeat (3 * LINKS * EVENTS) @(posedge core_clk);
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < EVENTS; index++) begin
        access(1'b0, 9'(link * 64 + index * 4), value);
        if (value !== 32'(expected[link][index]))
          fail($sformatf("%s: link %0d counter %0d reads %0d, %0d expected", what, link, index, value,
                         expected[link][index]));
      end
  endtask

  logic [31:0] value;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // An access in the first cycle after reset reads a cleared counter
    access(1'b0, 9'h000, value);
    if (value !== 32'h0) fail("counter after reset");

    // Every counter at full rate, with reads in between
    rate = 100;
    repeat (300) @(posedge core_clk);
    for (int round = 0; round < 40; round++) begin
      rate = 100;
      access(1'b0, 9'(($urandom % LINKS) * 64 + ($urandom % EVENTS) * 4), value);
    end
    repeat (500) @(posedge core_clk);
    check_all("full rate");

    // Sparse events
    rate = 7;
    repeat (2000) @(posedge core_clk);
    check_all("sparse events");

    // Clear while events arrive
    rate = 50;
    repeat (50) @(posedge core_clk);
    access(1'b1, 9'h0FC, value);
    access(1'b0, 9'h13C, value);
    if (value !== 32'h0) fail("counter read during the sweep after a clear");
    rate = 50;
    repeat (400) @(posedge core_clk);
    check_all("after a clear");

    // A core reset while events arrive, and the first access after it
    rate = 100;
    repeat (100) @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (2) @(posedge core_clk);
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < EVENTS; index++) expected[link][index] = 0;
    core_rst_n <= 1'b1;
    access(1'b0, 9'h13C, value);
    if (value !== 32'h0) fail("counter in the first access after a reset");
    repeat (300) @(posedge core_clk);
    check_all("after a reset in mid-traffic");

    // Unused offsets read zero
    access(1'b0, 9'h010, value);
    if (value !== 32'h0) fail("unused offset");
    access(1'b0, 9'h1C0, value);
    if (value !== 32'h0) fail("offset beyond the last link");

    if (errors == 0) $display("PASS link statistics");
    else             $display("FAIL link statistics: %0d errors", errors);
    $finish;
  end

endmodule
