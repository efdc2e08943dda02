// ============================================================================
// tb_ll_rx.sv : receive half of the link layer, file-driven testbench
// ============================================================================

`timescale 1ns/1ps

module tb_ll_rx;

  localparam logic [2:0] PORT = 3'd2;

  // ==========================================================================
  // Clock, reset and options
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string  stim_path;
  string  log_path;
  int     seed;
  int     gap;
  int     stall;
  int     max_credit_wait;
  int     max_release;
  int     log_file;
  int     errors = 0;

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic                  lk_rx_valid = 1'b0;
  logic [26:0]           lk_rx_column = '0;
  logic [2:0]            lk_rx_error = '0;
  logic                  lk_link_up = 1'b1;
  logic                  lk_link_reset = 1'b0;
  logic                  lk_recovery = 1'b0;
  logic                  tx_fc_active = 1'b1;
  logic [1:0][11:0]      rx_ack_seq;
  logic [1:0]            rx_ack_now;
  logic [1:0]            rx_nak_request;
  logic                  rx_tlp_good;
  logic                  rx_tlp_space;
  logic [12:0]           rx_tlp_bytes;
  logic                  rx_fc_valid;
  logic                  rx_fc_init;
  logic                  rx_fc_second;
  logic                  rx_fc_vc;
  logic [1:0]            rx_fc_kind;
  logic [7:0]            rx_fc_header;
  logic [11:0]           rx_fc_data;
  logic                  rx_acknak_valid;
  logic                  rx_acknak_nak;
  logic                  rx_acknak_space;
  logic [11:0]           rx_acknak_seq;
  logic [1:0][2:0]       rx_finite;
  logic [1:0][2:0]       rx_limit_moved;
  logic [2:0]            tx_limit_type = '0;
  logic [7:0]            rx_chosen_header;
  logic [11:0]           rx_chosen_data;
  logic                  rx_chosen_free;

  // Initial values of the receive credits, as rx_credits advertises them
  localparam logic [1:0][2:0][7:0]  rx_init_header = {8'd1, 8'd1, 8'd1, 8'd32, 8'd32, 8'd32};
  localparam logic [1:0][2:0][11:0] rx_init_data   = {12'd1, 12'd1, 12'd1, 12'd256, 12'd0, 12'd512};
  logic [1:0][2:0][7:0]  rx_limit_header;
  logic [1:0][2:0][11:0] rx_limit_data;
  logic [1:0]            xb_valid;
  logic [1:0][2:0]       xb_ready = '0;
  logic [1:0]            xb_sop;
  logic [1:0]            xb_eop;
  logic [1:0][1:0]       xb_kind;
  logic [1:0][145:0]     xb_desc;
  logic [1:0][31:0]      xb_data;
  logic                  vc1_release = 1'b0;
  logic                  count_clear = 1'b0;
  logic [3:0]            count_select = '0;
  logic [15:0]           count_value;
  logic                  lcrc_error;

  ll_rx #(.PORT(PORT)) dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .lk_rx_valid    (lk_rx_valid),
    .lk_rx_column   (lk_rx_column),
    .lk_rx_error    (lk_rx_error),
    .lk_link_up     (lk_link_up),
    .lk_link_reset  (lk_link_reset),
    .lk_recovery    (lk_recovery),
    .tx_fc_active   (tx_fc_active),
    .rx_ack_seq     (rx_ack_seq),
    .rx_ack_now     (rx_ack_now),
    .rx_nak_request (rx_nak_request),
    .rx_tlp_good    (rx_tlp_good),
    .rx_tlp_space   (rx_tlp_space),
    .rx_tlp_bytes   (rx_tlp_bytes),
    .rx_fc_valid    (rx_fc_valid),
    .rx_fc_init     (rx_fc_init),
    .rx_fc_second   (rx_fc_second),
    .rx_fc_vc       (rx_fc_vc),
    .rx_fc_kind     (rx_fc_kind),
    .rx_fc_header   (rx_fc_header),
    .rx_fc_data     (rx_fc_data),
    .rx_acknak_valid(rx_acknak_valid),
    .rx_acknak_nak  (rx_acknak_nak),
    .rx_acknak_space(rx_acknak_space),
    .rx_acknak_seq  (rx_acknak_seq),
    .rx_finite      (rx_finite),
    .rx_limit_header(rx_limit_header),
    .rx_limit_data  (rx_limit_data),
    .rx_limit_moved (rx_limit_moved),
    .tx_limit_type  (tx_limit_type),
    .rx_chosen_header(rx_chosen_header),
    .rx_chosen_data (rx_chosen_data),
    .rx_chosen_free (rx_chosen_free),
    .xb_valid       (xb_valid),
    .xb_ready       (xb_ready),
    .xb_sop         (xb_sop),
    .xb_eop         (xb_eop),
    .xb_kind        (xb_kind),
    .xb_desc        (xb_desc),
    .xb_data        (xb_data),
    .vc1_release    (vc1_release),
    .count_clear    (count_clear),
    .count_select   (count_select),
    .count_value    (count_value),
    .lcrc_error     (lcrc_error)
  );

  task automatic fail(input string message);
    $display("tb_ll_rx: ERROR at %0t: %s", $time, message);
    errors++;
    if (errors > 20) $fatal(1, "tb_ll_rx: too many errors");
  endtask

  // ==========================================================================
  // Crossbar sink
  // ==========================================================================
  // Ready bits are registers. A kind whose descriptor has been taken stays
  // ready until its last cycle, as the crossbar port requires.
  logic [1:0][2:0] hold_mask = '1;
  logic [1:0]      in_transfer = '0;
  logic [1:0][1:0] transfer_kind;
  logic [1:0][145:0] transfer_desc;
  logic [31:0]     transfer_data [2][$];
  logic [1:0][2:0] ready_before = '0;
  logic [1:0]      valid_before = '0;
  logic [1:0][145:0] desc_before;
  logic [1:0][31:0]  data_before;
  logic [1:0]        sop_before;
  logic [1:0]        eop_before;
  logic [1:0][1:0]   kind_before;
  logic [1:0]        taken_before = '0;
  int                quiet_cycles = 0;
  int                transfers_done [2] = '{0, 0};

  always @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      logic taken;
      taken = xb_valid[v] && xb_ready[v][xb_kind[v]];

      // Handshake rules
      if (rst_n && valid_before[v] && !taken_before[v]) begin
        if (!xb_valid[v] || xb_desc[v] !== desc_before[v] || xb_sop[v] !== sop_before[v]
            || xb_eop[v] !== eop_before[v] || xb_kind[v] !== kind_before[v]
            || (!xb_sop[v] && xb_data[v] !== data_before[v]))
          fail($sformatf("channel %0d changed a cycle before it transferred", v));
      end
      if (rst_n && xb_valid[v] && xb_sop[v] && (!valid_before[v] || taken_before[v])
          && !in_transfer[v] && !ready_before[v][xb_kind[v]])
        fail($sformatf("channel %0d presented kind %0d without seeing it ready", v, xb_kind[v]));

      if (taken) begin
        if (xb_sop[v]) begin
          if (in_transfer[v]) fail($sformatf("channel %0d descriptor inside a transfer", v));
          in_transfer[v]    = 1'b1;
          transfer_kind[v]  = xb_kind[v];
          transfer_desc[v]  = xb_desc[v];
          transfer_data[v].delete();
          if (xb_desc[v][144:143] != xb_kind[v]) fail("descriptor kind differs from xb_kind");
          if (xb_desc[v][145] != 1'(v)) fail("descriptor channel differs from the port");
        end else begin
          if (!in_transfer[v]) fail($sformatf("channel %0d data outside a transfer", v));
          if (xb_kind[v] != transfer_kind[v]) fail("xb_kind changed inside a transfer");
          transfer_data[v].push_back(xb_data[v]);
        end

        if (xb_eop[v]) begin
          string line;
          int    expected;
          expected = transfer_desc[v][141] ? int'(transfer_desc[v][139:130]) : 0;
          if (transfer_data[v].size() != expected)
            fail($sformatf("channel %0d carried %0d beats for length %0d", v,
                           transfer_data[v].size(), expected));
          line = $sformatf("X %0d %0d %037h %0d", v, transfer_kind[v], transfer_desc[v],
                           transfer_data[v].size());
          foreach (transfer_data[v][i]) line = {line, $sformatf(" %08h", transfer_data[v][i])};
          $fdisplay(log_file, "%s", line);
          in_transfer[v] = 1'b0;
          transfers_done[v]++;
        end
      end

      valid_before[v] <= xb_valid[v];
      taken_before[v] <= taken;
      desc_before[v]  <= xb_desc[v];
      data_before[v]  <= xb_data[v];
      sop_before[v]   <= xb_sop[v];
      eop_before[v]   <= xb_eop[v];
      kind_before[v]  <= xb_kind[v];
      ready_before[v] <= xb_ready[v];
    end

    // Next ready bits
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 3; k++) begin
        logic busy;
        busy = (in_transfer[v] && transfer_kind[v] == 2'(k));
        if (busy) xb_ready[v][k] <= 1'b1;
        else xb_ready[v][k] <= rst_n && hold_mask[v][k] && ($urandom_range(99) >= stall);
      end
    end

    if (xb_valid != 0 || lk_rx_valid || vc1_release || lk_link_reset) quiet_cycles <= 0;
    else quiet_cycles <= quiet_cycles + 1;
  end

  // ==========================================================================
  // Link layer and DLLP events
  // ==========================================================================
  logic [1:0][11:0] ack_before = {12'd4095, 12'd4095};
  int               cycle_count = 0;
  int               commit_cycles [$];
  int               release_longest = 0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rx_tlp_good) $fdisplay(log_file, "T GOOD %0d %0d", rx_tlp_space, rx_tlp_bytes);
      for (int s = 0; s < 2; s++)
        if (rx_ack_seq[s] != ack_before[s]) $fdisplay(log_file, "T ACKSEQ %0d %0d", s, rx_ack_seq[s]);
      for (int s = 0; s < 2; s++)
        if (rx_ack_now[s]) $fdisplay(log_file, "T ACKNOW %0d %0d", s, rx_ack_seq[s]);
      for (int s = 0; s < 2; s++)
        if (rx_nak_request[s]) $fdisplay(log_file, "T NAK %0d %0d", s, rx_ack_seq[s]);
      if (rx_fc_valid)
        $fdisplay(log_file, "D FC %0d %0d %0d %0d %0d %0d", rx_fc_init, rx_fc_second, rx_fc_vc,
                  rx_fc_kind, rx_fc_header, rx_fc_data);
      if (rx_acknak_valid)
        $fdisplay(log_file, "D ACKNAK %0d %0d %0d", rx_acknak_nak, rx_acknak_space, rx_acknak_seq);

      // Release of a posted entry, from its commit to the move of its
      // limit, for the credit round trip of the budget. The posted limit
      // moves for queue entries alone unless a posted TLP is dropped.
      if (dut.u_path.commit_valid && dut.u_path.commit_kind == 2'd0) commit_cycles.push_back(cycle_count);
      if (rx_limit_moved[0][0] && commit_cycles.size() > 0) begin
        if (cycle_count - commit_cycles[0] > release_longest) release_longest = cycle_count - commit_cycles[0];
        void'(commit_cycles.pop_front());
      end
      if (lk_link_reset) commit_cycles.delete();

      // The limit chosen for the transmit half's DLLPs, whenever the adder
      // leaves it free
      if (rx_chosen_free && (rx_chosen_header != rx_limit_header[tx_limit_type / 3][tx_limit_type % 3]
                             || rx_chosen_data != rx_limit_data[tx_limit_type / 3][tx_limit_type % 3]))
        fail($sformatf("limit of type %0d shown as %0d/%0d", tx_limit_type, rx_chosen_header, rx_chosen_data));
      tx_limit_type <= tx_limit_type == 3'd5 ? 3'd0 : tx_limit_type + 3'd1;

      // A TLP's verdict lands before the next TLP's first body word
      if (dut.body_valid && (dut.tlp_end || dut.verdict_valid))
        fail("body word in the cycle of a TLP end or verdict");
    end
    ack_before <= rx_ack_seq;
  end

  // ==========================================================================
  // Card credit gate
  // ==========================================================================
  logic [1:0][2:0][7:0]  consumed_header = '0;
  logic [1:0][2:0][11:0] consumed_data = '0;

  function automatic logic credit_ok(input int v, input int k, input int data);
    logic [7:0]  header_left;
    logic [11:0] data_left;
    header_left = rx_limit_header[v][k] - consumed_header[v][k] - 8'd1;
    data_left   = rx_limit_data[v][k] - consumed_data[v][k] - 12'(data);
    return (rx_init_header[v][k] == 0 || !header_left[7])
        && (rx_init_data[v][k] == 0 || !data_left[11]);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_quiet();
    int limit;
    limit = 0;
    do begin
      @(negedge clk);
      limit++;
      if (limit > 200000) $fatal(1, "tb_ll_rx: the crossbar ports never went quiet");
    end while (quiet_cycles < 300);
  endtask

  task automatic flip(input int ram, input int address, input int bit_index);
    int word;
    case (ram)
      0:       word = 1536 + address;
      1:       word = address;
      default: word = 1024 + address;
    endcase
    dut.u_path.u_queue.u_ram.memory[word][bit_index] = ~dut.u_path.u_queue.u_ram.memory[word][bit_index];
  endtask

  initial begin
    int    stim_file;
    string line;
    string command;
    int    a;
    int    b;
    int    c;
    int    fields;
    int    lines;
    bit    ended;
    int    columns_sent;
    int    credit_wait;

    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "tb_ll_rx: +stim= missing");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "tb_ll_rx: +log= missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap)) gap = 1;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("max_credit_wait=%d", max_credit_wait)) max_credit_wait = -1;
    if (!$value$plusargs("max_release=%d", max_release)) max_release = -1;
    void'($urandom(seed));

    stim_file = $fopen(stim_path, "r");
    if (stim_file == 0) $fatal(1, "tb_ll_rx: cannot open %s", stim_path);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $fatal(1, "tb_ll_rx: cannot write %s", log_path);

    idle(5);
    rst_n = 1'b1;
    idle(5);

    lines        = 0;
    ended        = 0;
    columns_sent = 0;
    credit_wait  = 0;
    while (!ended && $fgets(line, stim_file) > 0) begin
      lines++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = $sscanf(line, "%s", command);
      case (command)
        "C", "H": fields = $sscanf(line, "%s %h %h", command, a, b);
        "E":      fields = $sscanf(line, "%s %d %h %d", command, a, b, c);
        default:  fields = $sscanf(line, "%s %d %d %d", command, a, b, c);
      endcase
      case (command)
        "C": begin
          // A negative gap sends at line rate, two columns in three cycles
          if (gap < 0) idle(columns_sent % 2);
          else idle($urandom_range(gap));
          columns_sent++;
          lk_rx_valid  <= 1'b1;
          lk_rx_column <= 27'(a);
          lk_rx_error  <= 3'(b);
          @(negedge clk);
          lk_rx_valid  <= 1'b0;
          lk_rx_error  <= '0;
        end
        "G": begin
          int wait_limit;
          wait_limit = 0;
          while (!credit_ok(a, b, c)) begin
            @(negedge clk);
            credit_wait++;
            if (++wait_limit > 100000) $fatal(1, "tb_ll_rx: credits never returned, line %0d", lines);
          end
          consumed_header[a][b] = consumed_header[a][b] + 8'd1;
          consumed_data[a][b]   = consumed_data[a][b] + 12'(c);
        end
        "W": idle(a);
        "Q": wait_quiet();
        "H": hold_mask[a] = 3'(b);
        "R": begin
          lk_link_reset <= 1'b1;
          @(negedge clk);
          lk_link_reset <= 1'b0;
          consumed_header = '0;
          consumed_data   = '0;
        end
        "V": begin
          vc1_release <= 1'b1;
          @(negedge clk);
          vc1_release <= 1'b0;
        end
        "U": lk_link_up <= a[0];
        "Y": lk_recovery <= a[0];
        "F": tx_fc_active <= a[0];
        "E": flip(a, b, c);
        "K": begin
          count_clear <= 1'b1;
          @(negedge clk);
          count_clear <= 1'b0;
        end
        "S": begin
          wait_quiet();
          for (int v = 0; v < 2; v++)
            for (int k = 0; k < 3; k++)
              $fdisplay(log_file, "S LIMIT %0d %0d %0d %0d", v, k, rx_limit_header[v][k],
                        rx_limit_data[v][k]);
          for (int i = 0; i < 16; i++) begin
            count_select <= 4'(i);
            idle(2);
            $fdisplay(log_file, "S COUNT %0d %0d", i, count_value);
          end
          for (int v = 0; v < 2; v++) $fdisplay(log_file, "S TRANSFERS %0d %0d", v, transfers_done[v]);
        end
        "END": begin
          wait_quiet();
          $fdisplay(log_file, "END");
          $fclose(log_file);
          $display("tb_ll_rx: %0d stimulus lines, %0d columns, %0d cycles waiting for credits",
                   lines, columns_sent, credit_wait);
          $display("tb_ll_rx: longest posted release %0d cycles from commit to limit move", release_longest);
          $display("tb_ll_rx: %0d errors, ended at %0t", errors, $time);
          if (max_release >= 0 && release_longest > max_release)
            fail($sformatf("a posted entry took %0d cycles from commit to limit move, budget %0d",
                           release_longest, max_release));
          if (max_credit_wait >= 0 && credit_wait > max_credit_wait)
            fail($sformatf("the card waited %0d cycles for credits, limit %0d", credit_wait,
                           max_credit_wait));
          if (errors != 0) $fatal(1, "tb_ll_rx: FAIL");
          $display("tb_ll_rx: DONE");
          ended = 1;
        end
        default: $fatal(1, "tb_ll_rx: unknown stimulus line %0d: %s", lines, line);
      endcase
    end
    if (!ended) $fatal(1, "tb_ll_rx: stimulus ended without END");
    $finish;
  end

endmodule
