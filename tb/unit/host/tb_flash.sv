// ============================================================================
// tb_flash.sv : flash controller against a SPI flash model
// ============================================================================

module tb_flash;

  localparam int PROGRAM_NS = 3_000;
  localparam int ERASE_NS   = 9_000;

  // ==========================================================================
  // Clock, reset and the controller
  // ==========================================================================
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  always #7 core_clk = ~core_clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  logic        reg_sel = 1'b0, reg_write = 1'b0, reg_ack;
  logic [7:2]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic        flash_cs_n, flash_mosi;
  logic        flash_miso = 1'b0;
  logic        flash_clock;

  flash_ctrl dut (
    .core_clk, .core_rst_n,
    .reg_sel, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  assign flash_clock = dut.u_usrmclk.pin_clock;

  task automatic access(input logic write, input logic [7:0] offset, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(posedge core_clk);
    reg_sel   <= 1'b1;
    reg_write <= write;
    reg_addr  <= offset[7:2];
    reg_wdata <= data;
    do @(posedge core_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_sel <= 1'b0;
    @(posedge core_clk);
  endtask

  // ==========================================================================
  // SPI flash model, mode 0
  // ==========================================================================
  // Data is taken on the rising clock edge and driven 8 ns after the falling
  // one, as the assumed figures of the flash budget give.
  logic [7:0] memory [int];
  logic [7:0] status_register = 8'h00;
  logic [7:0] shift_in;
  logic [7:0] shift_out;
  int         bit_count;
  int         byte_count;
  logic [7:0] command;
  logic [23:0] address;
  logic [7:0] page_data [$];
  int         commands_seen [logic [7:0]];
  realtime    mosi_changed;
  realtime    last_rise;
  int         timing_errors = 0;

  function automatic logic [7:0] memory_byte(int location);
    return memory.exists(location) ? memory[location] : 8'hFF;
  endfunction

  always @(flash_mosi) mosi_changed = $realtime;

  always @(negedge flash_cs_n) begin
    bit_count  = 0;
    byte_count = 0;
    page_data.delete();
  end

  always @(posedge flash_clock) begin
    if (!flash_cs_n) begin
      if ($realtime - mosi_changed < 20.0) timing_errors++;
      if (last_rise != 0 && $realtime - last_rise < 55.0) timing_errors++;
      last_rise = $realtime;
      shift_in = {shift_in[6:0], flash_mosi};
      bit_count++;
      if (bit_count == 8) begin
        bit_count = 0;
        if (byte_count == 0) begin
          command = shift_in;
          commands_seen[command] = commands_seen.exists(command) ? commands_seen[command] + 1 : 1;
        end else if (byte_count <= 3) begin
          address = {address[15:0], shift_in};
        end else if (command == 8'h02) begin
          page_data.push_back(shift_in);
        end
        byte_count++;
        if (command == 8'h05) shift_out = status_register;
        else if (command == 8'h03 && byte_count >= 4) shift_out = memory_byte(int'(address) + byte_count - 4);
        else shift_out = 8'h00;
      end
    end
  end

  always @(negedge flash_clock) begin
    if (!flash_cs_n) begin
      automatic logic bit_value = (byte_count >= 1 && (command == 8'h05 || (command == 8'h03 && byte_count >= 4)))
                                  ? shift_out[7 - bit_count] : 1'b0;
      #8 flash_miso = bit_value;
    end
  end

  always @(posedge flash_cs_n) begin
    if (command == 8'h06 && byte_count == 1) status_register[1] = 1'b1;
    if (command == 8'h02 && status_register[1] && !status_register[0]) begin
      foreach (page_data[index])
        memory[int'({address[23:8], 8'(address[7:0] + index)})] = memory_byte(int'({address[23:8], 8'(address[7:0] + index)})) & page_data[index];
      status_register = 8'h01;
      fork begin #(PROGRAM_NS) status_register = 8'h00; end join_none
    end
    if (command == 8'h20 && byte_count == 4 && status_register[1] && !status_register[0]) begin
      for (int index = 0; index < 4096; index++) memory.delete(int'({address[23:12], 12'h000}) + index);
      status_register = 8'h01;
      fork begin #(ERASE_NS) status_register = 8'h00; end join_none
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  logic [31:0] value;

  task automatic wait_idle();
    int polls = 0;
    do begin
      access(1'b0, 8'h08, 0, value);
      polls++;
    end while (value[0] && polls < 10_000);
    if (value[0]) fail("controller stays busy");
  endtask

  task automatic command_run(logic [2:0] operation, logic [23:0] target, int count);
    access(1'b1, 8'h04, {8'h0, target}, value);
    access(1'b1, 8'h00, {16'h0, 8'(count - 1), 5'h0, operation}, value);
    wait_idle();
  endtask

  initial begin
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // Status in the first cycle after reset
    access(1'b0, 8'h08, 0, value);
    if (value !== 32'h0) fail($sformatf("STATUS after reset %h", value));
    access(1'b0, 8'h18, 0, value);
    if (value !== 32'h0040_0000) fail("GOLDEN_END");

    // Registers read back
    access(1'b1, 8'h04, 32'hFF12_3456, value);
    access(1'b0, 8'h04, 0, value);
    if (value !== 32'h0012_3456) fail("ADDRESS read back");
    access(1'b1, 8'h10, 32'h0000_0013, value);
    access(1'b0, 8'h10, 0, value);
    if (value !== 32'h0000_0013) fail("POINTER read back");

    // Status read
    status_register = 8'h5C;
    command_run(3'd4, 24'h0, 1);
    access(1'b0, 8'h08, 0, value);
    if (value[15:8] !== 8'h5C) fail($sformatf("flash status %h", value[15:8]));
    access(1'b0, 8'h00, 0, value);
    if (value !== 32'h0000_0004) fail($sformatf("COMMAND read back %h", value));
    status_register = 8'h00;

    // Page program of 23 bytes, then a read of them and of 3 bytes beyond
    access(1'b1, 8'h10, 0, value);
    for (int index = 0; index < 6; index++) access(1'b1, 8'h14, 32'h1020_3040 + index * 32'h0101_0101, value);
    command_run(3'd3, 24'h40_0104, 23);
    for (int index = 0; index < 23; index++) begin
      automatic logic [31:0] word = 32'h1020_3040 + (index / 4) * 32'h0101_0101;
      if (memory_byte(32'h40_0104 + index) !== word[31 - 8 * (index % 4) -: 8])
        fail($sformatf("programmed byte %0d: %h", index, memory_byte(32'h40_0104 + index)));
    end
    if (memory_byte(32'h40_0104 + 23) !== 8'hFF) fail("byte after the page program");
    if (!commands_seen.exists(8'h06)) fail("no write enable before the program");

    access(1'b1, 8'h10, 0, value);
    for (int index = 0; index < 7; index++) access(1'b1, 8'h14, 32'h0, value);
    command_run(3'd1, 24'h40_0104, 26);
    access(1'b1, 8'h10, 0, value);
    for (int index = 0; index < 7; index++) begin
      logic [31:0] expected;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int location = 32'h40_0104 + 4 * index + lane;
        expected[31 - 8 * lane -: 8] = 4 * index + lane < 26 ? memory_byte(location) : 8'h00;
      end
      access(1'b0, 8'h14, 0, value);
      if (value !== expected) fail($sformatf("read word %0d: %h, %h expected", index, value, expected));
    end

    // A full buffer of 128 bytes, programmed and read back
    access(1'b1, 8'h10, 0, value);
    for (int index = 0; index < 32; index++) access(1'b1, 8'h14, {8'(4 * index), 8'(4 * index + 1), 8'(4 * index + 2), 8'(4 * index + 3)} ^ 32'h5A5A_5A5A, value);
    command_run(3'd3, 24'h40_0200, 128);
    access(1'b1, 8'h10, 0, value);
    for (int index = 0; index < 32; index++) access(1'b1, 8'h14, 32'h0, value);
    command_run(3'd1, 24'h40_0200, 128);
    access(1'b1, 8'h10, 0, value);
    for (int index = 0; index < 32; index++) begin
      access(1'b0, 8'h14, 0, value);
      if (value !== ({8'(4 * index), 8'(4 * index + 1), 8'(4 * index + 2), 8'(4 * index + 3)} ^ 32'h5A5A_5A5A))
        fail($sformatf("128-byte read word %0d: %h", index, value));
    end
    if (memory_byte(32'h40_0280) !== 8'hFF) fail("program beyond 128 bytes");

    // The first sector above the golden region may be erased
    memory[32'h40_0000] = 8'h00;
    command_run(3'd2, 24'h40_0000, 1);
    access(1'b0, 8'h08, 0, value);
    if (value[1]) fail("erase of the first sector above the golden region refused");
    if (memory_byte(32'h40_0000) !== 8'hFF) fail("first sector above the golden region not erased");
    memory[32'h40_0104] = 8'h10;

    // Sector erase
    memory[32'h40_1010] = 8'h00;
    command_run(3'd2, 24'h40_1010, 1);
    if (memory_byte(32'h40_1010) !== 8'hFF) fail("sector not erased");
    if (memory_byte(32'h40_0104) === 8'hFF) fail("erase reached the sector below");

    // The golden image region is refused, with no flash command
    begin
      automatic int programs = commands_seen[8'h02];
      automatic int erases   = commands_seen[8'h20];
      automatic int enables  = commands_seen[8'h06];
      memory[32'h3F_FF00] = 8'hA5;
      command_run(3'd2, 24'h3F_F000, 1);
      access(1'b0, 8'h08, 0, value);
      if (!value[1]) fail("erase of the golden region not refused");
      command_run(3'd3, 24'h3F_FF00, 4);
      access(1'b0, 8'h08, 0, value);
      if (!value[1]) fail("program of the golden region not refused");
      command_run(3'd2, 24'h00_0000, 1);
      if (commands_seen[8'h02] != programs || commands_seen[8'h20] != erases || commands_seen[8'h06] != enables)
        fail("flash commands sent for the golden region");
      if (memory_byte(32'h3F_FF00) !== 8'hA5) fail("golden region changed");
      // A read of the golden region is allowed
      command_run(3'd1, 24'h3F_FF00, 1);
      access(1'b0, 8'h08, 0, value);
      if (value[1]) fail("read of the golden region refused");
      access(1'b1, 8'h10, 0, value);
      access(1'b0, 8'h14, 0, value);
      if (value[31:24] !== 8'hA5) fail("read of the golden region");
    end

    // A core reset in the middle of a program deselects the flash at once,
    // and the first access after it finds the controller idle
    access(1'b1, 8'h04, 32'h0040_0300, value);
    access(1'b1, 8'h00, {16'h0, 8'd63, 5'h0, 3'd3}, value);
    repeat (200) @(posedge core_clk);
    if (flash_cs_n !== 1'b0) fail("program not under way when the reset comes");
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    #1;
    if (flash_cs_n !== 1'b1 || flash_clock !== 1'b0) fail("flash still selected in reset");
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    access(1'b0, 8'h08, 0, value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS after a reset in mid-program %h", value));
    status_register = 8'h00;
    command_run(3'd4, 24'h0, 1);
    access(1'b0, 8'h08, 0, value);
    if (value !== 32'h0) fail($sformatf("status read after a reset in mid-program %h", value));

    if (timing_errors != 0) fail($sformatf("%0d SPI timing errors", timing_errors));
    $display("flash sequence ended at %0t ns", $time);
    if (errors == 0) $display("PASS flash controller");
    else             $display("FAIL flash controller: %0d errors", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL flash controller: time-out");
    $finish;
  end

endmodule
