// ============================================================================
// tb_tx_assembler.sv : one transmit assembler against the reference model
// ============================================================================

module tb_tx_assembler;

  import tx_pkg::*;

  localparam int QUIET_CYCLES = 64;
  localparam int STEP_LIMIT   = 200000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #6944 core_clk = !core_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [1:0]        xb_valid;
  logic [1:0][2:0]   xb_ready;
  logic [1:0]        xb_sop;
  logic [1:0]        xb_eop;
  logic [1:0][1:0]   xb_kind;
  logic [1:0][145:0] xb_desc;
  logic [1:0][31:0]  xb_data;
  logic              accepting;
  logic [1:0]        tl_room;
  logic [1:0]        tl_grant;
  logic [1:0]        tl_valid;
  logic [1:0]        tl_ready;
  logic [1:0]        tl_start;
  logic [1:0]        tl_end;
  logic [1:0][31:0]  tl_data;
  logic              link_up;
  logic              mps_256;
  logic              fc_valid;
  logic              fc_init;
  logic              fc_vc;
  logic [1:0]        fc_kind;
  logic [7:0]        fc_header;
  logic [11:0]       fc_data;
  logic [7:0]        weight_vc0;
  logic [7:0]        weight_vc1;
  logic              vc1_release;
  logic [2:0]        vc1_release_port;
  logic [31:0]       count_tlps_vc0;
  logic [31:0]       count_tlps_vc1;
  logic [31:0]       count_payload_dws;
  logic [15:0]       count_ecc_corrected;
  logic [15:0]       count_ecc_poisoned;
  logic [15:0]       count_discarded;
  logic [7:0]        count_store_failed;
  logic              link_error;
  logic              vc1_credit_short;

  tx_assembler dut (
    .core_clk,
    .core_rst_n,
    .xb_valid,
    .xb_ready,
    .xb_sop,
    .xb_eop,
    .xb_kind,
    .xb_desc,
    .xb_data,
    .accepting,
    .tl_room,
    .tl_grant,
    .tl_valid,
    .tl_ready,
    .tl_start,
    .tl_end,
    .tl_data,
    .link_up,
    .mps_256,
    .fc_valid,
    .fc_init,
    .fc_vc,
    .fc_kind,
    .fc_header,
    .fc_data,
    .weight_vc0,
    .weight_vc1,
    .vc1_release,
    .vc1_release_port,
    .counters_clear (1'b0),
    .count_tlps_vc0,
    .count_tlps_vc1,
    .count_payload_dws,
    .count_ecc_corrected,
    .count_ecc_poisoned,
    .count_discarded,
    .count_store_failed,
    .link_error,
    .vc1_credit_short
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  int unsigned seed;
  int          live_steps;
  int          ready_percent;
  int          room_percent;
  int          gap_percent;
  int          errors;
  string       script_path;
  string       expect_path;

  function automatic int unsigned draw(int unsigned limit);
    return $urandom % limit;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("tb_tx_assembler: ERROR at %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Crossbar sources
  // ==========================================================================
  xb_desc_t       pending_desc [2][$];
  int             pending_count [2][$];
  logic [31:0]    pending_data [2][$];
  int             source_busy [2];
  int unsigned    presented [2];

  for (genvar vc = 0; vc < 2; vc++) begin : g_source
    initial begin
      xb_valid[vc] = 1'b0;
      xb_sop[vc]   = 1'b0;
      xb_eop[vc]   = 1'b0;
      xb_kind[vc]  = '0;
      xb_desc[vc]  = '0;
      xb_data[vc]  = '0;
      source_busy[vc] = 0;
      forever begin
        @(negedge core_clk);
        if (pending_desc[vc].size() != 0) begin
          xb_desc_t desc;
          int       count;
          source_busy[vc] = 1;
          desc  = pending_desc[vc].pop_front();
          count = pending_count[vc].pop_front();

          // Ready is a register, so a cycle shown while it is high at the
          // falling edge transfers at the next rising edge.
          while (!xb_ready[vc][desc.kind]) @(negedge core_clk);
          xb_valid[vc] = 1'b1;
          xb_sop[vc]   = 1'b1;
          xb_eop[vc]   = count == 0;
          xb_kind[vc]  = desc.kind;
          xb_desc[vc]  = desc;
          @(negedge core_clk);

          for (int beat = 0; beat < count; beat++) begin
            xb_valid[vc] = 1'b0;
            xb_sop[vc]   = 1'b0;
            while (draw(100) < gap_percent) @(negedge core_clk);
            xb_valid[vc] = 1'b1;
            xb_eop[vc]   = beat == count - 1;
            xb_data[vc]  = pending_data[vc].pop_front();
            while (!xb_ready[vc][desc.kind]) @(negedge core_clk);
            @(negedge core_clk);
          end
          if (vc == 1) vc1_ready_at.push_back(cycle);
          xb_valid[vc] = 1'b0;
          xb_sop[vc]   = 1'b0;
          xb_eop[vc]   = 1'b0;
          presented[vc]++;
          source_busy[vc] = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Link layer model
  // ==========================================================================
  // Takes one TLP at a time, a waiting VC1 TLP first at every boundary, and
  // drops tl_room only in the cycle after a grant. With +live=1 the steps of
  // the script follow each other a few cycles apart, so credit updates meet
  // grants of their pool; only a script whose order cannot depend on that
  // timing is run so.
  logic [31:0] expected_words [2][$];
  int          expected_lengths [2][$];
  logic [31:0] received [2][$];
  int          owner;
  int          room_hold [2];
  int          waiting [2];
  int          tlps_checked [2];
  int          releases [8];
  int          expected_releases [8];
  logic [1:0]  granted_last;
  logic        events_pending;

  // Credits as advertised on fc_*, and as used by the TLPs received
  typedef struct packed {
    logic [2:0][7:0]  header;
    logic [2:0][11:0] data;
    logic [2:0]       header_infinite;
    logic [2:0]       data_infinite;
  } pools_t;

  pools_t      advertised [2];
  logic [7:0]  header_used [2][3];
  logic [11:0] data_used [2][3];
  pools_t      at_grant [2][$];
  int          credit_checks;
  logic        link_was_up = 1'b0;

  // VC1 grant latency, from the latest of the transfer's last beat, the
  // moment its channel's waiting place was free and the rise of its room
  longint      cycle;
  longint      vc1_ready_at [$];
  longint      vc1_place_free_at;
  longint      vc1_room_at;
  logic        vc1_room_seen;
  int          vc1_latency_worst;
  int          vc1_bound;

  // Channel that the first grant after a step of link and credit events
  // must go to, or -1
  int          first_grant;
  int          first_checks;

  // Credit updates taken in the cycle of a grant decision, and VC0 commits
  // held behind a VC1 commit
  int          updates_with_grant;
  int          commits_held;
  int          need_held;
  int          need_meetings;

  initial begin
    owner        = -1;
    tl_ready     = '0;
    tl_room      = '1;
    room_hold    = '{0, 0};
    granted_last = '0;
    events_pending = 1'b0;
  end

  always @(negedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      if (granted_last[vc] && draw(100) >= room_percent) room_hold[vc] = 1 + draw(40);
      if (room_hold[vc] > 0) begin
        tl_room[vc] = 1'b0;
        room_hold[vc]--;
      end else begin
        tl_room[vc] = link_up && !events_pending;
      end
    end
    granted_last = tl_grant;

    tl_ready = '0;
    if (owner < 0) begin
      if (tl_valid[1]) owner = 1;
      else if (tl_valid[0]) owner = 0;
    end
    if (owner >= 0 && draw(100) < ready_percent) tl_ready[owner] = 1'b1;
  end

  // PCIe gate: limit - (used + need) modulo the field is at most half of it,
  // against the limits that stood when the TLP was granted
  task automatic check_credits(int vc, logic [31:0] first_word);
    pools_t      pools;
    int          kind;
    logic [11:0] need;
    logic [7:0]  header_gap;
    logic [11:0] data_gap;

    if (first_word[28:24] == 5'b01010) kind = 2;
    else if (first_word[30])           kind = 0;
    else                               kind = 1;
    need = !first_word[30]          ? 12'd0 :
           first_word[9:0] == 10'd0 ? 12'd256 : ({2'b00, first_word[9:0]} + 12'd3) >> 2;

    if (at_grant[vc].size() == 0) begin
      fail($sformatf("VC%0d TLP started without a grant", vc));
      return;
    end
    pools = at_grant[vc].pop_front();
    header_gap = pools.header[kind] - header_used[vc][kind] - 8'd1;
    data_gap   = pools.data[kind] - data_used[vc][kind] - need;
    if (!pools.header_infinite[kind] && header_gap > 8'd128)
      fail($sformatf("VC%0d kind %0d granted without a header credit", vc, kind));
    if (!pools.data_infinite[kind] && data_gap > 12'd2048)
      fail($sformatf("VC%0d kind %0d granted without %0d data credits", vc, kind, need));
    header_used[vc][kind] += 8'd1;
    data_used[vc][kind]   += need;
    credit_checks++;
  endtask

  task automatic check_tlp(int vc);
    int length;
    if (expected_lengths[vc].size() == 0) begin
      fail($sformatf("VC%0d TLP %0d not expected (%0d words, first %08h)", vc,
                     tlps_checked[vc], received[vc].size(), received[vc][0]));
      received[vc].delete();
      return;
    end
    length = expected_lengths[vc].pop_front();
    if (length != received[vc].size())
      fail($sformatf("VC%0d TLP %0d has %0d words, expected %0d", vc, tlps_checked[vc],
                     received[vc].size(), length));
    for (int i = 0; i < length; i++) begin
      logic [31:0] want;
      want = expected_words[vc].pop_front();
      if (i < received[vc].size() && received[vc][i] !== want)
        fail($sformatf("VC%0d TLP %0d word %0d is %08h, expected %08h", vc, tlps_checked[vc],
                       i, received[vc][i], want));
    end
    received[vc].delete();
    tlps_checked[vc]++;
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (fc_valid && dut.grant) updates_with_grant++;
      if (dut.u_ingest_vc0.commit_held) commits_held++;
      if (first_grant >= 0 && tl_grant != 2'b00) begin
        if (!tl_grant[first_grant])
          fail($sformatf("first grant of the step went to VC%0d, expected VC%0d",
                         tl_grant[1], first_grant));
        first_grant = -1;
      end
      for (int vc = 0; vc < 2; vc++) begin
        if (tl_grant[vc] && vc == 1) begin
          longint from;
          from = vc1_place_free_at > vc1_room_at ? vc1_place_free_at : vc1_room_at;
          if (vc1_ready_at.size() != 0) begin
            if (vc1_ready_at[0] > from) from = vc1_ready_at[0];
            void'(vc1_ready_at.pop_front());
          end
          if (int'(cycle - from) > vc1_latency_worst) vc1_latency_worst = int'(cycle - from);
          if (vc1_bound > 0 && cycle - from > longint'(vc1_bound))
            fail($sformatf("VC1 granted %0d cycles after it could be", cycle - from));
        end
        if (tl_grant[vc]) begin
          at_grant[vc].push_back(advertised[vc]);
          waiting[vc]++;
          if (waiting[vc] > 1) fail($sformatf("VC%0d granted with a TLP already waiting", vc));
        end
        if (tl_valid[vc] && tl_ready[vc]) begin
          if (tl_start[vc] != (received[vc].size() == 0))
            fail($sformatf("VC%0d start flag wrong at word %0d", vc, received[vc].size()));
          if (tl_start[vc]) begin
            if (vc == 1) vc1_place_free_at = cycle + 1;
            waiting[vc]--;
            check_credits(vc, tl_data[vc]);
          end
          received[vc].push_back(tl_data[vc]);
          if (tl_end[vc]) begin
            check_tlp(vc);
            owner = -1;
          end
        end
      end
      if (vc1_release) releases[vc1_release_port]++;
      if (!link_up && link_was_up) begin
        for (int vc = 0; vc < 2; vc++) begin
          advertised[vc] = '0;
          at_grant[vc].delete();
          for (int kind = 0; kind < 3; kind++) begin
            header_used[vc][kind] = '0;
            data_used[vc][kind]   = '0;
          end
        end
      end
      if (!link_up) begin
        vc1_ready_at.delete();
        waiting = '{0, 0};
        owner   = -1;
        received[0].delete();
        received[1].delete();
      end
      link_was_up = link_up;
      if (tl_room[1] && !vc1_room_seen) vc1_room_at = cycle;
      vc1_room_seen = tl_room[1];
      cycle++;
    end
  end

  // ==========================================================================
  // Link errors
  // ==========================================================================
  // The script brings the link down in a later step, as the link layer
  // would after a retrain. Nothing may be granted in between.
  int   link_errors = 0;
  logic link_error_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (link_error && !link_error_seen) link_errors++;
      if (link_error_seen && tl_grant != 2'b00) fail("grant after a link error");
      link_error_seen = link_error;
    end
  end

  // ==========================================================================
  // VC1 credit flag
  // ==========================================================================
  // The flag after each link-up, as the card's InitFC values rule it, is
  // checked two cycles after the assembler starts accepting
  int flags_expected [$];
  int flags_checked = 0;

  task automatic check_vc1_flag();
    repeat (2) @(negedge core_clk);
    if (flags_expected.size() == 0) begin
      fail("link-up without an expected VC1 credit flag");
      return;
    end
    if (vc1_credit_short !== 1'(flags_expected[0]))
      fail($sformatf("VC1 credit flag %b after link-up %0d, expected %0d", vc1_credit_short,
                     flags_checked, flags_expected[0]));
    void'(flags_expected.pop_front());
    flags_checked++;
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  int idle_cycles;

  always @(posedge core_clk) begin
    if (tl_valid != 2'b00 || tl_grant != 2'b00 || xb_valid != 2'b00 || vc1_release ||
        source_busy[0] != 0 || source_busy[1] != 0 || pending_desc[0].size() != 0 ||
        pending_desc[1].size() != 0 || dut.flushing)
      idle_cycles = 0;
    else
      idle_cycles++;
  end

  task automatic wait_quiet(int step);
    int cycles;
    cycles = 0;
    @(posedge core_clk);
    idle_cycles = 0;
    while (idle_cycles < QUIET_CYCLES) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > STEP_LIMIT) begin
        fail($sformatf("step %0d never went quiet", step));
        return;
      end
    end
  endtask

  // Memory 3 is the descriptor store, two 64-bit code words an entry
  task automatic inject(int memory, int word, logic [127:0] mask);
    case (memory)
      0: dut.u_ram_vc0.memory[word]            = dut.u_ram_vc0.memory[word] ^ mask[71:0];
      1: dut.u_ram_vc0.memory[1024 + word]     = dut.u_ram_vc0.memory[1024 + word] ^ mask[71:0];
      2: dut.u_ram_vc1.memory[word]            = dut.u_ram_vc1.memory[word] ^ mask[71:0];
      default: dut.u_store.memory[word] = dut.u_store.memory[word] ^ mask;
    endcase
  endtask

  task automatic run_script();
    int          fd;
    int          step;
    int          code;
    byte         command;
    int          a, b, c, d, e;
    logic [145:0] desc;
    logic [127:0] mask;
    logic [31:0] word;

    fd = $fopen(script_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", script_path));
      return;
    end
    step = 0;
    forever begin
      code = $fscanf(fd, " %c", command);
      if (code != 1) begin
        fail("script ends without E");
        break;
      end

      // The model applies the link and credit events of a step together
      // before it grants anything. The design is quiet at a step boundary,
      // so the room is held low while the events go in one per cycle and
      // released once the last has reached the eligibility stage.
      if (live_steps != 0) begin
        events_pending = 1'b0;
      end else if (command inside {"U", "D", "W", "F", "P"}) begin
        events_pending = 1'b1;
      end else if (events_pending) begin
        repeat (4) @(negedge core_clk);
        events_pending = 1'b0;
      end

      case (command)
        "U": begin
          code = $fscanf(fd, " %h", a);
          @(negedge core_clk);
          mps_256 = a[0];
          link_up = 1'b1;
          while (!accepting) @(negedge core_clk);
          fork
            check_vc1_flag();
          join_none
        end
        "D": begin
          @(negedge core_clk);
          link_up = 1'b0;
          @(negedge core_clk);
          while (dut.flushing) @(negedge core_clk);
        end
        "W": begin
          code = $fscanf(fd, " %h %h", a, b);
          weight_vc0 = 8'(a);
          weight_vc1 = 8'(b);
        end
        "F": begin
          code = $fscanf(fd, " %h %h %h %h %h", a, b, c, d, e);
          @(negedge core_clk);
          fc_valid  = 1'b1;
          fc_init   = a[0];
          fc_vc     = b[0];
          fc_kind   = 2'(c);
          fc_header = 8'(d);
          fc_data   = 12'(e);
          if (a[0]) begin
            advertised[b[0]].header[c]          = 8'(d);
            advertised[b[0]].data[c]            = 12'(e);
            advertised[b[0]].header_infinite[c] = d == 0;
            advertised[b[0]].data_infinite[c]   = e == 0;
            header_used[b[0]][c]                = '0;
            data_used[b[0]][c]                  = '0;
          end else begin
            if (!advertised[b[0]].header_infinite[c]) advertised[b[0]].header[c] = 8'(d);
            if (!advertised[b[0]].data_infinite[c])   advertised[b[0]].data[c]   = 12'(e);
          end
          @(negedge core_clk);
          fc_valid = 1'b0;
        end
        "X": begin
          code = $fscanf(fd, " %h %h %h", a, b, desc);
          pending_count[a].push_back(b);
          for (int i = 0; i < b; i++) begin
            code = $fscanf(fd, " %h", word);
            pending_data[a].push_back(word);
          end
          pending_desc[a].push_back(xb_desc_t'(desc));
        end
        "P": begin
          code = $fscanf(fd, " %h", a);
          if (live_steps == 0) begin
            first_grant = a;
            first_checks++;
          end
        end
        "I": begin
          code = $fscanf(fd, " %h %h %h", a, b, mask);
          @(negedge core_clk);
          inject(a, b, mask);
        end
        "S": begin
          if (live_steps != 0) repeat (draw(4)) @(negedge core_clk);
          else                 wait_quiet(step);
          step++;
        end
        "E": begin
          wait_quiet(step);
          break;
        end
        default: begin
          fail($sformatf("unknown script command '%c'", command));
          break;
        end
      endcase
    end
    $fclose(fd);
  endtask

  task automatic load_expected(output int discarded, output int corrected,
                               output int poisoned, output int failed);
    int          fd;
    int          code;
    byte         command;
    int          a, b, c;
    logic [31:0] word;

    discarded = -1;
    corrected = -1;
    poisoned  = -1;
    failed    = 0;
    fd = $fopen(expect_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", expect_path));
      return;
    end
    forever begin
      code = $fscanf(fd, " %c", command);
      if (code != 1) begin
        fail("expectation ends without E");
        break;
      end
      if (command == "E") break;
      case (command)
        "T": begin
          code = $fscanf(fd, " %h %h", a, b);
          expected_lengths[a].push_back(b);
          for (int i = 0; i < b; i++) begin
            code = $fscanf(fd, " %h", word);
            expected_words[a].push_back(word);
          end
        end
        "R": begin
          code = $fscanf(fd, " %h %h", a, b);
          expected_releases[a] = b;
        end
        "C": code = $fscanf(fd, " %h %h %h", discarded, corrected, poisoned);
        "K": code = $fscanf(fd, " %h", failed);
        "V": begin
          code = $fscanf(fd, " %h", a);
          for (int i = 0; i < a; i++) begin
            code = $fscanf(fd, " %h", b);
            flags_expected.push_back(b);
          end
        end
        default: begin
          fail($sformatf("unknown expectation '%c'", command));
          break;
        end
      endcase
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int discarded;
    int corrected;
    int poisoned;
    int failed;
    int expected_tlps [2];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("room=%d", room_percent)) room_percent = 80;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("vc1_bound=%d", vc1_bound)) vc1_bound = 0;
    if (!$value$plusargs("live=%d", live_steps)) live_steps = 0;
    if (!$value$plusargs("meetings=%d", need_meetings)) need_meetings = 0;
    if (!$value$plusargs("held=%d", need_held)) need_held = 0;
    updates_with_grant = 0;
    commits_held       = 0;
    cycle             = 0;
    vc1_place_free_at = 0;
    vc1_room_at       = 0;
    vc1_room_seen     = 1'b0;
    first_grant       = -1;
    first_checks      = 0;
    vc1_latency_worst = 0;
    if (!$value$plusargs("script=%s", script_path)) script_path = "script.txt";
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "expect.txt";
    void'($urandom(seed));

    errors     = 0;
    link_up    = 1'b0;
    mps_256    = 1'b0;
    fc_valid   = 1'b0;
    fc_init    = 1'b0;
    fc_vc      = 1'b0;
    fc_kind    = '0;
    fc_header  = '0;
    fc_data    = '0;
    weight_vc0 = 8'd1;
    weight_vc1 = 8'd8;
    releases          = '{default: 0};
    expected_releases = '{default: 0};
    tlps_checked      = '{0, 0};
    waiting           = '{0, 0};
    credit_checks     = 0;
    advertised[0]     = '0;
    advertised[1]     = '0;
    for (int vc = 0; vc < 2; vc++) begin
      for (int kind = 0; kind < 3; kind++) begin
        header_used[vc][kind] = '0;
        data_used[vc][kind]   = '0;
      end
    end

    load_expected(discarded, corrected, poisoned, failed);
    expected_tlps[0] = expected_lengths[0].size();
    expected_tlps[1] = expected_lengths[1].size();

    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    run_script();

    for (int vc = 0; vc < 2; vc++) begin
      if (expected_lengths[vc].size() != 0)
        fail($sformatf("VC%0d: %0d expected TLPs never sent", vc, expected_lengths[vc].size()));
    end
    for (int port = 0; port < 8; port++) begin
      if (releases[port] != expected_releases[port])
        fail($sformatf("port %0d: %0d VC1 releases, expected %0d", port, releases[port],
                       expected_releases[port]));
    end
    if (count_discarded != 16'(discarded))
      fail($sformatf("%0d discarded, expected %0d", count_discarded, discarded));
    if (count_ecc_corrected != 16'(corrected))
      fail($sformatf("%0d corrected, expected %0d", count_ecc_corrected, corrected));
    if (count_ecc_poisoned != 16'(poisoned))
      fail($sformatf("%0d poisoned, expected %0d", count_ecc_poisoned, poisoned));
    if (count_store_failed != 8'(failed) || link_errors != failed)
      fail($sformatf("%0d descriptor failures counted and %0d link errors, expected %0d",
                     count_store_failed, link_errors, failed));
    if (link_error && link_up)
      fail("link error still raised on a link that came up again");
    if (flags_expected.size() != 0)
      fail($sformatf("%0d link-ups with an expected VC1 credit flag never came", flags_expected.size()));
    if (count_tlps_vc0 != 32'(tlps_checked[0]) || count_tlps_vc1 != 32'(tlps_checked[1]))
      fail("TLP counters disagree with the TLPs received");

    // Every finite pool must end exactly at what was advertised and used
    if (link_up) begin
      for (int vc = 0; vc < 2; vc++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int q;
          q = 3 * vc + kind;
          if (!advertised[vc].header_infinite[kind] &&
              (dut.u_arbiter.header_limit[q] != advertised[vc].header[kind] ||
               dut.u_arbiter.header_used[q] != header_used[vc][kind]))
            fail($sformatf("VC%0d kind %0d header pool ends at %0d of %0d, expected %0d of %0d",
                           vc, kind, dut.u_arbiter.header_used[q], dut.u_arbiter.header_limit[q],
                           header_used[vc][kind], advertised[vc].header[kind]));
          if (!advertised[vc].data_infinite[kind] &&
              (dut.u_arbiter.data_limit[q] != advertised[vc].data[kind] ||
               dut.u_arbiter.data_used[q] != data_used[vc][kind]))
            fail($sformatf("VC%0d kind %0d data pool ends at %0d of %0d, expected %0d of %0d",
                           vc, kind, dut.u_arbiter.data_used[q], dut.u_arbiter.data_limit[q],
                           data_used[vc][kind], advertised[vc].data[kind]));
        end
      end
    end

    $display("tb_tx_assembler: %0d VC0 and %0d VC1 TLPs checked of %0d and %0d, %0d discarded,",
             tlps_checked[0], tlps_checked[1], expected_tlps[0], expected_tlps[1],
             count_discarded);
    $display("tb_tx_assembler: %0d corrected, %0d poisoned, %0d descriptor failures, %0d credit checks, %0d cycles",
             count_ecc_corrected, count_ecc_poisoned, count_store_failed, credit_checks, cycle);
    $display("tb_tx_assembler: VC1 granted at most %0d cycles after it could be, %0d first grants checked",
             vc1_latency_worst, first_checks);
    if (first_grant >= 0) fail("the last step's first grant never came");
    $display("tb_tx_assembler: %0d credit updates in the cycle of a grant", updates_with_grant);
    $display("tb_tx_assembler: VC1 credit flag checked at %0d link-ups", flags_checked);
    $display("tb_tx_assembler: %0d VC0 commits held behind a VC1 commit", commits_held);
    if (commits_held < need_held)
      fail($sformatf("only %0d VC0 commits held, %0d wanted", commits_held, need_held));
    if (updates_with_grant < need_meetings)
      fail($sformatf("only %0d credit updates met a grant, %0d wanted", updates_with_grant,
                     need_meetings));
    if (credit_checks != tlps_checked[0] + tlps_checked[1])
      fail("a TLP went without its credit check");
    if (errors == 0) $display("tb_tx_assembler: PASS");
    else             $display("tb_tx_assembler: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
