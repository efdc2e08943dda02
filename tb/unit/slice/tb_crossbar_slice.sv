// ============================================================================
// tb_crossbar_slice.sv : two port stages between a source and sink model
// ============================================================================

module tb_crossbar_slice;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  int seed;
  int errors;
  int cycles;
  int transfers_sent;
  int transfers_taken;
  int stale_descriptors;
  int drop_percent;
  int gap_percent;
  bit wait_check;
  bit stop;
  int data_run;
  int data_run_best;
  int cycle;
  int last_end;
  int gap_best;

  // ==========================================================================
  // Source, sink and two stages
  // ==========================================================================
  logic         src_valid;
  logic [2:0]   src_ready;
  logic         src_sop;
  logic         src_eop;
  logic [1:0]   src_kind;
  logic [145:0] src_desc;
  logic [31:0]  src_data;
  logic         hop_valid;
  logic [2:0]   hop_ready;
  logic         hop_sop;
  logic         hop_eop;
  logic [1:0]   hop_kind;
  logic [145:0] hop_desc;
  logic [31:0]  hop_data;
  logic         snk_valid;
  logic [2:0]   snk_ready;
  logic         snk_sop;
  logic         snk_eop;
  logic [1:0]   snk_kind;
  logic [145:0] snk_desc;
  logic [31:0]  snk_data;

  crossbar_slice u_first (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .in_valid   (src_valid),
    .in_ready   (src_ready),
    .in_sop     (src_sop),
    .in_eop     (src_eop),
    .in_kind    (src_kind),
    .in_desc    (src_desc),
    .in_data    (src_data),
    .out_valid  (hop_valid),
    .out_ready  (hop_ready),
    .out_sop    (hop_sop),
    .out_eop    (hop_eop),
    .out_kind   (hop_kind),
    .out_desc   (hop_desc),
    .out_data   (hop_data)
  );

  crossbar_slice u_second (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .in_valid   (hop_valid),
    .in_ready   (hop_ready),
    .in_sop     (hop_sop),
    .in_eop     (hop_eop),
    .in_kind    (hop_kind),
    .in_desc    (hop_desc),
    .in_data    (hop_data),
    .out_valid  (snk_valid),
    .out_ready  (snk_ready),
    .out_sop    (snk_sop),
    .out_eop    (snk_eop),
    .out_kind   (snk_kind),
    .out_desc   (snk_desc),
    .out_data   (snk_data)
  );

  // ==========================================================================
  // Expected cycles
  // ==========================================================================
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [1:0]   kind;
    logic [145:0] desc;
    logic [31:0]  data;
  } beat_t;

  beat_t expected [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("tb_crossbar_slice: ERROR at %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================
  // Presents a descriptor only of a kind whose ready bit it saw in the last
  // cycle, never on the bits of the cycle in which its last transfer ended,
  // and holds every cycle until it transfers. Gaps fall between data cycles.
  logic [2:0] seen_ready;
  logic       ended;
  int         beats_left;
  logic [1:0] current_kind;
  int         sequence_number;

  function automatic logic [145:0] make_desc(input int number, input logic [1:0] kind, input int beats);
    logic [145:0] value;
    value = 146'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    value[144:143] = kind;
    value[139:130] = 10'(beats);
    value[31:0]    = 32'(number);
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_valid       <= 1'b0;
      src_sop         <= 1'b0;
      src_eop         <= 1'b0;
      src_kind        <= '0;
      src_desc        <= '0;
      src_data        <= '0;
      seen_ready      <= '0;
      ended           <= 1'b0;
      beats_left      <= 0;
      current_kind    <= '0;
      sequence_number <= 0;
    end else begin
      logic taken;
      taken = src_valid && src_ready[src_kind];
      seen_ready <= src_ready;
      ended      <= taken && src_eop;

      if (taken) begin
        expected.push_back('{src_sop, src_eop, src_kind, src_desc, src_data});
        if (src_eop) transfers_sent++;
      end

      if (!src_valid || taken) begin
        src_valid <= 1'b0;
        if (taken && !src_eop) begin
          if (($urandom() % 100) >= gap_percent) begin
            src_valid  <= 1'b1;
            src_sop    <= 1'b0;
            src_eop    <= beats_left == 1;
            src_data   <= $urandom();
            beats_left <= beats_left - 1;
          end
        end else if (beats_left != 0) begin
          if (($urandom() % 100) >= gap_percent) begin
            src_valid  <= 1'b1;
            src_sop    <= 1'b0;
            src_eop    <= beats_left == 1;
            src_data   <= $urandom();
            beats_left <= beats_left - 1;
          end
        end else if (!stop && !(taken && src_eop) && !ended && seen_ready != '0) begin
          logic [1:0] kind;
          int         beats;
          kind = 2'($urandom() % 3);
          if (seen_ready[kind]) begin
            beats = ($urandom() % 4 == 0) ? 0 : 1 + ($urandom() % 16);
            src_valid       <= 1'b1;
            src_sop         <= 1'b1;
            src_eop         <= beats == 0;
            src_kind        <= kind;
            src_desc        <= make_desc(sequence_number, kind, beats);
            beats_left      <= beats;
            current_kind    <= kind;
            sequence_number <= sequence_number + 1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sink
  // ==========================================================================
  // Room of each kind in transfers; a descriptor and its payload take one
  // place, freed some cycles after the transfer ends. Ready bits are
  // registers, hold through a started transfer, and may drop on their own
  // between transfers, as the assembler's do when its store is busy.
  int         room [3];
  int         release_delay [$];
  logic [1:0] release_kind [$];
  logic       snk_active;
  logic [1:0] snk_active_kind;
  logic [2:0] room_ready;
  logic       drop;

  always_comb begin
    for (int k = 0; k < 3; k++) room_ready[k] = room[k] > 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snk_ready       <= '0;
      snk_active      <= 1'b0;
      snk_active_kind <= '0;
      for (int k = 0; k < 3; k++) room[k] = 2;
      release_delay.delete();
      release_kind.delete();
    end else begin
      logic taken;
      logic active_next;
      beat_t want;
      taken = snk_valid && snk_ready[snk_kind];

      // A descriptor presented on a kind without room shows stale ready bits
      if (snk_valid && snk_sop && !room_ready[snk_kind] && wait_check) stale_descriptors++;

      if (taken) begin
        if (expected.size() == 0) begin
          fail("cycle taken that was never sent");
        end else begin
          want = expected.pop_front();
          if (snk_sop != want.sop || snk_eop != want.eop || snk_kind != want.kind)
            fail($sformatf("framing: sop %b eop %b kind %0d, expected %b %b %0d", snk_sop, snk_eop,
                           snk_kind, want.sop, want.eop, want.kind));
          else if (snk_sop && snk_desc != want.desc)
            fail($sformatf("descriptor %0d differs", want.desc[31:0]));
          else if (!snk_sop && snk_data != want.data)
            fail("data differs");
        end
        if (snk_sop) room[snk_kind] = room[snk_kind] - 1;
        if (snk_eop) begin
          transfers_taken++;
          release_delay.push_back(3 + int'($urandom() % 20));
          release_kind.push_back(snk_kind);
        end
      end

      for (int i = 0; i < release_delay.size(); i++) release_delay[i]--;
      while (release_delay.size() != 0 && release_delay[0] <= 0) begin
        room[release_kind[0]] = room[release_kind[0]] + 1;
        void'(release_delay.pop_front());
        void'(release_kind.pop_front());
      end

      active_next = taken ? !snk_eop : snk_active;
      if (taken && snk_sop) snk_active_kind <= snk_kind;
      snk_active <= active_next;

      drop = ($urandom() % 100) < drop_percent;
      if (active_next)              snk_ready <= 3'b001 << (taken && snk_sop ? snk_kind : snk_active_kind);
      else if (taken && snk_eop)    snk_ready <= '0;
      else if (drop)                snk_ready <= '0;
      else for (int k = 0; k < 3; k++) snk_ready[k] <= room[k] > 0;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Each run ends with the source stopped and both stages drained, so every
  // cycle sent must have arrived
  task automatic run(input string name, input int gap, input int drop_chance, input int length);
    int errors_before;
    gap_percent     = gap;
    drop_percent    = drop_chance;
    wait_check      = drop_chance == 0;
    stop            = 1'b0;
    transfers_sent  = 0;
    transfers_taken = 0;
    data_run_best   = 0;
    gap_best        = 1_000_000;
    last_end        = -1_000_000;
    rst_n           = 1'b0;
    repeat (3) @(posedge clk);
    expected.delete();
    rst_n = 1'b1;
    repeat (length) @(posedge clk);
    stop = 1'b1;
    repeat (200) @(posedge clk);
    errors_before = errors;
    if (expected.size() != 0 || transfers_sent != transfers_taken)
      fail($sformatf("%s: %0d transfers sent, %0d taken, %0d cycles left over", name, transfers_sent,
                     transfers_taken, expected.size()));
    if (transfers_taken < length / 100)
      fail($sformatf("%s: only %0d transfers in %0d cycles", name, transfers_taken, length));
    $display("tb_crossbar_slice: %s, %0d transfers, longest data run %0d cycles, %0d cycles from a last cycle",
             name, transfers_taken, data_run_best, gap_best);
    $display("tb_crossbar_slice: %s, to the next descriptor at the earliest, %0d errors", name,
             errors - errors_before);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    rst_n  = 1'b0;

    // A sink whose ready bits fall only for room: no descriptor may meet a
    // full kind, and data must pass one cycle a clock
    run("back to back", 0, 0, 20_000);
    if (data_run_best < 16) fail($sformatf("back to back: longest data run %0d cycles", data_run_best));
    run("source gaps", 30, 0, 20_000);
    if (stale_descriptors != 0)
      fail($sformatf("%0d descriptors presented on a kind without room", stale_descriptors));

    // A sink that also drops its ready bits between transfers
    run("sink drops", 10, 20, 20_000);

    $display("tb_crossbar_slice: seed %0d, %0d errors", seed, errors);
    if (errors == 0) $display("PASS tb_crossbar_slice");
    else             $display("FAIL tb_crossbar_slice");
    $finish;
  end

  // Cycles of data back to back while the sink holds ready, and the
  // shortest time from a transfer's last cycle to the next descriptor at the
  // source
  always @(posedge clk) begin
    cycle++;
    if (rst_n && src_valid && src_ready[src_kind] && src_sop && cycle - last_end < gap_best)
      gap_best = cycle - last_end;
    if (rst_n && src_valid && src_ready[src_kind] && src_eop) last_end = cycle;
  end

  always @(posedge clk) begin
    if (rst_n && snk_valid && snk_ready[snk_kind] && !snk_sop) data_run++;
    else                                                       data_run = 0;
    if (data_run > data_run_best) data_run_best = data_run;
  end

endmodule
