// ============================================================================
// system_peer.svh : peer system runs of the root card testbench
// ============================================================================

  // ==========================================================================
  // Peer load
  // ==========================================================================
  // peer_bring_up(up)         windows, maximum payload and AOS set, cards in, L0
  // peer_load_prepare(ok)     send lists and expected streams of +peer_dir
  // peer_load_start()         every card sends its list at full rate, reads answered
  // peer_load_stop()          cards take no more transfers from their lists
  // peer_load_settle(us, ok)  everything sent is delivered and every read answered
  // peer_load_results()       streams, reads and counts of every card checked

  localparam logic [15:0] PEER_XB_BASE         = 16'h3000;
  localparam logic [15:0] PEER_XB_ABORTED      = 16'h3074;
  localparam logic [15:0] PEER_XB_DEAD         = 16'h3070;
  localparam real         PEER_RATE_TARGET     = 122.4;
  localparam longint      PEER_TRIGGER_LIMIT   = 5_000_000;
  localparam int          PEER_VC1_CREDITS_MIN = 23;

  // Last bit of a column sampled by the card after the first bit left the
  // root's pin: nine bit times and the card's sampling delay
  localparam longint      PEER_EGRESS_OFFSET   = 9 * 2083 + 1042;
  localparam longint      PEER_BOARD_DELAY     = 5000;

  card_peer peer [5];
  string    peer_dir;
  string    peer_mistake;
  int       peer_mps;
  int       peer_aos_us;
  int       peer_vc1_credits;
  bit       peer_pulled [5];

  // Sent TLPs per source, destination, channel and kind
  int       peer_sent_to [5][8][2][3];

  task automatic peer_service();
    forever begin
      #(100ns);
      for (int link = 0; link < 5; link++) peer[link].service();
    end
  endtask

  task automatic peer_bring_up(output bit up);
    bit          ready;
    bit          read_ok;
    logic [4:0]  flags;
    logic [4:0]  flow_up;
    bit          short;
    logic [31:0] id_value;
    logic [63:0] base;

    begin_test("peer bring-up");
    for (int link = 0; link < 5; link++) wait (link_model[link] != null);
    if (!$value$plusargs("peer_mps=%d", peer_mps)) peer_mps = 256;
    if (!$value$plusargs("peer_aos_us=%d", peer_aos_us)) peer_aos_us = 256;
    if (!$value$plusargs("peer_mistake=%s", peer_mistake)) peer_mistake = "";
    if (!$value$plusargs("peer_vc1_credits=%d", peer_vc1_credits)) peer_vc1_credits = 0;
    if (!$value$plusargs("peer_base=%h", card_peer::window_start)) card_peer::window_start = card_peer::WINDOW_BASE;
    expect_true(peer_mps == 128 || peer_mps == 256, $sformatf("+peer_mps=%0d is not 128 or 256", peer_mps));
    id_value = '0;
    read_ok  = 1'b0;
    while (!(read_ok && id_value == ID_VALUE) && $time < 200 * US) begin
      #(5 * US);
      u_jtag.read(GLOBAL_ID, id_value, read_ok);
    end
    expect_true(id_value == ID_VALUE, $sformatf("ID register read %h", id_value));
    up = 1'b0;
    if (id_value == ID_VALUE) begin
      for (int link = 0; link < 5; link++) begin
        write_register(link_register(link, LINK_CONTROL), 32'h0);
        write_register(link_register(link, LINK_AOS_INTERVAL), 32'(peer_aos_us));
        write_register(tl_register(link, TL_CONTROL), (peer_mps == 256 ? TL_CONTROL_MPS_256 : 32'h0) |
                                                      TL_CONTROL_CLEAR);
        base = card_peer::window_base(link);
        write_register(PEER_XB_BASE + 16'h10 + 16'(16 * link), base[31:0]);
        write_register(PEER_XB_BASE + 16'h14 + 16'(16 * link), base[63:32]);
        write_register(PEER_XB_BASE + 16'h18 + 16'(16 * link), card_peer::WINDOW_SIZE[31:0]);
        write_register(PEER_XB_BASE + 16'h1C + 16'(16 * link), card_peer::WINDOW_SIZE[63:32]);
        control[link].aos_interval_us         = peer_aos_us;
        control[link].aos_request_interval_us = 683;
        peer[link]                            = new(link_model[link], link);
        peer[link].mps                        = peer_mps;
        link_model[link].pass_blocked         = 1'b1;
        link_model[link].stream_gap           = 0;
        link_model[link].keep_traffic         = 1'b1;
        link_model[link].ack_coalesce         = 1024;
        peer_pulled[link]                     = 1'b0;
        link_model[link].set_initfc(1, 0, peer_vc1_credits, peer_vc1_credits);
        if (peer_mistake == "hold") link_model[link].set_initfc(1, 0, 1, 1);
      end
      for (int link = 0; link < 5; link++)
        for (int other = 0; other < 5; other++) peer[link].cards[other] = peer[other];
      for (int link = 0; link < 5; link++) control[link].inserted = 1'b1;
      wait_links(5'h1F, 1'b1, 1500, up);
      expect_true(up, "not every link reached L0 within 1500 us");
    end
    if (up) begin
      wait_flow_control(5'h1F, ready);
      expect_true(ready, "flow control not initialized on every link within 200 us");
      up = ready;
      for (int link = 0; link < 5; link++)
        expect_true(!card[link].pattern_mode, $sformatf("card %0d trained in pattern mode", link));
    end

    // The trigger bound holds only for cards that advertise enough VC1
    // credit, and the cards of the hold slip advertise one
    if (up) begin
      read_vc1_flags(flags, flow_up);
      short = peer_mistake == "hold" || (peer_vc1_credits > 0 && peer_vc1_credits < PEER_VC1_CREDITS_MIN);
      expect_true(flags == (short ? 5'h1F : 5'h00),
                  $sformatf("VC1 credit flags %b after the bring-up, cards advertising %0d VC1 posted credits", flags,
                            peer_mistake == "hold" ? 1 : peer_vc1_credits));
      expect_true(flow_up == 5'h1F, $sformatf("TL_STATUS shows flow control up on links %b only", flow_up));
    end
    if (up) begin
      fork
        peer_service();
      join_none
    end
    end_test();
  endtask

  task automatic peer_load_prepare(output bit ok);
    if (!$value$plusargs("peer_dir=%s", peer_dir)) peer_dir = "";
    expect_true(peer_dir != "", "a peer run needs +peer_dir");
    ok = peer_dir != "";
    for (int link = 0; link < 5 && ok; link++) begin
      ok &= peer[link].load_send($sformatf("%s/card%0d.send", peer_dir, link));
      ok &= peer[link].load_expected($sformatf("%s/card%0d.expect", peer_dir, link));
      ok &= peer[link].open_log($sformatf("%s/card%0d.received", peer_dir, link));
    end
    expect_true(ok, $sformatf("the send lists or expected streams of %s did not load", peer_dir));

    // Slips that the checks must catch: a wrong expected TLP, or a card
    // that loses one TLP it received
    if (ok && peer_mistake == "expect") begin
      peer[2].expect_text[5] = {peer[2].expect_text[5].substr(0, 39),
                                peer[2].expect_text[5].substr(40, 40) == "0" ? "1" : "0",
                                peer[2].expect_text[5].substr(41, peer[2].expect_text[5].len() - 1)};
      $display("%t   planted: card 2 expects a changed TLP", $time);
    end
    if (ok && peer_mistake == "drop") peer[3].mistake = "drop";

    // Cards that return their VC1 credit only 6 us after each trigger
    if (ok && peer_mistake == "hold") for (int link = 0; link < 5; link++) peer[link].mistake = "hold";
  endtask

  task automatic peer_load_start();
    for (int link = 0; link < 5; link++) peer[link].running = 1'b1;
  endtask

  task automatic peer_load_stop();
    for (int link = 0; link < 5; link++) peer[link].running = 1'b0;
  endtask

  function automatic bit peer_idle();
    for (int link = 0; link < 5; link++) begin
      if (!link_model[link].up) continue;
      if (!link_model[link].transmit_idle() || peer[link].owed.size() > 0 || peer[link].read_left.size() > 0 ||
          peer[link].triggers.size() > 0)
        return 1'b0;
      if (!link_model[link].quiet_for(longint'($time), 10 * US)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic peer_load_settle(input int limit_us, output bit settled);
    time deadline;
    deadline = $time + time'(limit_us) * US;
    settled  = 1'b0;
    while (!settled && $time < deadline) begin
      #(2 * US);
      settled = peer_idle();
    end
    for (int link = 0; link < 5; link++)
      expect_true(settled || (link_model[link].transmit_idle() && peer[link].read_left.size() == 0),
                  $sformatf("card %0d: %0d TLPs unsent, %0d unacknowledged, %0d completions owed, %0d reads open after %0d us",
                            link, link_model[link].pending.size(), link_model[link].unacked.size(),
                            peer[link].owed.size(), peer[link].read_left.size(), limit_us));
  endtask

  // Counts of the TLPs that each card sent, by destination
  task automatic peer_count_sent();
    card_tlp tlp;
    for (int source = 0; source < 5; source++)
      for (int target = 0; target < 8; target++)
        for (int vc = 0; vc < 2; vc++)
          for (int kind = 0; kind < 3; kind++) peer_sent_to[source][target][vc][kind] = 0;
    for (int source = 0; source < 5; source++) begin
      foreach (peer[source].sent_target[i])
        peer_sent_to[source][peer[source].sent_target[i]][peer[source].sent_vc[i]][peer[source].sent_kind[i]]++;
    end
  endtask

  task automatic peer_load_results();
    int    got;
    int    wanted;
    int    lost;
    peer_count_sent();
    for (int link = 0; link < 5; link++) begin
      peer[link].close_log();
      $display("%t   card %0d: %0d TLPs matched, %0d mismatched, %0d skipped after a pull; reads %0d sent, %0d done, %0d aborted, %0d unsupported, %0d lost with the link; %0d answered with %0d completions, %0d dropped at link-down",
               $time, link, peer[link].matched, peer[link].mismatches, peer[link].skipped, peer[link].reads_sent,
               peer[link].reads_done, peer[link].reads_aborted, peer[link].reads_unsupported,
               peer[link].reads_abandoned, peer[link].reads_answered, peer[link].completions_made,
               peer[link].completions_dropped);
      expect_true(peer[link].errors == 0, $sformatf("card %0d peer checks counted %0d errors", link, peer[link].errors));
      expect_true(link_model[link].errors == 0,
                  $sformatf("card %0d link layer counted %0d errors", link, link_model[link].errors));
      expect_true(peer[link].read_left.size() == 0,
                  $sformatf("card %0d: %0d reads never answered", link, peer[link].read_left.size()));

      // Nothing lost: every TLP that a card sent to this one has arrived,
      // unless either was pulled
      lost = 0;
      for (int source = 0; source < 5; source++) begin
        if (source == link || peer_pulled[source] || peer_pulled[link]) continue;
        for (int vc = 0; vc < 2; vc++)
          for (int kind = 0; kind < 3; kind++) begin
            wanted = peer_sent_to[source][link][vc][kind];
            got    = peer[link].matched_from[card_peer::stream_key(source, vc, kind)];
            if (got != wanted) begin
              lost++;
              test_error($sformatf("card %0d received %0d of the %0d channel %0d kind %0d TLPs that card %0d sent it",
                                   link, got, wanted, vc, kind, source));
            end
          end
      end
    end
  endtask

  // ==========================================================================
  // Rates
  // ==========================================================================
  task automatic peer_rate_window(input int window_us, input string label, output bit met);
    longint window_start;
    longint window_end;
    real    sent;
    real    received;
    window_start = longint'($time);
    run_for(window_us);
    window_end = longint'($time);
    met   = 1'b1;
    #(3 * US);
    for (int link = 0; link < 5; link++) begin
      sent     = peer[link].sent_rate(window_start, window_end);
      received = peer[link].received_rate(window_start, window_end);
      $display("%t   peer rate %s: link %0d card-to-root %7.2f MB/s root-to-card %7.2f MB/s, %0d-byte payload, window %0d us, AOS interval %0d us",
               $time, label, link, sent, received, peer_mps, window_us, peer_aos_us);
      expect_true(!peer[link].dry_before(window_end),
                  $sformatf("card %0d ran out of transfers inside the window", link));
      expect_true(sent > 0.0 && received > 0.0,
                  $sformatf("link %0d does not carry card and root traffic at the same time", link));
      if (label != "mixed" && peer_mps == 256 && (sent < PEER_RATE_TARGET || received < PEER_RATE_TARGET)) begin
        met = 1'b0;
        test_error($sformatf("link %0d payload %0.2f and %0.2f MB/s, below %0.1f MB/s", link, sent, received,
                             PEER_RATE_TARGET));
      end
    end
  endtask

  // A posted write that passes a read of the same card to the same slot
  // can only have passed it at the root's ingress, in the receive queue or
  // at the crossbar input, because the cards hold every credit open
  task automatic peer_count_passes(output int passes);
    passes = 0;
    for (int link = 0; link < 5; link++) passes += peer[link].passed_reads;
  endtask

  task automatic peer_rates();
    bit ok;
    bit met;
    bit settled;
    int window_us;
    begin_test($sformatf("peer rates, %0d-byte payload", peer_mps));
    peer_load_prepare(ok);
    if (!$value$plusargs("peer_window_us=%d", window_us)) window_us = long_run ? 1000 : 40;
    if (ok) begin
      peer_load_start();
      run_for(40);
      peer_rate_window(window_us, long_run ? "long" : "short", met);
      $display("%t   rate target %s", $time, met ? "met" : "missed");
      peer_load_stop();
      peer_load_settle(500, settled);
      $display("%t   load %s", $time, settled ? "settled" : "did not settle");
      peer_load_results();
    end
    end_test();
  endtask

  // ==========================================================================
  // Triggers from every slot at once to one slot
  // ==========================================================================
  int peer_round_targets [$];

  task automatic peer_load_rounds(output bit ok);
    int    file;
    string raw;
    string fields [$];
    ok = 1'b1;
    peer_round_targets.delete();
    file = $fopen({peer_dir, "/triggers.txt"}, "r");
    if (file == 0) begin
      test_error($sformatf("cannot open %s/triggers.txt", peer_dir));
      ok = 1'b0;
      return;
    end
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) break;
      card_peer::words_of(raw, fields);
      if (fields.size() == 0 || fields[0][0] == "#") continue;
      if (fields.size() != 1 || fields[0].atoi() > 4) begin
        test_error($sformatf("triggers.txt line not understood: %s", raw));
        ok = 1'b0;
        continue;
      end
      peer_round_targets.push_back(fields[0].atoi());
    end
    $fclose(file);
    if (peer_round_targets.size() == 0) begin
      test_error("triggers.txt holds no round");
      ok = 1'b0;
    end
  endtask

  // The latest data pair of a card sets when its last symbol is at the root
  function automatic longint peer_ingress_delay(input int link);
    int latest;
    latest = skew[link][0];
    for (int pair = 1; pair < 3; pair++) if (skew[link][pair] > latest) latest = skew[link][pair];
    return PEER_BOARD_DELAY + longint'(latest);
  endfunction

  task automatic peer_force_aos_request(input int link);
    case (link)
      0:       g_card[0].u_card.next_request_time = $time;
      1:       g_card[1].u_card.next_request_time = $time;
      2:       g_card[2].u_card.next_request_time = $time;
      3:       g_card[3].u_card.next_request_time = $time;
      default: g_card[4].u_card.next_request_time = $time;
    endcase
  endtask

  task automatic peer_trigger();
    bit           ok;
    bit           settled;
    int           target;
    int           arrived_before;
    int           phase_ns;
    int           passes;
    bit           met;
    int           found;
    int           count;
    int           over;
    int           nak_rounds;
    int           nak_replays;
    int           aos_rounds;
    int           aos_hits;
    int           kind;
    longint       latency;
    longint       worst [3];
    longint       total;
    longint       sent_end;
    longint       ingress;
    longint       egress;
    logic [31:0]  number;
    time          deadline;
    card_status_t was;
    int           repeats_before;
    int           naks_before;
    string        names [3];
    int           aos_sweep;
    int           sweep_index;

    names = '{"plain", "Nak on the egress link", "extended AOS on the egress link"};
    if (!$value$plusargs("peer_aos_sweep=%d", aos_sweep)) aos_sweep = 0;
    begin_test("peer triggers under load");
    peer_load_prepare(ok);
    if (ok) peer_load_rounds(ok);
    if (ok) begin
      peer_load_start();
      run_for(30);

      // The rates of the mixed load, reported only: reads carry no payload
      // and completions are cut at 64-byte boundaries
      peer_rate_window(20, "mixed", met);
      expect_true(met, "the mixed load rates are reported, never judged");
      worst      = '{0, 0, 0};
      total      = 0;
      count      = 0;
      over       = 0;
      nak_rounds = 0;
      nak_replays = 0;
      aos_rounds = 0;
      aos_hits   = 0;
      foreach (peer_round_targets[round_number]) begin
        target = peer_round_targets[round_number];
        kind   = round_number % 4 == 1 ? 1 : round_number % 4 == 3 ? 2 : 0;

        // The last aos_sweep rounds request an extended AOS and send the
        // triggers at phases spread evenly over 2.4 us after the request,
        // each in the middle of its step
        sweep_index = round_number - (peer_round_targets.size() - aos_sweep);
        if (sweep_index >= 0) kind = 2;

        // A random phase against the bulk TLPs on the wire
        phase_ns = int'($urandom_range(2000, 8000));
        #(phase_ns * 1ns);
        arrived_before = peer[target].trigger_number.size();
        was            = card[target];
        repeats_before = repeats_of(target);
        // The Nak goes first, so its replay is under way when the triggers
        // reach the root
        if (kind == 1) begin
          naks_before = link_model[target].naks_sent;
          link_model[target].arm_nak(0, 0);
          deadline = $time + 20 * US;
          while (link_model[target].naks_sent == naks_before && $time < deadline) #(10ns);
          nak_rounds++;
        end else if (kind == 2) begin
          deadline = $time + 20 * US;
          while (link_model[target].parse != card_link_model::IN_TLP && $time < deadline) #(10ns);
          peer_force_aos_request(target);
          phase_ns = sweep_index >= 0 ? (2 * sweep_index + 1) * 1200 / aos_sweep : int'($urandom_range(0, 1500));
          #(phase_ns * 1ns);
          aos_rounds++;
        end
        for (int source = 0; source < 5; source++)
          if (source != target) peer[source].send_trigger(target, round_number);

        deadline = $time + 100 * US;
        while (peer[target].trigger_number.size() < arrived_before + 4 && $time < deadline) #(100ns);
        #(1 * US);
        if (kind == 1 && repeats_of(target) > repeats_before) nak_replays++;
        if (kind == 2 && card[target].extended_aos_received > was.extended_aos_received) aos_hits++;

        // Ingress end from the card's send time, egress start from its STP
        for (int source = 0; source < 5; source++) begin
          if (source == target) continue;
          number   = card_peer::trigger_number_of(round_number, source);
          sent_end = peer[source].trigger_sent_end(number);
          found    = -1;
          for (int i = arrived_before; i < peer[target].trigger_number.size(); i++)
            if (peer[target].trigger_number[i] == number) found = i;
          if (sent_end < 0 || found < 0) begin
            test_error($sformatf("round %0d: trigger %h from card %0d to card %0d %s", round_number, number, source,
                                 target, sent_end < 0 ? "never left its card" : "never arrived"));
            continue;
          end
          ingress = sent_end + peer_ingress_delay(source);
          egress  = peer[target].trigger_start[found] - PEER_EGRESS_OFFSET;
          latency = egress - ingress;
          count++;
          total += latency;
          if (latency > worst[kind]) worst[kind] = latency;
          if (latency > PEER_TRIGGER_LIMIT * 9 / 10)
            $display("%t   round %0d (%s): trigger from card %0d to card %0d took %0d ns pin to pin", $time,
                     round_number, names[kind], source, target, latency / 1000);
          if (latency > PEER_TRIGGER_LIMIT || latency <= 0) begin
            over++;
            test_error($sformatf("round %0d (%s): trigger from card %0d to card %0d took %0d ns pin to pin",
                                 round_number, names[kind], source, target, latency / 1000));
          end
        end
      end
      for (int i = 0; i < 3; i++)
        $display("%t   peer trigger %s: worst %0d ns pin to pin, limit %0d ns", $time, names[i], worst[i] / 1000,
                 PEER_TRIGGER_LIMIT / 1000);
      $display("%t   peer trigger: %0d triggers in %0d rounds, mean %0d ns, %0d over the limit; %0d Nak rounds (%0d with a VC0 replay), %0d extended AOS rounds (%0d with the extended AOS received)",
               $time, count, peer_round_targets.size(), count > 0 ? total / longint'(count) / 1000 : 0, over, nak_rounds,
               nak_replays, aos_rounds, aos_hits);
      expect_true(count == 4 * peer_round_targets.size(),
                  $sformatf("%0d of %0d triggers measured", count, 4 * peer_round_targets.size()));
      expect_true(nak_replays > 0, "no Nak round replayed VC0 on the egress link");
      expect_true(aos_hits > 0, "no extended AOS round sent the extended AOS");
      peer_load_stop();
      peer_load_settle(500, settled);
      $display("%t   load %s", $time, settled ? "settled" : "did not settle");
      peer_load_results();
      peer_count_passes(passes);
      $display("%t   posted writes that passed an earlier read of their card to the same slot: %0d", $time, passes);
      expect_true(passes > 0, "no posted write passed a waiting read at the ingress");
    end
    end_test();
  endtask

  // ==========================================================================
  // Card pull and lost forwarded clock under load
  // ==========================================================================
  // The card goes while a TLP is on the wire both ways and reads are open to
  // it and from it
  task automatic peer_wait_busy(input int victim, output bit found);
    time deadline;
    bit  reads_to;
    deadline = $time + 300 * US;
    found    = 1'b0;
    while (!found && $time < deadline) begin
      #(20ns);
      reads_to = 1'b0;
      for (int link = 0; link < 5; link++)
        if (link != victim) foreach (peer[link].read_target[tag]) if (peer[link].read_target[tag] == victim) reads_to = 1'b1;
      found = link_model[victim].parse == card_link_model::IN_TLP &&
              longint'($time) < link_model[victim].stream_free_at && peer[victim].read_left.size() > 0 && reads_to;
    end
  endtask

  task automatic peer_disturb(input int victim, input bit pull);
    bit          found;
    bit          down;
    bit          up;
    bit          ready;
    int          exits [5];
    int          earlier;
    logic [31:0] downs [5];
    logic [31:0] value;
    string       name;
    name = pull ? "pulled" : "forwarded clock lost";
    for (int link = 0; link < 5; link++) begin
      exits[link] = card[link].l0_exits;
      read_register(link_register(link, LINK_LINK_DOWNS), downs[link]);
    end
    peer_wait_busy(victim, found);
    expect_true(found, $sformatf("card %0d: no moment with TLPs on the wire both ways and reads open to and from it",
                                 victim));
    $display("%t   card %0d %s with %0d reads of its own open", $time, victim, name, peer[victim].read_left.size());
    // Streams through the victim may lose one run of TLPs now, and nothing
    // that the other cards sent each other before the pull may go missing
    peer_pulled[victim] = 1'b1;
    for (int link = 0; link < 5; link++) peer[link].allow_gap(link == victim ? -1 : victim);
    peer_count_sent();
    if (pull) control[victim].inserted = 1'b0;
    else      control[victim].clock_enabled = 1'b0;
    wait_links(5'h01 << victim, 1'b0, 100, down);
    expect_true(down, $sformatf("link %0d stayed up", victim));
    run_for(30);
    if (pull) control[victim].inserted = 1'b1;
    else      control[victim].clock_enabled = 1'b1;
    wait_links(5'h01 << victim, 1'b1, 1500, up);
    expect_true(up, $sformatf("link %0d did not return to L0", victim));
    if (up) begin
      wait_flow_control(5'h01 << victim, ready);
      expect_true(ready, $sformatf("link %0d flow control not initialized after its return", victim));
    end
    for (int link = 0; link < 5; link++) begin
      if (link == victim) continue;
      expect_true(card[link].l0_exits == exits[link],
                  $sformatf("card %0d left L0 while card %0d was %s", link, victim, name));
      read_register(link_register(link, LINK_LINK_DOWNS), value);
      expect_true(value == downs[link], $sformatf("link %0d counted %0d link-downs while card %0d was %s", link,
                                                  value - downs[link], victim, name));
    end
    read_register(link_register(victim, LINK_LINK_DOWNS), value);
    expect_true(value != downs[victim], $sformatf("link %0d did not count its link-down", victim));
    $display("%t   card %0d back in L0", $time, victim);

    // What the victim sent before the pull and the others sent to it has
    // drained 50 us after its return
    for (int link = 0; link < 5; link++)
      peer[link].close_gap(link == victim ? -1 : victim, longint'($time) + 50 * longint'(US));
    run_for(20);
    earlier = 0;
    for (int target = 0; target < 5; target++) begin
      if (target == victim) continue;
      for (int source = 0; source < 5; source++) begin
        if (source == victim || source == target) continue;
        for (int vc = 0; vc < 2; vc++)
          for (int kind = 0; kind < 3; kind++) begin
            earlier += peer_sent_to[source][target][vc][kind];
            expect_true(peer[target].delivered(card_peer::stream_key(source, vc, kind)) >=
                        peer_sent_to[source][target][vc][kind],
                        $sformatf("card %0d: %0d of the %0d channel %0d kind %0d TLPs that card %0d sent it before card %0d was %s arrived",
                                  target, peer[target].delivered(card_peer::stream_key(source, vc, kind)),
                                  peer_sent_to[source][target][vc][kind], vc, kind, source, victim, name));
          end
      end
    end
    $display("%t   %0d TLPs that the other cards sent each other before card %0d was %s all arrived", $time, earlier,
             victim, name);
  endtask

  task automatic peer_pull();
    bit          ok;
    bit          settled;
    logic [31:0] value;
    int          aborted;
    begin_test("peer card pull under load");
    peer_load_prepare(ok);
    if (ok) begin
      peer_load_start();
      run_for(30);
      if (long_run) begin
        for (int victim = 0; victim < 5; victim++) peer_disturb(victim, 1'b1);
        for (int victim = 0; victim < 5; victim++) peer_disturb(victim, 1'b0);
      end else begin
        peer_disturb(1, 1'b1);
        peer_disturb(3, 1'b0);
      end
      peer_load_stop();
      peer_load_settle(1000, settled);
      $display("%t   load %s", $time, settled ? "settled" : "did not settle");
      peer_load_results();
      aborted = 0;
      for (int link = 0; link < 5; link++) aborted += peer[link].reads_aborted;
      expect_true(aborted > 0, "no read was answered with Completer Abort");
      read_register(PEER_XB_ABORTED, value);
      $display("%t   crossbar ABORTED %0d", $time, value);
      read_register(PEER_XB_DEAD, value);
      $display("%t   crossbar DEAD %0d", $time, value);
    end
    end_test();
  endtask

  // ==========================================================================
  // Peer writes and the host at line rate together
  // ==========================================================================
  // The host load writes 1 KB to every slot and reads 1 KB from every slot,
  // and the host side's slot memories answer its reads, so the peer lists
  // of this run hold writes only and the card completer stays off. The
  // payload of each link counts the host's TLPs with the peer ones.
  task automatic peer_combined();
    bit     ok;
    bit     met;
    bit     settled;
    int     window_us;
    longint host_in;
    longint host_out;
    longint window_start;
    begin_test($sformatf("peer rates with the host at line rate, %0d-byte payload", peer_mps));
    peer_load_prepare(ok);
    if (!$value$plusargs("peer_window_us=%d", window_us)) window_us = long_run ? 1000 : 40;
    if (ok) begin
      for (int link = 0; link < 5; link++) peer[link].completer_on = 1'b0;
      fork
        slot_memories();
        host_load();
      join_none
      host_load_start();
      peer_load_start();
      run_for(40);
      host_in      = u_host.payload_to_root;
      host_out     = u_host.payload_from_root;
      window_start = longint'($time);
      peer_rate_window(window_us, long_run ? "combined long" : "combined short", met);
      host_in  = u_host.payload_to_root - host_in;
      host_out = u_host.payload_from_root - host_out;
      $display("%t   host payload in the window: %0.2f MB/s to the root, %0.2f MB/s from the root", $time,
               real'(host_in) * 1.0e6 / real'(longint'($time) - window_start),
               real'(host_out) * 1.0e6 / real'(longint'($time) - window_start));
      $display("%t   rate target %s", $time, met ? "met" : "missed");
      expect_true(host_in > 0 && host_out > 0, "the host load did not run in the window");
      peer_load_stop();
      host_load_stop();
      peer_load_settle(2000, settled);
      $display("%t   load %s", $time, settled ? "settled" : "did not settle");
      peer_load_results();
      $display("%t   host load: %0d writes, %0d reads, %0d reads failed; %0d host TLPs at the cards", $time,
               host_load_writes, host_load_reads, host_load_errors,
               peer[0].host_arrivals + peer[1].host_arrivals + peer[2].host_arrivals + peer[3].host_arrivals +
               peer[4].host_arrivals);
      expect_true(host_load_errors == 0, $sformatf("%0d host reads failed", host_load_errors));
      expect_true(u_host.errors == 0, $sformatf("host model counted %0d errors", u_host.errors));
    end
    end_test();
  endtask

  // ==========================================================================
  // Selection
  // ==========================================================================
  task automatic test_peer();
    bit    up;
    string run;
    for (int link = 0; link < 5; link++) control[link].inserted = 1'b0;
    if (!$value$plusargs("peer_run=%s", run)) run = "";

    // The PHY reset of 14.6 ms after a core reset is left out, as in the host runs
    phy_reset_ignored       = 1'b1;
    u_host.ignore_phy_reset = 1'b1;
    peer_bring_up(up);
    if (!up) return;
    case (run)
      "rates":   peer_rates();
      "trigger": peer_trigger();
      "pull":    peer_pull();
      "combined": peer_combined();
      default: begin
        begin_test("peer");
        test_error($sformatf("no peer run '%s'", run));
        end_test();
      end
    endcase
  endtask
