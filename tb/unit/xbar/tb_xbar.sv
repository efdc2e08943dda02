// ============================================================================
// tb_xbar.sv : unit test of the crossbar against its own scoreboard
// ============================================================================

module tb_xbar;

  import xbar_pkg::desc_t;

  localparam int PORTS  = 6;
  localparam int LINKS  = 5;
  localparam int HOST   = 5;
  localparam int P      = 0;
  localparam int NP     = 1;
  localparam int CPL    = 2;
  localparam int NOWHERE = -1;

  // 0.2 us of the trigger budget at 72 MHz
  localparam int TRIGGER_CYCLES = 14;

  // Table sweep shortened from 1 ms, long enough that no other test keeps a
  // read outstanding over two sweeps
  localparam int SWEEP_CYCLES = 20000;
  localparam int LINK_ENTRIES = 5;

  localparam int COUNT_NO_ROUTE    = 0;
  localparam int COUNT_UNSUPPORTED = 1;
  localparam int COUNT_DOWN        = 2;
  localparam int COUNT_UNEXPECTED  = 3;
  localparam int COUNT_DEAD        = 4;
  localparam int COUNT_ABORTED     = 5;

  // ==========================================================================
  // Clock, reset and the crossbar
  // ==========================================================================
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle = 0;

  always #5 core_clk = ~core_clk;
  always @(posedge core_clk) cycle <= cycle + 1;

  logic [PORTS-1:0][1:0]        in_valid;
  logic [PORTS-1:0][1:0][2:0]   in_ready;
  logic [PORTS-1:0][1:0]        in_sop;
  logic [PORTS-1:0][1:0]        in_eop;
  logic [PORTS-1:0][1:0][1:0]   in_kind;
  logic [PORTS-1:0][1:0][145:0] in_desc;
  logic [PORTS-1:0][1:0][31:0]  in_data;
  logic [PORTS-1:0]             in_vc1_release;
  logic [PORTS-1:0][1:0]        out_valid;
  logic [PORTS-1:0][1:0][2:0]   out_ready;
  logic [PORTS-1:0][1:0]        out_sop;
  logic [PORTS-1:0][1:0]        out_eop;
  logic [PORTS-1:0][1:0][1:0]   out_kind;
  logic [PORTS-1:0][1:0][145:0] out_desc;
  logic [PORTS-1:0][1:0][31:0]  out_data;
  logic [LINKS-1:0]             out_vc1_release;
  logic [LINKS-1:0][2:0]        out_vc1_release_port;
  logic [LINKS-1:0]             link_up;
  logic [LINKS-1:0]             link_down;
  logic                         reg_sel;
  logic                         reg_write;
  logic [5:0]                   reg_addr;
  logic [31:0]                  reg_wdata;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;

  xbar #(.SWEEP_CYCLES(SWEEP_CYCLES)) u_xbar (.*);

  // ==========================================================================
  // Transfers
  // ==========================================================================
  class Transfer;
    desc_t     desc;
    bit [31:0] data[$];
    int        port;
    int        channel;
    int        order;
    int        accepted_at;
    int        arrived_at;
    int        remaining;
    int        lower;
  endclass

  // A read forwarded to a card and not yet answered in full
  class ReadEntry;
    int link;
    int remaining;
    int lower;
    int rank;
    bit dead;
    int made;
  endclass

  // Arrays of queues are held in objects, because Verilator loses pushes to
  // a queue picked by a run-time index
  class TransferList;
    Transfer items[$];
    function void push(Transfer item); items.push_back(item); endfunction
    function Transfer pop(); return items.pop_front(); endfunction
    function void remove(int index); items.delete(index); endfunction
    function void clear(); items.delete(); endfunction
    function int size(); return items.size(); endfunction
  endclass

  class NumberList;
    int items[$];
    function void push(int item); items.push_back(item); endfunction
    function int pop(); return items.pop_front(); endfunction
    function void clear(); items.delete(); endfunction
    function int size(); return items.size(); endfunction
  endclass

  function automatic int bus_port(input int bus);
    if (bus == 0) return HOST;
    if (bus >= 1 && bus <= LINKS) return bus - 1;
    return NOWHERE;
  endfunction

  function automatic int port_bus(input int port);
    return port == HOST ? 0 : port + 1;
  endfunction

  // Bytes a read asks for, counted byte by byte from its enables
  function automatic int read_bytes(input desc_t desc);
    int length;
    int first;
    int last;
    length = desc.length == 0 ? 1024 : int'(desc.length);
    if (length == 1) begin
      if (desc.first_be == 0) return 1;
      first = 0;
      while (!desc.first_be[first]) first++;
      last = 3;
      while (!desc.first_be[last]) last--;
      return last - first + 1;
    end
    first = 0;
    while (!desc.first_be[first]) first++;
    last = 3;
    while (!desc.last_be[last]) last--;
    return (length - 1) * 4 - first + last + 1;
  endfunction

  function automatic int read_lower(input desc_t desc);
    int first;
    first = 0;
    if (desc.first_be != 0) while (!desc.first_be[first]) first++;
    return (int'(desc.address[6:0]) & 7'h7C) + first;
  endfunction

  function automatic desc_t error_answer(input desc_t request, input int status, input int bytes,
                                         input int lower);
    desc_t answer;
    answer            = '0;
    answer.kind       = 2'(CPL);
    answer.requester  = request.requester;
    answer.tag        = request.tag;
    answer.address    = 64'(lower & 7'h7F);
    answer.status     = 3'(status);
    answer.byte_count = 12'(bytes);
    answer.source     = 3'd7;
    return answer;
  endfunction

  function automatic Transfer make_write(input int port, input int channel, input longint address,
                                         input int dws, input int tag);
    Transfer item;
    item = new();
    item.desc           = '0;
    item.desc.vc        = channel[0];
    item.desc.kind      = 2'(P);
    item.desc.with_data = 1'b1;
    item.desc.length    = 10'(dws);
    item.desc.first_be  = 4'hF;
    item.desc.last_be   = dws == 1 ? 4'h0 : 4'hF;
    item.desc.requester = 16'(port_bus(port) << 8);
    item.desc.tag       = 8'(tag);
    item.desc.address   = 64'(address);
    item.desc.source    = 3'(port);
    for (int k = 0; k < dws; k++) item.data.push_back($urandom);
    item.port    = port;
    item.channel = channel;
    return item;
  endfunction

  function automatic Transfer make_read(input int port, input longint address, input int dws,
                                        input int first_be, input int last_be, input int tag);
    Transfer item;
    item = new();
    item.desc           = '0;
    item.desc.kind      = 2'(NP);
    item.desc.length    = 10'(dws);
    item.desc.first_be  = 4'(first_be);
    item.desc.last_be   = 4'(last_be);
    item.desc.requester = 16'(port_bus(port) << 8);
    item.desc.tag       = 8'(tag);
    item.desc.address   = 64'(address);
    item.desc.source    = 3'(port);
    item.port    = port;
    item.channel = 0;
    return item;
  endfunction

  function automatic Transfer make_message(input int port, input int target_bus, input int number,
                                           input int tag);
    Transfer item;
    item = new();
    item.desc           = '0;
    item.desc.vc        = 1'b1;
    item.desc.kind      = 2'(P);
    item.desc.message   = 1'b1;
    item.desc.with_data = 1'b1;
    item.desc.length    = 10'd1;
    item.desc.requester = 16'(port_bus(port) << 8);
    item.desc.tag       = 8'(tag);
    item.desc.address   = {8'(target_bus), 8'h00, 16'h0000, 32'(number)};
    item.desc.source    = 3'(port);
    item.data.push_back($urandom);
    item.port    = port;
    item.channel = 1;
    return item;
  endfunction

  function automatic Transfer make_completion(input int port, input int channel, input desc_t request,
                                              input int remaining, input int lower, input int bytes,
                                              input int status);
    Transfer item;
    int      dws;
    item = new();
    dws = (bytes == 0) ? 0 : ((lower & 3) + bytes + 3) / 4;
    item.desc            = '0;
    item.desc.vc         = channel[0];
    item.desc.kind       = 2'(CPL);
    item.desc.with_data  = dws != 0;
    item.desc.length     = 10'(dws);
    item.desc.requester  = request.requester;
    item.desc.tag        = request.tag;
    item.desc.address    = 64'(lower & 7'h7F);
    item.desc.completer  = 16'(port_bus(port) << 8);
    item.desc.status     = 3'(status);
    item.desc.byte_count = 12'(remaining);
    item.desc.source     = 3'(port);
    for (int k = 0; k < dws; k++) item.data.push_back($urandom);
    item.port    = port;
    item.channel = channel;
    return item;
  endfunction

  // ==========================================================================
  // Test state
  // ==========================================================================
  int      errors = 0;
  int      checks = 0;
  longint  window_base[LINKS];
  longint  window_size[LINKS];
  bit      tb_link_up[PORTS];

  TransferList source_queue[PORTS][2][3];
  TransferList expected[PORTS][2];
  TransferList arrivals[PORTS][2];
  int      accepted_order[PORTS][2];
  int      vc1_credit[PORTS];
  int      vc1_outstanding[PORTS];
  int      count_expected[6];
  int      ready_percent[PORTS][2][3];
  int      gap_percent = 0;
  bit      cards_answer = 1'b1;
  bit      card_lost[PORTS];
  int          card_pieces[PORTS];
  TransferList card_owes[PORTS];
  ReadEntry    reads[int];
  int          read_rank = 0;
  int          lost_made[int];
  int      trigger_latency_worst = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic bit same(input Transfer a, input Transfer b);
    if (a.desc != b.desc) return 1'b0;
    if (a.data.size() != b.data.size()) return 1'b0;
    foreach (a.data[k]) if (a.data[k] != b.data[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int window_hit(input longint address);
    for (int n = 0; n < LINKS; n++)
      if (window_size[n] != 0 && address >= window_base[n] && address < window_base[n] + window_size[n])
        return n;
    return NOWHERE;
  endfunction

  // Destination of a transfer taken at its input, from the interface rules
  function automatic int destination(input Transfer item);
    int target;
    if (item.desc.kind == 2'(CPL)) return bus_port(int'(item.desc.requester[15:8]));
    if (item.desc.message) target = bus_port(int'(item.desc.address[63:56]));
    else                   target = window_hit(longint'(item.desc.address));
    if (target == item.port) return NOWHERE;
    return target;
  endfunction

  task automatic expect_answer(input desc_t request, input int status, input int bytes, input int lower);
    Transfer answer;
    int      target;
    answer = new();
    answer.desc    = error_answer(request, status, bytes, lower);
    answer.port    = NOWHERE;
    answer.channel = 0;
    target = bus_port(int'(request.requester[15:8]));
    if (target == NOWHERE) count_expected[COUNT_NO_ROUTE]++;
    else                   expected[target][0].push(answer);
  endtask

  // Called when the descriptor cycle of a transfer is taken by the crossbar
  task automatic accept(input Transfer item);
    int target;
    item.order       = accepted_order[item.port][item.channel]++;
    item.accepted_at = cycle;
    target = destination(item);

    // A completion of a card is counted against its read first
    if (item.port < LINKS && item.channel == 0 && item.desc.kind == 2'(CPL)) begin
      int       key;
      int       bytes;
      ReadEntry entry;
      key = read_key(item.desc);
      if (!reads.exists(key) || reads[key].link != item.port) begin
        count_expected[COUNT_UNEXPECTED]++;
        return;
      end
      entry = reads[key];
      bytes = item.data.size() == 0 ? 0 : item.data.size() * 4 - (int'(item.desc.address[1:0]));
      if (bytes > entry.remaining) bytes = entry.remaining;
      entry.remaining -= bytes;
      entry.lower      = (entry.lower + bytes) & 7'h7F;
      if (entry.remaining == 0 || item.desc.status != 0) reads.delete(key);
      if (entry.dead) begin
        count_expected[COUNT_DEAD]++;
        return;
      end
    end

    if (target == NOWHERE) begin
      count_expected[COUNT_NO_ROUTE]++;
      if (item.desc.kind == 2'(NP)) begin
        count_expected[COUNT_UNSUPPORTED]++;
        expect_answer(item.desc, 1, read_bytes(item.desc), read_lower(item.desc));
      end
    end else if (target < LINKS && !tb_link_up[target]) begin
      count_expected[COUNT_DOWN]++;
      if (item.desc.kind == 2'(NP)) begin
        count_expected[COUNT_UNSUPPORTED]++;
        expect_answer(item.desc, 1, read_bytes(item.desc), read_lower(item.desc));
      end
    end else begin
      expected[target][item.channel].push(item);
    end
  endtask

  // Order rules at an output for transfers of one input and channel
  task automatic check_order(input int port, input int channel, input Transfer item);
    foreach (expected[port][channel].items[k]) begin
      Transfer ahead = expected[port][channel].items[k];
      if (ahead.port != item.port || ahead.order >= item.order) continue;
      if (ahead.desc.kind == 2'(P))
        fail($sformatf("output %0d.%0d: transfer %0d of input %0d passed posted transfer %0d",
                       port, channel, item.order, item.port, ahead.order));
      else if (ahead.desc.kind == item.desc.kind)
        fail($sformatf("output %0d.%0d: transfer %0d of input %0d passed transfer %0d of its kind",
                       port, channel, item.order, item.port, ahead.order));
    end
  endtask

  task automatic arrive(input int port, input int channel, input Transfer item);
    int found = NOWHERE;
    checks++;
    foreach (expected[port][channel].items[k]) begin
      if (found == NOWHERE && same(expected[port][channel].items[k], item)) found = k;
    end
    if (found == NOWHERE) begin
      foreach (expected[port][channel].items[k]) begin
        Transfer near = expected[port][channel].items[k];
        if (near.desc == item.desc) begin
          $display("  same descriptor, %0d data words expected, %0d received", near.data.size(), item.data.size());
          foreach (item.data[j]) if (j < near.data.size() && near.data[j] != item.data[j])
            $display("  word %0d: %08h expected, %08h received", j, near.data[j], item.data[j]);
        end
      end
      fail($sformatf("output %0d.%0d: unexpected transfer kind %0d requester %04h tag %02h address %016h",
                     port, channel, item.desc.kind, item.desc.requester, item.desc.tag, item.desc.address));
      return;
    end
    item.port        = expected[port][channel].items[found].port;
    item.order       = expected[port][channel].items[found].order;
    item.accepted_at = expected[port][channel].items[found].accepted_at;
    item.arrived_at  = cycle;
    expected[port][channel].remove(found);
    if (item.port != NOWHERE) check_order(port, channel, item);
    if (item.desc.kind == 2'(NP) && reads.exists(read_key(item.desc)) && reads[read_key(item.desc)].dead)
      fail($sformatf("output %0d: read of requester %04h tag %02h passed its dead entry", port,
                     item.desc.requester, item.desc.tag));
    arrivals[port][channel].push(item);
  endtask

  // ==========================================================================
  // Sources
  // ==========================================================================
  for (genvar gp = 0; gp < PORTS; gp++) begin : g_source
    for (genvar gc = 0; gc < 2; gc++) begin : g_channel
      Transfer current;
      int      beat;
      bit      busy;

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          in_valid[gp][gc] <= 1'b0;
          in_sop[gp][gc]   <= 1'b0;
          in_eop[gp][gc]   <= 1'b0;
          in_kind[gp][gc]  <= '0;
          in_desc[gp][gc]  <= '0;
          in_data[gp][gc]  <= '0;
          busy             = 1'b0;
        end else begin
          bit taken;
          taken = in_valid[gp][gc] && in_ready[gp][gc][in_kind[gp][gc]];
          if (taken) begin
            if (in_sop[gp][gc]) accept(current);
            if (in_eop[gp][gc]) busy = 1'b0;
            else if (!in_sop[gp][gc]) beat++;
            in_valid[gp][gc] <= 1'b0;
          end

          // Next cycle of the transfer, with gaps now and then
          if (busy && (taken || !in_valid[gp][gc]) && $urandom_range(99) >= gap_percent) begin
            in_valid[gp][gc] <= 1'b1;
            in_sop[gp][gc]   <= 1'b0;
            in_eop[gp][gc]   <= beat == current.data.size() - 1;
            in_data[gp][gc]  <= current.data[beat];
          end

          // A descriptor only of a kind whose ready bit is seen, and not on
          // the bits of the cycle in which the last transfer ended
          if (!busy && !taken && !in_valid[gp][gc]) begin
            int choices[$];
            choices.delete();
            for (int k = 0; k < 3; k++) begin
              bit credit;
              credit = !(gc == 1 && k == P && vc1_credit[gp] == 0);
              if (source_queue[gp][gc][k].size() != 0 && in_ready[gp][gc][k] && credit) choices.push_back(k);
            end
            if (choices.size() != 0) begin
              int kind;
              kind    = choices[$urandom_range(choices.size() - 1)];
              current = source_queue[gp][gc][kind].pop();
              if (gc == 1 && kind == P) begin
                vc1_credit[gp]--;
                vc1_outstanding[gp]++;
              end
              busy = 1'b1;
              beat = 0;
              in_valid[gp][gc] <= 1'b1;
              in_sop[gp][gc]   <= 1'b1;
              in_eop[gp][gc]   <= current.data.size() == 0;
              in_kind[gp][gc]  <= 2'(kind);
              in_desc[gp][gc]  <= current.desc;
            end
          end
        end
      end
    end

    // VC1 credit returns
    always @(posedge core_clk) begin
      if (core_rst_n && in_vc1_release[gp]) begin
        if (vc1_outstanding[gp] == 0) fail($sformatf("port %0d: VC1 release without a transfer", gp));
        else begin
          vc1_outstanding[gp]--;
          vc1_credit[gp]++;
        end
      end
    end
  end

  // ==========================================================================
  // Sinks, with the card behind each link
  // ==========================================================================
  NumberList release_due[PORTS];
  NumberList release_port[PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      release_due[p]  = new();
      release_port[p] = new();
      for (int c = 0; c < 2; c++) begin
        expected[p][c] = new();
        arrivals[p][c] = new();
        for (int k = 0; k < 3; k++) source_queue[p][c][k] = new();
      end
      card_owes[p] = new();
    end
  end

  function automatic int read_key(input desc_t desc);
    return int'({desc.requester, desc.tag});
  endfunction

  // The card answers a read in pieces that end on 64-byte boundaries, all of
  // them or only its first card_pieces, and owes the rest
  task automatic card_send(input int link, input Transfer owed, input int pieces);
    while (owed.remaining > 0 && pieces != 0) begin
      int piece;
      piece = 64 - (owed.lower & 63);
      if (piece > owed.remaining) piece = owed.remaining;
      source_queue[link][0][CPL].push(make_completion(link, 0, owed.desc, owed.remaining, owed.lower, piece, 0));
      owed.remaining -= piece;
      owed.lower      = (owed.lower + piece) & 7'h7F;
      pieces--;
    end
  endtask

  task automatic card_answers(input int link, input desc_t request);
    Transfer  owed;
    ReadEntry entry;
    owed = new();
    owed.desc      = request;
    owed.remaining = read_bytes(request);
    owed.lower     = read_lower(request);
    entry = new();
    entry.link      = link;
    entry.remaining = owed.remaining;
    entry.lower     = owed.lower;
    entry.rank      = read_rank++;
    entry.dead      = 1'b0;
    entry.made      = cycle;
    reads[read_key(request)] = entry;

    // A card whose completions are all lost: the read times out in the
    // crossbar and is answered with Completer Abort, and its entry is dead
    if (card_lost[link]) begin
      lost_made[read_key(request)] = cycle;
      entry.dead = 1'b1;
      count_expected[COUNT_ABORTED]++;
      expect_answer(request, 4, owed.remaining == 4096 ? 0 : owed.remaining, owed.lower);
      return;
    end
    card_send(link, owed, card_pieces[link]);
    if (owed.remaining > 0) card_owes[link].push(owed);
  endtask

  task automatic card_pay(input int link);
    while (card_owes[link].size() != 0) card_send(link, card_owes[link].pop(), -1);
  endtask

  for (genvar gp = 0; gp < PORTS; gp++) begin : g_sink
    for (genvar gc = 0; gc < 2; gc++) begin : g_channel
      Transfer record;
      bit      open = 1'b0;

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          out_ready[gp][gc] <= '0;
          open = 1'b0;
        end else begin
          bit taken;
          bit down;
          down  = gp < LINKS && !tb_link_up[gp];
          taken = out_valid[gp][gc] && out_ready[gp][gc][out_kind[gp][gc]];
          if (taken) begin
            if (out_sop[gp][gc]) begin
              if (open) fail($sformatf("output %0d.%0d: descriptor inside a transfer", gp, gc));
              record = new();
              record.desc = desc_t'(out_desc[gp][gc]);
              if (2'(out_kind[gp][gc]) != record.desc.kind)
                fail($sformatf("output %0d.%0d: xb_kind differs from the descriptor", gp, gc));
              open = 1'b1;
            end else begin
              if (!open) fail($sformatf("output %0d.%0d: data cycle outside a transfer", gp, gc));
              record.data.push_back(out_data[gp][gc]);
            end
            if (out_eop[gp][gc]) begin
              open = 1'b0;
              if (down) begin
                if (gc == 1 && record.desc.kind == 2'(P)) begin
                  release_due[gp].push(cycle + 1);
                  release_port[gp].push(int'(record.desc.source));
                end
              end else begin
                arrive(gp, gc, record);
                if (gp < LINKS && gc == 1 && record.desc.kind == 2'(P)) begin
                  release_due[gp].push(cycle + $urandom_range(1, 30));
                  release_port[gp].push(int'(record.desc.source));
                end
                if (gp < LINKS && record.desc.kind == 2'(NP) && cards_answer) card_answers(gp, record.desc);
              end
            end
          end

          // Ready bits are registers. A started transfer keeps its bit.
          for (int k = 0; k < 3; k++) begin
            bit keep;
            keep = open && out_kind[gp][gc] == 2'(k);
            out_ready[gp][gc][k] <= down || keep || $urandom_range(99) < ready_percent[gp][gc][k];
          end
        end
      end
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_vc1_release      <= '0;
      out_vc1_release_port <= '0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        out_vc1_release[n] <= 1'b0;
        if (release_due[n].size() != 0 && release_due[n].items[0] <= cycle) begin
          int source;
          void'(release_due[n].pop());
          source = release_port[n].pop();
          out_vc1_release[n]      <= 1'b1;
          out_vc1_release_port[n] <= 3'(source);
        end
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic register_access(input bit write, input int word, input bit [31:0] value,
                                 output bit [31:0] data);
    @(negedge core_clk);
    reg_sel   = 1'b1;
    reg_write = write;
    reg_addr  = 6'(word);
    reg_wdata = value;
    do @(negedge core_clk); while (!reg_ack);
    data = reg_rdata;
    reg_sel = 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic register_write(input int offset, input bit [31:0] value);
    bit [31:0] unused;
    register_access(1'b1, offset >> 2, value, unused);
  endtask

  task automatic register_read(input int offset, output bit [31:0] value);
    register_access(1'b0, offset >> 2, 32'h0, value);
  endtask

  task automatic set_window(input int n, input longint base, input longint size);
    window_base[n] = base;
    window_size[n] = size;
    register_write('h10 + 'h10 * n, 32'(base));
    register_write('h14 + 'h10 * n, 32'(base >> 32));
    register_write('h18 + 'h10 * n, 32'(size));
    register_write('h1C + 'h10 * n, 32'(size >> 32));
  endtask

  function automatic int saturated(input int count);
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic check_counters(input string name);
    for (int i = 0; i < 6; i++) begin
      bit [31:0] value;
      register_read('h60 + 4 * i, value);
      checks++;
      if (value != 32'(saturated(count_expected[i])))
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", name, i, value, saturated(count_expected[i])));
    end
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic start_test(input string name);
    $display("test %s", name);
    core_rst_n = 1'b0;
    reg_sel    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    link_down  = '0;
    link_up    = '1;
    gap_percent  = 0;
    cards_answer = 1'b1;
    reads.delete();
    lost_made.delete();
    abort_rank.delete();
    read_rank = 0;
    for (int p = 0; p < PORTS; p++) begin
      vc1_credit[p]      = 1;
      vc1_outstanding[p] = 0;
      card_pieces[p]     = -1;
      card_lost[p]       = 1'b0;
      card_owes[p].clear();
      for (int c = 0; c < 2; c++) begin
        accepted_order[p][c] = 0;
        expected[p][c].clear();
        arrivals[p][c].clear();
        for (int k = 0; k < 3; k++) begin
          source_queue[p][c][k].clear();
          ready_percent[p][c][k] = 100;
        end
      end
    end
    for (int n = 0; n < PORTS; n++) begin
      tb_link_up[n] = 1'b1;
      release_due[n].clear();
      release_port[n].clear();
    end
    for (int i = 0; i < 6; i++) count_expected[i] = 0;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    for (int n = 0; n < LINKS - 1; n++) set_window(n, 64'h1000_0000 + 64'h100_0000 * n, 64'h100_0000);
    set_window(4, 64'h1_0000_0000, 64'h100_0000);
  endtask

  // Quiet when nothing moves on the ports and nothing is still expected
  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (in_valid[p] != 0 || out_valid[p] != 0) return 1'b0;
      if (expected[p][0].size() != 0 || expected[p][1].size() != 0) return 1'b0;
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 3; k++)
          if (source_queue[p][c][k].size() != 0) return 1'b0;
    end
    for (int n = 0; n < LINKS; n++) if (release_due[n].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic settle(input int limit);
    int still = 0;
    int spent = 0;
    while (still < 40 && spent < limit) begin
      @(posedge core_clk);
      spent++;
      still = quiet() ? still + 1 : 0;
    end
    if (spent >= limit) fail("traffic did not drain");
  endtask

  task automatic finish_test(input string name);
    settle(200000);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 2; c++)
        foreach (expected[p][c].items[k])
          fail($sformatf("%s: output %0d.%0d never received kind %0d requester %04h tag %02h address %016h",
                         name, p, c, expected[p][c].items[k].desc.kind, expected[p][c].items[k].desc.requester,
                         expected[p][c].items[k].desc.tag, expected[p][c].items[k].desc.address));
    for (int p = 0; p < PORTS; p++) begin
      checks++;
      if (vc1_outstanding[p] != 0) fail($sformatf("%s: port %0d VC1 credit not returned", name, p));
    end
    check_counters(name);
  endtask

  // Random traffic between all ports. Each port numbers its reads, so no
  // two reads of one requester share a tag while both are outstanding.
  task automatic random_traffic(input int transfers);
    int reads_made[PORTS];
    for (int p = 0; p < PORTS; p++) reads_made[p] = 0;
    for (int i = 0; i < transfers; i++) begin
      int     port;
      int     choice;
      int     target;
      longint address;
      port   = $urandom_range(PORTS - 1);
      choice = $urandom_range(99);
      target = $urandom_range(LINKS - 1);
      address = window_base[target] + 64'($urandom_range(4095)) * 4096 + 64'($urandom_range(1023) * 4);
      if (choice < 3) address = 64'h2000_0000 + 64'($urandom_range(65535) * 4);
      if (choice < 45) begin
        source_queue[port][0][P].push(make_write(port, 0, address, $urandom_range(1, 64), i));
      end else if (choice < 75) begin
        int dws;
        dws = $urandom_range(1, 16);
        address = address & ~longint'(64'hFFF) | 64'($urandom_range(0, 1023 - dws) * 4);
        source_queue[port][0][NP].push(make_read(port, address, dws, $urandom_range(1, 15),
                                                      dws == 1 ? 0 : $urandom_range(1, 15) | 8, reads_made[port]++));
      end else if (choice < 88) begin
        int bus;
        bus = $urandom_range(PORTS);
        source_queue[port][1][P].push(make_message(port, bus, i, i));
      end else if (choice < 92 && port < LINKS) begin
        // An Unsupported Request made by a receive path for a VC1 read
        Transfer answer;
        desc_t   request;
        request           = '0;
        request.requester = 16'(port_bus($urandom_range(PORTS - 1)) << 8);
        request.tag       = 8'(i);
        answer = make_completion(port, 1, request, 4, 0, 0, 1);
        answer.desc.source    = 3'd7;
        answer.desc.completer = '0;
        source_queue[port][1][CPL].push(answer);
      end else begin
        source_queue[port][1][P].push(make_write(port, 1, address & ~longint'(3), 1, i));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_routing();
    start_test("routing");
    random_traffic(600);
    finish_test("routing");
  endtask

  task automatic test_stalls();
    start_test("stalls");
    gap_percent = 30;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 3; k++) ready_percent[p][c][k] = 20 + 20 * k;
    random_traffic(400);
    finish_test("stalls");
  endtask

  // No window, own window, message to own port or an unknown bus
  task automatic test_no_route();
    Transfer item;
    start_test("no_route");
    source_queue[0][0][P].push(make_write(0, 0, 64'h3000_0000, 4, 1));
    source_queue[0][0][P].push(make_write(0, 0, window_base[0] + 64'h40, 4, 2));
    source_queue[1][0][NP].push(make_read(1, window_base[1] + 64'h1234, 3, 4'b1110, 4'b0011, 3));
    source_queue[HOST][0][NP].push(make_read(HOST, 64'h8000_0000_0000_0010, 1, 4'b0110, 0, 4));
    source_queue[2][1][P].push(make_message(2, 3, 5, 5));
    source_queue[3][1][P].push(make_message(3, 9, 6, 6));
    item = make_read(4, 64'h3000_0104, 2, 4'b1000, 4'b0001, 7);
    item.desc.requester = 16'h2100;
    source_queue[4][0][NP].push(item);
    finish_test("no_route");
  endtask

  // Each output serves its waiting inputs in turn, per kind: an input that
  // was already waiting when input x was last granted is served before x is
  // served again. An input counts as waiting once one of its transfers for
  // this output was taken by the crossbar long enough before the grant, and
  // a grant is taken as the end of the output's previous transfer.
  localparam int ROUTE_CYCLES = 8;

  task automatic check_fairness(input int port, input int channel, input int kind, input int inputs[$]);
    int previous[int];
    int count;
    count = arrivals[port][channel].size();
    foreach (inputs[i]) previous[inputs[i]] = -1;
    for (int k = 1; k < count; k++) begin
      Transfer item = arrivals[port][channel].items[k];
      int      earlier;
      int      grant;
      if (item.desc.kind != 2'(kind) || !previous.exists(item.port)) continue;
      earlier = previous[item.port];
      previous[item.port] = k;
      if (earlier < 1) continue;
      grant = arrivals[port][channel].items[earlier - 1].arrived_at;
      foreach (inputs[i]) begin
        if (inputs[i] == item.port) continue;
        for (int j = earlier + 1; j < count; j++) begin
          Transfer other = arrivals[port][channel].items[j];
          if (other.port != inputs[i] || other.desc.kind != 2'(kind)) continue;
          checks++;
          if (other.accepted_at + ROUTE_CYCLES <= grant && j > k)
            fail($sformatf("fairness: output %0d kind %0d served input %0d twice while input %0d waited",
                           port, kind, item.port, inputs[i]));
          break;
        end
      end
    end
  endtask

  task automatic test_fairness();
    int inputs[$];
    start_test("fairness");
    inputs = '{0, 1, 3};
    ready_percent[2][0][P]  = 30;
    ready_percent[2][0][NP] = 10;
    ready_percent[HOST][0][CPL] = 30;
    for (int k = 0; k < 12; k++) begin
      foreach (inputs[i]) begin
        source_queue[inputs[i]][0][P].push(
          make_write(inputs[i], 0, window_base[2] + 64'h1000 * (16 * i + k), 16, k));
        source_queue[inputs[i]][0][NP].push(
          make_read(inputs[i], window_base[2] + 64'h1000 * (16 * i + k) + 64'h80, 1, 4'hF, 0, 64 + k));
        source_queue[HOST][0][NP].push(
          make_read(HOST, window_base[inputs[i]] + 64'h1000 * k, 8, 4'hF, 4'hF, 16 * i + k));
      end
    end
    finish_test("fairness");
    check_fairness(2, 0, P, inputs);
    check_fairness(2, 0, NP, inputs);
    check_fairness(HOST, 0, CPL, inputs);
  endtask

  // Posted writes pass reads held by a full queue, and nothing passes them.
  // Then writes are held back with reads taken behind them, which must wait.
  task automatic test_order();
    start_test("order");
    ready_percent[1][0][NP] = 5;
    ready_percent[1][0][P]  = 60;
    for (int k = 0; k < 40; k++) begin
      int choice;
      choice = $urandom_range(2);
      if (choice == 0)
        source_queue[0][0][P].push(make_write(0, 0, window_base[1] + 64'h1000 * k, $urandom_range(1, 8), k));
      else if (choice == 1)
        source_queue[0][0][NP].push(make_read(0, window_base[1] + 64'h1000 * k, 2, 4'hF, 4'hF, k));
      else
        source_queue[HOST][0][NP].push(make_read(HOST, window_base[0] + 64'h1000 * k, 4, 4'hF, 4'hF, k));
    end
    settle(200000);

    ready_percent[1][0][NP] = 100;
    ready_percent[1][0][P]  = 0;
    repeat (10) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      source_queue[0][0][P].push(make_write(0, 0, window_base[1] + 64'h1000 * (64 + k), 4, 64 + k));
      repeat (10) @(posedge core_clk);
      source_queue[0][0][NP].push(make_read(0, window_base[1] + 64'h1000 * (64 + k), 2, 4'hF, 4'hF, 64 + k));
      repeat (10) @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    ready_percent[1][0][P] = 100;
    finish_test("order");
  endtask

  // A trigger overtakes a long VC0 write to the same output. Two triggers
  // for one output take one VC1 transfer time of the output more.
  localparam int OUTPUT_CYCLES = 7;

  task automatic check_trigger(input Transfer item, input int ahead, input int bulk_end);
    int latency;
    latency = item.arrived_at - item.accepted_at;
    if (latency > trigger_latency_worst && ahead == 0) trigger_latency_worst = latency;
    $display("  VC1 %s of port %0d, %0d ahead: %0d cycles", item.desc.message ? "message" : "write", item.port, ahead,
             latency);
    checks++;
    if (item.arrived_at >= bulk_end) fail("vc1_bypass: a trigger waited for the VC0 write");
    if (latency > TRIGGER_CYCLES + OUTPUT_CYCLES * ahead)
      fail($sformatf("vc1_bypass: trigger with %0d ahead took %0d cycles", ahead, latency));
  endtask

  task automatic test_vc1_bypass();
    start_test("vc1_bypass");
    source_queue[0][0][P].push(make_write(0, 0, window_base[2], 256, 1));
    wait (out_valid[2][0] && !out_sop[2][0]);
    repeat (20) @(posedge core_clk);
    source_queue[1][1][P].push(make_message(1, 3, 77, 2));
    repeat (40) @(posedge core_clk);
    source_queue[0][1][P].push(make_message(0, 3, 78, 3));
    source_queue[HOST][1][P].push(make_write(HOST, 1, window_base[2] + 64'h40, 1, 4));
    finish_test("vc1_bypass");
    checks++;
    if (arrivals[2][1].size() != 3 || arrivals[2][0].size() != 1) fail("vc1_bypass: transfers missing");
    else for (int k = 0; k < 3; k++)
      check_trigger(arrivals[2][1].items[k], k == 2 ? 1 : 0, arrivals[2][0].items[0].arrived_at);
    $display("  trigger latency alone %0d cycles", trigger_latency_worst);
  endtask

  // A lone one-DW VC1 write is routed by window on the bus, so it takes a
  // route pass that a message does not
  localparam int VC1_WRITE_CYCLES = 16;

  task automatic test_vc1_write_alone();
    Transfer item;
    int      latency;
    start_test("vc1_write_alone");
    source_queue[4][1][P].push(make_write(4, 1, window_base[2] + 64'h80, 1, 1));
    finish_test("vc1_write_alone");
    checks++;
    if (arrivals[2][1].size() != 1) fail("vc1_write_alone: the write did not arrive");
    else begin
      item    = arrivals[2][1].items[0];
      latency = item.arrived_at - item.accepted_at;
      $display("  lone VC1 write %0d cycles", latency);
      if (latency > VC1_WRITE_CYCLES) fail($sformatf("vc1_write_alone: %0d cycles", latency));
    end
  endtask

  // A link seen down: requests to it are answered, the rest dropped, and
  // the transfers held at its own input are discarded
  int abort_rank[int];
  int down_at = 0;

  // Link-down aborts come from the walk, long before any read could time
  // out: 16 entries at most, each after a scan of 18 cycles or so
  localparam int ABORT_CYCLES = 2000;

  task automatic take_link_down(input int link);
    take_links_down(LINKS'(1) << link);
  endtask

  // Every link of the mask is seen down in the same cycle
  task automatic take_links_down(input bit [LINKS-1:0] mask);
    int keys[$];
    for (int n = 0; n < LINKS; n++) begin
      if (!mask[n]) continue;
      tb_link_up[n] = 1'b0;
      card_owes[n].clear();
    end

    // The cards forget what they owe. A read whose requester is on a link
    // going down is dead, and each live read of a link going down is
    // answered with Completer Abort in commit order.
    down_at = cycle;
    foreach (reads[key]) keys.push_back(key);
    keys.sort() with (reads[item].rank);
    foreach (keys[i]) begin
      int requester_port;
      requester_port = bus_port(keys[i] >> 16);
      if (requester_port != NOWHERE && requester_port < LINKS && mask[requester_port]) reads[keys[i]].dead = 1'b1;
    end
    foreach (keys[i]) begin
      ReadEntry entry = reads[keys[i]];
      if (!mask[entry.link]) continue;
      if (!entry.dead) begin
        desc_t request;
        request           = '0;
        request.requester = 16'(keys[i] >> 8);
        request.tag       = 8'(keys[i]);
        count_expected[COUNT_ABORTED]++;
        abort_rank[keys[i]] = entry.rank;
        expect_answer(request, 4, entry.remaining == 4096 ? 0 : entry.remaining, entry.lower);
      end
      reads.delete(keys[i]);
    end

    // Reads routed to the link but not yet handed over are answered with
    // Unsupported Request, and transfers still on their way are dropped
    for (int n = 0; n < LINKS; n++) begin
      if (!mask[n]) continue;
      for (int c = 0; c < 2; c++) begin
        for (int k = expected[n][c].size() - 1; k >= 0; k--) begin
          Transfer item = expected[n][c].items[k];
          if (item.desc.kind == 2'(NP)) begin
            count_expected[COUNT_DOWN]++;
            count_expected[COUNT_UNSUPPORTED]++;
            expect_answer(item.desc, 1, read_bytes(item.desc), read_lower(item.desc));
            expected[n][c].remove(k);
          end
        end
      end
    end

    @(negedge core_clk);
    link_up   = link_up & ~mask;
    link_down = mask;
    @(negedge core_clk);
    link_down = '0;
    repeat (4) @(posedge core_clk);
  endtask

  // Aborts reach each requester in the order their reads were committed
  task automatic check_abort_order();
    for (int p = 0; p < PORTS; p++) begin
      int last = -1;
      foreach (arrivals[p][0].items[k]) begin
        Transfer item = arrivals[p][0].items[k];
        int      key;
        if (item.desc.status != 3'b100) continue;
        key = read_key(item.desc);
        checks++;
        if (!abort_rank.exists(key)) fail("abort for a read that was not outstanding");
        else if (abort_rank[key] < last) fail($sformatf("output %0d: aborts out of commit order", p));
        else last = abort_rank[key];
        if (item.arrived_at - down_at > ABORT_CYCLES)
          fail($sformatf("output %0d: abort %0d cycles after the link went down", p, item.arrived_at - down_at));
      end
    end
  endtask

  task automatic bring_link_up(input int link);
    @(negedge core_clk);
    link_up[link] = 1'b1;
    tb_link_up[link] = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic test_link_down();
    Transfer held_write;
    Transfer held_trigger;
    start_test("link_down");
    take_link_down(3);
    source_queue[HOST][0][P].push(make_write(HOST, 0, window_base[3] + 64'h100, 8, 1));
    source_queue[HOST][0][NP].push(make_read(HOST, window_base[3] + 64'h2044, 5, 4'b1100, 4'b0111, 2));
    source_queue[0][0][NP].push(make_read(0, window_base[3] + 64'h3FFC, 1, 4'b1000, 0, 3));
    source_queue[1][1][P].push(make_message(1, 4, 99, 4));
    source_queue[HOST][1][P].push(make_write(HOST, 1, window_base[3] + 64'h10, 1, 5));
    settle(2000);

    // Held at the input of a link that goes down
    ready_percent[4][0][P] = 0;
    ready_percent[4][1][P] = 0;
    repeat (10) @(posedge core_clk);
    bring_link_up(3);
    held_write   = make_write(3, 0, window_base[4] + 64'h80, 4, 6);
    held_trigger = make_message(3, 5, 100, 7);
    source_queue[3][0][P].push(held_write);
    source_queue[3][1][P].push(held_trigger);
    repeat (60) @(posedge core_clk);
    take_link_down(3);
    for (int c = 0; c < 2; c++)
      for (int k = expected[4][c].size() - 1; k >= 0; k--)
        if (expected[4][c].items[k].port == 3) expected[4][c].remove(k);
    ready_percent[4][0][P] = 100;
    ready_percent[4][1][P] = 100;
    finish_test("link_down");
    checks++;
    if (arrivals[4][0].size() != 0 || arrivals[4][1].size() != 0)
      fail("link_down: a transfer held at a downed input was forwarded");
  endtask

  // A read routed to a link that goes down before it is handed over
  task automatic test_late_read();
    start_test("late_read");
    ready_percent[3][0][NP] = 0;
    repeat (10) @(posedge core_clk);
    source_queue[1][0][NP].push(make_read(1, window_base[3] + 64'h204, 3, 4'b1100, 4'b0011, 8));
    source_queue[HOST][0][NP].push(make_read(HOST, window_base[3] + 64'h404, 1, 4'b0010, 0, 9));
    repeat (100) @(posedge core_clk);
    take_link_down(3);
    finish_test("late_read");
  endtask

  // Reads owed by a card are aborted in commit order when its link goes
  // down, with the bytes still owed and the lower address of the next one
  task automatic test_link_abort();
    start_test("link_abort");
    card_pieces[2] = 1;
    source_queue[HOST][0][NP].push(make_read(HOST, window_base[2] + 64'h1000, 32, 4'hF, 4'hF, 1));
    source_queue[0][0][NP].push(make_read(0, window_base[2] + 64'h2030, 8, 4'hF, 4'hF, 2));
    source_queue[1][0][NP].push(make_read(1, window_base[2] + 64'h3044, 1, 4'b0110, 0, 3));
    source_queue[HOST][0][NP].push(make_read(HOST, window_base[2] + 64'h4000, 0, 4'hE, 4'h7, 4));
    source_queue[3][0][NP].push(make_read(3, window_base[2] + 64'h5FFC, 1, 4'b1000, 0, 5));
    source_queue[4][0][NP].push(make_read(4, window_base[2] + 64'h6008, 30, 4'hC, 4'h1, 6));
    settle(20000);
    take_link_down(2);
    finish_test("link_abort");
    check_abort_order();
    begin
      int aborts = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (arrivals[p][0].items[k]) if (arrivals[p][0].items[k].desc.status == 3'b100) aborts++;
      $display("  %0d Completer Aborts", aborts);
      checks++;
      if (aborts != 4) fail($sformatf("link_abort: %0d aborts, 4 expected", aborts));
    end
  endtask

  // A read of a requester whose link went down is dead: its completions are
  // dropped and a new read with its ID and tag waits until it retires
  task automatic test_dead_hold();
    Transfer held;
    Transfer passer;
    start_test("dead_hold");
    card_pieces[2] = 0;
    source_queue[0][0][NP].push(make_read(0, window_base[2] + 64'h1000, 16, 4'hF, 4'hF, 5));
    source_queue[1][0][NP].push(make_read(1, window_base[2] + 64'h2000, 4, 4'hF, 4'hF, 5));
    settle(20000);
    take_link_down(0);
    bring_link_up(0);

    held   = make_read(0, window_base[3] + 64'h100, 2, 4'hF, 4'hF, 5);
    passer = make_write(0, 0, window_base[4] + 64'h40, 4, 9);
    source_queue[0][0][NP].push(held);
    repeat (20) @(posedge core_clk);
    source_queue[0][0][P].push(passer);
    repeat (300) @(posedge core_clk);
    checks++;
    if (arrivals[3][0].size() != 0) fail("dead_hold: a read passed its dead entry");
    checks++;
    if (arrivals[4][0].size() != 1) fail("dead_hold: a write waited behind a held read");

    // A completion that matches nothing, one of the dead read, then the
    // card pays what it owes
    begin
      desc_t stray;
      stray     = held.desc;
      stray.tag = 8'h77;
      source_queue[2][0][CPL].push(make_completion(2, 0, stray, 8, 0, 8, 0));
    end
    source_queue[2][0][CPL].push(make_completion(2, 0, held.desc, 64, 0, 8, 0));
    card_pay(2);
    finish_test("dead_hold");
    checks++;
    if (arrivals[3][0].size() != 1) fail("dead_hold: the held read never went");
  endtask

  // Links 2 and 3 go down in one cycle while each holds reads of the
  // other's card, of the host and of other cards. The reads of a requester
  // on either link are dead everywhere and get no answer, the others of both
  // links are aborted, and the dead reads that links 0 and 4 hold are
  // discarded when those cards answer.
  task automatic test_two_links_down();
    start_test("two_links_down");
    card_pieces[2] = 1;
    card_pieces[3] = 0;
    card_pieces[0] = 0;
    card_pieces[4] = 0;
    source_queue[HOST][0][NP].push(make_read(HOST, window_base[2] + 64'h1000, 32, 4'hF, 4'hF, 1));
    source_queue[0][0][NP].push(make_read(0, window_base[2] + 64'h2010, 32, 4'hF, 4'hF, 2));
    source_queue[3][0][NP].push(make_read(3, window_base[2] + 64'h3000, 32, 4'hF, 4'hF, 3));
    source_queue[HOST][0][NP].push(make_read(HOST, window_base[3] + 64'h4004, 2, 4'hE, 4'h7, 4));
    source_queue[2][0][NP].push(make_read(2, window_base[3] + 64'h5000, 16, 4'hF, 4'hF, 5));
    source_queue[4][0][NP].push(make_read(4, window_base[3] + 64'h6040, 1, 4'b0011, 0, 6));
    source_queue[2][0][NP].push(make_read(2, window_base[4] + 64'h7000, 4, 4'hF, 4'hF, 7));
    source_queue[3][0][NP].push(make_read(3, window_base[0] + 64'h8000, 4, 4'hF, 4'hF, 8));
    source_queue[1][0][NP].push(make_read(1, window_base[4] + 64'h9000, 2, 4'hF, 4'hF, 9));
    settle(20000);
    take_links_down(5'b01100);

    // The other links carry on, and the cards of links 0 and 4 pay
    card_pieces[0] = -1;
    card_pieces[4] = -1;
    source_queue[0][0][P].push(make_write(0, 0, window_base[4] + 64'h100, 8, 10));
    source_queue[4][0][P].push(make_write(4, 0, window_base[1] + 64'h200, 4, 11));
    source_queue[1][0][NP].push(make_read(1, window_base[0] + 64'h300, 2, 4'hF, 4'hF, 12));
    card_pay(0);
    card_pay(4);
    finish_test("two_links_down");
    check_abort_order();
    checks++;
    if (count_expected[COUNT_ABORTED] != 4 || count_expected[COUNT_DEAD] == 0)
      fail($sformatf("two_links_down: %0d aborts and %0d dead completions in the model, 4 and some expected",
                     count_expected[COUNT_ABORTED], count_expected[COUNT_DEAD]));
  endtask

  // With the cards holding every answer, one input's reads fill the table
  // until five entries are free, posted writes of that input pass the read
  // that waits, and the rest go once the cards answer
  localparam int TABLE_ENTRIES = 16;
  localparam int TABLE_MARGIN  = 6;

  function automatic int reads_delivered();
    int count = 0;
    for (int n = 0; n < LINKS; n++)
      foreach (arrivals[n][0].items[k]) if (arrivals[n][0].items[k].desc.kind == 2'(NP)) count++;
    return count;
  endfunction

  task automatic test_full_table();
    int delivered;
    start_test("full_table");
    for (int n = 0; n < LINKS; n++) card_pieces[n] = 0;
    for (int k = 0; k < 14; k++)
      source_queue[HOST][0][NP].push(make_read(HOST, window_base[k % LINKS] + 64'h1000 * k, 1, 4'hF, 0, k));
    repeat (1500) @(posedge core_clk);
    delivered = reads_delivered();
    $display("  %0d reads handed over with the cards silent", delivered);
    checks++;
    if (delivered != TABLE_ENTRIES - TABLE_MARGIN)
      fail($sformatf("full_table: %0d reads handed over, %0d expected", delivered, TABLE_ENTRIES - TABLE_MARGIN));

    source_queue[HOST][0][P].push(make_write(HOST, 0, window_base[1] + 64'h40, 4, 100));
    source_queue[0][0][P].push(make_write(0, 0, window_base[2] + 64'h80, 2, 101));
    repeat (300) @(posedge core_clk);
    checks++;
    if (arrivals[1][0].size() == 0 || arrivals[1][0].items[arrivals[1][0].size() - 1].desc.kind != 2'(P))
      fail("full_table: a posted write waited behind a read held for table room");

    for (int n = 0; n < LINKS; n++) card_pieces[n] = -1;
    for (int n = 0; n < LINKS; n++) card_pay(n);
    finish_test("full_table");
    checks++;
    if (reads_delivered() != 14) fail($sformatf("full_table: %0d of 14 reads handed over", reads_delivered()));
  endtask

  // Card 2 loses every completion it owes card 0 while card 1 reads card 3,
  // which answers. Card 2's table holds at most five entries, so card 1's
  // reads go on. Each lost read is answered with Completer Abort two to
  // three sweeps after its entry was made, a late completion of a timed-out
  // read is discarded and counted, and the dead entries retire, which lets
  // card 0's later reads reach card 2.
  localparam int LOST_READS    = 12;
  localparam int ANSWER_CYCLES = 200;

  int last_sweep = 0;

  always @(posedge core_clk) if (u_xbar.u_table.sweep) last_sweep <= cycle;

  function automatic int reads_from(input int link, input int requester);
    int count = 0;
    foreach (arrivals[link][0].items[k])
      if (arrivals[link][0].items[k].desc.kind == 2'(NP) && arrivals[link][0].items[k].port == requester) count++;
    return count;
  endfunction

  task automatic test_lost_completions();
    int      start;
    int      spent;
    int      aborts;
    int      answer_worst;
    Transfer first;
    start_test("lost_completions");
    start = cycle;
    card_lost[2] = 1'b1;
    for (int k = 0; k < LOST_READS; k++) begin
      source_queue[0][0][NP].push(make_read(0, window_base[2] + 64'h1000 * k + 64'h24, 4, 4'hE, 4'h3, k));
      source_queue[1][0][NP].push(make_read(1, window_base[3] + 64'h1000 * k, 16, 4'hF, 4'hF, k));
      repeat (100) @(posedge core_clk);
    end
    repeat (400) @(posedge core_clk);

    // Before any entry can time out
    $display("  by cycle %0d: %0d reads of card 1 at card 3, %0d of card 0 at card 2", cycle - start,
             reads_from(3, 1), reads_from(2, 0));
    checks++;
    if (cycle - start >= 2 * SWEEP_CYCLES) fail("lost_completions: the reads took too long to check the cap");
    checks++;
    if (reads_from(3, 1) != LOST_READS || expected[1][0].size() != 0)
      fail($sformatf("lost_completions: %0d of %0d reads of card 1 handed to card 3 and answered", reads_from(3, 1),
                     LOST_READS));
    checks++;
    if (reads_from(2, 0) != LINK_ENTRIES)
      fail($sformatf("lost_completions: %0d reads held by card 2, %0d expected", reads_from(2, 0), LINK_ENTRIES));

    // A late completion of the first read answered, inside its dead time
    spent = 0;
    while (arrivals[0][0].size() == 0 && spent < 4 * SWEEP_CYCLES) begin
      @(posedge core_clk);
      spent++;
    end
    checks++;
    if (arrivals[0][0].size() == 0) fail("lost_completions: no read of card 0 answered");
    else begin
      desc_t request;
      first             = arrivals[0][0].items[0];
      request           = '0;
      request.requester = first.desc.requester;
      request.tag       = first.desc.tag;
      source_queue[2][0][CPL].push(make_completion(2, 0, request, 13, 7'h25, 13, 0));
    end

    settle(20 * SWEEP_CYCLES);
    finish_test("lost_completions");

    // Every read of card 0 answered at its timeout, with its bytes
    aborts       = 0;
    answer_worst = 0;
    foreach (arrivals[0][0].items[k]) begin
      Transfer item = arrivals[0][0].items[k];
      int      key;
      int      latency;
      int      since;
      key = read_key(item.desc);
      checks++;
      if (item.desc.status != 3'b100 || !lost_made.exists(key)) begin
        fail("lost_completions: card 0 received an answer that is not a timeout");
        continue;
      end
      aborts++;
      latency = item.arrived_at - lost_made[key];
      since   = ((item.arrived_at - last_sweep) % SWEEP_CYCLES + SWEEP_CYCLES) % SWEEP_CYCLES;
      if (since > answer_worst) answer_worst = since;
      if (latency < 2 * SWEEP_CYCLES - 10 || latency > 3 * SWEEP_CYCLES + ANSWER_CYCLES)
        fail($sformatf("lost_completions: read tag %02h answered %0d cycles after its entry", item.desc.tag, latency));
    end
    $display("  %0d reads of card 0 answered with Completer Abort, the last %0d cycles after its sweep", aborts,
             answer_worst);
    checks++;
    if (aborts != LOST_READS || reads_from(2, 0) != LOST_READS)
      fail($sformatf("lost_completions: %0d answers and %0d reads at card 2, %0d expected", aborts,
                     reads_from(2, 0), LOST_READS));

    // The dead entries retire two sweeps after their answers
    repeat (2 * SWEEP_CYCLES + 10) @(posedge core_clk);
    checks++;
    if (u_xbar.u_table.valid != '0) fail($sformatf("lost_completions: entries %04h never retired",
                                                   u_xbar.u_table.valid));
  endtask

  // 253 reads are answered at once, so the next five, which card 1 keeps,
  // take stamps on both sides of the wrap. Their aborts must still follow
  // commit order.
  task automatic test_stamp_wrap();
    start_test("stamp_wrap");
    for (int k = 0; k < 253; k++) begin
      int requester;
      requester = k % PORTS;
      source_queue[requester][0][NP].push(
        make_read(requester, window_base[(requester + 1 + k % 4) % LINKS] + 64'h1000 * (k % 64), 1, 4'hF, 0, k / PORTS));
    end
    settle(100000);
    card_pieces[1] = 0;
    for (int k = 0; k < 10; k++)
      source_queue[HOST][0][NP].push(make_read(HOST, window_base[1] + 64'h1000 * k + 64'h10, 2, 4'hF, 4'hF, 200 + k));
    repeat (600) @(posedge core_clk);
    take_link_down(1);
    finish_test("stamp_wrap");
    check_abort_order();
    checks++;
    if (count_expected[COUNT_ABORTED] != LINK_ENTRIES)
      fail($sformatf("stamp_wrap: %0d aborts in the model, %0d expected", count_expected[COUNT_ABORTED],
                     LINK_ENTRIES));
  endtask

  // Card 2 keeps five reads of the host while other cards answer a stream of
  // reads, so entries are made while the link-down walk of link 2 runs. The
  // aborts, all to the host, must still follow commit order. Reads that
  // cards 3 and 4 keep take the low entries first, and card 3's are then
  // answered, so the host's reads take entries spread over the table with
  // consecutive stamps, and the walk judges them several cycles apart.
  task automatic test_walk_under_load();
    int ports[5] = '{0, 1, 3, 4, HOST};
    start_test("walk_under_load");
    for (int n = 2; n < 5; n++) card_pieces[n] = 0;
    for (int k = 0; k < 3; k++)
      source_queue[0][0][NP].push(make_read(0, window_base[3] + 64'h1000 * k, 1, 4'hF, 0, 200 + k));
    for (int k = 0; k < 2; k++)
      source_queue[1][0][NP].push(make_read(1, window_base[4] + 64'h1000 * k, 1, 4'hF, 0, 200 + k));
    settle(20000);
    card_pieces[3] = -1;
    card_pay(3);
    settle(20000);
    for (int k = 0; k < LINK_ENTRIES; k++)
      source_queue[HOST][0][NP].push(make_read(HOST, window_base[2] + 64'h1000 * k + 64'h20, 4, 4'hF, 4'hF, 100 + k));
    settle(20000);
    card_pieces[4] = -1;
    card_pay(4);
    for (int k = 0; k < 400; k++) begin
      int requester;
      int target;
      requester = ports[k % 5];
      target    = (k / 5) % 2 == 0 ? (requester == 3 ? 0 : 3) : (requester == 4 ? 1 : 4);
      source_queue[requester][0][NP].push(
        make_read(requester, window_base[target] + 64'h1000 * (k % 32), 1, 4'hF, 0, k / 5));
    end
    repeat (60) @(posedge core_clk);
    take_link_down(2);
    finish_test("walk_under_load");
    check_abort_order();
    checks++;
    if (count_expected[COUNT_ABORTED] != LINK_ENTRIES)
      fail($sformatf("walk_under_load: %0d aborts in the model, %0d expected", count_expected[COUNT_ABORTED],
                     LINK_ENTRIES));
  endtask

  // More than 65,535 posted writes without a route: the counter stops at
  // 65,535 and reads so until it is cleared
  task automatic test_saturation();
    bit [31:0] value;
    start_test("saturation");
    for (int k = 0; k < 65540; k++)
      source_queue[k % PORTS][0][P].push(make_write(k % PORTS, 0, 64'h3000_0000 + 64'(k % 1024) * 4, 1, k));
    finish_test("saturation");
    register_write('h00, 32'h1);
    register_read('h60, value);
    checks++;
    if (value != 0) fail($sformatf("saturation: cleared counter reads %0d", value));
  endtask

  task automatic test_registers();
    bit [31:0] value;
    start_test("registers");
    register_read('h14 + 'h10 * 4, value);
    checks++;
    if (value != 32'h1) fail($sformatf("registers: window 4 base high reads %08h", value));
    register_read('h18 + 'h10 * 2, value);
    checks++;
    if (value != 32'h0100_0000) fail($sformatf("registers: window 2 size low reads %08h", value));
    register_write('h10, 32'h1234_5FFF);
    register_read('h10, value);
    checks++;
    if (value != 32'h1234_5000) fail($sformatf("registers: base low keeps bits 11:0, reads %08h", value));
    register_read('h04, value);
    checks++;
    if (value != 32'h1F) fail($sformatf("registers: status reads %08h", value));
    register_read('h7C, value);
    checks++;
    if (value != 32'h0) fail($sformatf("registers: unused word reads %08h", value));

    // Counters clear on XB_CONTROL[0] and saturate
    set_window(0, 64'h1000_0000, 64'h100_0000);
    source_queue[1][0][P].push(make_write(1, 0, 64'h4000_0000, 1, 1));
    settle(2000);
    check_counters("registers");
    register_write('h00, 32'h1);
    for (int i = 0; i < 6; i++) count_expected[i] = 0;
    check_counters("registers after clear");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    link_up   = '1;
    link_down = '0;

    test_routing();
    test_no_route();
    test_stalls();
    test_fairness();
    test_order();
    test_vc1_bypass();
    test_vc1_write_alone();
    test_link_down();
    test_late_read();
    test_link_abort();
    test_dead_hold();
    test_two_links_down();
    test_full_table();
    test_lost_completions();
    test_stamp_wrap();
    test_walk_under_load();
    test_saturation();
    test_registers();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS crossbar unit");
    else             $display("FAIL crossbar unit");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL crossbar unit: time limit");
    $finish;
  end

endmodule
