// ============================================================================
// xbar_table.sv : forwarded reads, dead entries and link-down aborts
// ============================================================================

module xbar_table
  import xbar_pkg::*;
#(
  parameter int ENTRIES      = 16,
  parameter int SWEEP_CYCLES = 71800,
  parameter int LINK_ENTRIES = 5
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Lookup at bus stage 1, answered at stage 2
  input  logic                   look_valid,
  input  logic [15:0]            look_requester,
  input  logic [7:0]             look_tag,
  input  logic [2:0]             look_link,
  output logic                   found,
  output logic                   found_dead,
  output logic                   held,

  // Completion counted against its entry, at stage 2, with the bytes it
  // carries and whether its status ends the read
  input  logic                   update,
  input  logic                   update_error,
  input  logic [12:0]            update_bytes,
  input  logic [15:0]            update_requester,
  input  logic [7:0]             update_tag,

  // Read delivered to a link, at stage 2
  input  logic                   insert,
  input  logic [2:0]             insert_link,
  input  logic [15:0]            insert_requester,
  input  logic [7:0]             insert_tag,
  input  logic [12:0]            insert_outstanding,
  input  logic [6:0]             insert_lower,
  input  logic                   insert_dead,
  output logic                   room,
  output logic [LINKS-1:0]       link_room,

  // Link down
  input  logic [LINKS-1:0]       down_event,
  input  logic [LINKS-1:0]       flushing,

  // Completer Abort of a live entry of a link that went down or of a read
  // that timed out
  output logic                   abort_valid,
  output logic [15:0]            abort_requester,
  output logic [7:0]             abort_tag,
  output logic [11:0]            abort_byte_count,
  output logic [6:0]             abort_lower,
  output logic [2:0]             abort_port,
  input  logic                   abort_taken
);

  // The link of a requester's bus, one-hot, none for the root or an
  // unknown bus
  function automatic logic [LINKS-1:0] link_bit(input logic [7:0] bus);
    logic [2:0] port;
    port = bus_port(bus);
    return port < 3'(LINKS) ? LINKS'(1) << port : '0;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Keys and state in registers for the compare, the rest in LUT RAM. The
  // stamp orders the entries by commit for the aborts.
  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        dead;
  logic [ENTRIES-1:0][2:0]   link;
  logic [ENTRIES-1:0][LINKS-1:0] link_hot;
  logic [ENTRIES-1:0][LINKS-1:0] requester_link;
  logic [ENTRIES-1:0][2:0]   requester_port;
  logic [ENTRIES-1:0][15:0]  requester;
  logic [ENTRIES-1:0][7:0]   tag;
  logic [ENTRIES-1:0][7:0]   stamp;
  logic [7:0]                stamp_next;
  logic [ENTRIES-1:0][1:0]   age;
  logic [ENTRIES-1:0]        owed;

  logic [43:0]               entry_ram [ENTRIES];
  logic                      write_insert;
  logic                      write_update;
  logic                      write_retire;
  logic [3:0]                write_index;
  logic [43:0]               write_data;
  logic [43:0]               insert_data;
  logic [2:0]                write_link;
  logic                      write_dead;

  logic                      ram_write;
  logic [3:0]                ram_write_index;
  logic [43:0]               ram_write_data;
  logic [3:0]                ram_read_index;
  logic [43:0]               ram_read_data;

  always_ff @(posedge core_clk) begin
    if (ram_write) entry_ram[ram_write_index] <= ram_write_data;
  end

  assign ram_read_data = entry_ram[ram_read_index];

  // ==========================================================================
  // Lookup
  // ==========================================================================
  logic [ENTRIES-1:0] same_key;
  logic [ENTRIES-1:0] same_key_link;
  logic [ENTRIES-1:0] match;
  logic               lookup_active;
  logic [3:0]         found_index;
  logic               found_owed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_key[i]      = valid[i] && requester[i] == look_requester && tag[i] == look_tag;
      same_key_link[i] = same_key[i] && link[i] == look_link;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      match         <= '0;
      held          <= 1'b0;
      lookup_active <= 1'b0;
    end else begin
      match         <= look_valid ? same_key_link : '0;
      held          <= look_valid && |(same_key & dead);
      lookup_active <= look_valid;
    end
  end

  // At most one entry matches, so its index is an OR of the match bits
  always_comb begin
    found_index = '0;
    for (int i = 0; i < ENTRIES; i++) if (match[i]) found_index |= 4'(i);
    found      = |match;
    found_dead = |(match & dead);
    found_owed = |(match & owed);
  end

  // ==========================================================================
  // Room
  // ==========================================================================
  // Up to five reads can be granted toward the links before the first of
  // them is entered, and one more is on its way in, so room means more
  // than six free entries.
  logic [ENTRIES-1:0] free;
  logic [3:0]         free_index;
  logic [4:0]         free_count;

  // The free entry for the next insert is picked a cycle ahead. The insert
  // of this cycle and the one being written are not free, and an entry
  // retired now is counted free from the next cycle.
  logic [ENTRIES-1:0] valid_next;

  // The count leaves out the insert of this cycle, which the margin of
  // five covers, so that it does not wait on stage 2. The entry being
  // written is still free in valid, so it is taken off the count instead of
  // off the vector, which keeps the write index out of the adders.
  logic [ENTRIES-1:0] settled_free;
  logic [3:0][2:0]    quarter_free;

  always_comb begin
    settled_free = ~valid;
    if (write_insert) settled_free[write_index] = 1'b0;
    free = settled_free;
    if (insert) free[free_index] = 1'b0;
    for (int q = 0; q < 4; q++)
      quarter_free[q] = 3'(!valid[4 * q]) + 3'(!valid[4 * q + 1]) + 3'(!valid[4 * q + 2]) + 3'(!valid[4 * q + 3]);
    free_count = (5'(quarter_free[0]) + 5'(quarter_free[1])) + (5'(quarter_free[2]) + 5'(quarter_free[3])) -
                 5'(write_insert);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room       <= 1'b0;
      free_index <= '0;
    end else begin
      room <= free_count > 5'd6;
      for (int i = ENTRIES - 1; i >= 0; i--) if (free[i]) free_index <= 4'(i);
    end
  end

  // Entries per link, live and dead, with the one being written. An output
  // takes one transfer at a time, so its next read is checked only after
  // this count holds the last one. The sums go by quarters as above.
  logic [LINKS-1:0][4:0]      link_count;
  logic [LINKS-1:0][3:0][2:0] link_quarter;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      for (int q = 0; q < 4; q++)
        link_quarter[n][q] = 3'(valid[4 * q] && link_hot[4 * q][n]) + 3'(valid[4 * q + 1] && link_hot[4 * q + 1][n]) +
                             3'(valid[4 * q + 2] && link_hot[4 * q + 2][n]) +
                             3'(valid[4 * q + 3] && link_hot[4 * q + 3][n]);
      link_count[n] = (5'(link_quarter[n][0]) + 5'(link_quarter[n][1])) +
                      (5'(link_quarter[n][2]) + 5'(link_quarter[n][3])) + 5'(write_insert && write_link == 3'(n));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) link_room <= '0;
    else for (int n = 0; n < LINKS; n++) link_room[n] <= link_count[n] < 5'(LINK_ENTRIES);
  end

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // Every SWEEP_CYCLES each entry's age goes up by one. The third sweep an
  // entry meets times out a live entry and retires a dead one. A timed-out
  // entry is dead at once and owed its answer, and a completion that meets
  // it before the answer is discarded without being counted, so that the
  // answer carries every byte still owed.
  localparam int SWEEP_BITS = $clog2(SWEEP_CYCLES);

  logic [SWEEP_BITS-1:0] sweep_count;
  logic                  sweep;
  logic [ENTRIES-1:0]    expire;
  logic [ENTRIES-1:0]    sweep_retire;
  logic [3:0]            owed_index;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_count <= '0;
      sweep       <= 1'b0;
    end else begin
      sweep       <= sweep_count == SWEEP_BITS'(SWEEP_CYCLES - 1);
      sweep_count <= sweep_count == SWEEP_BITS'(SWEEP_CYCLES - 1) ? '0 : sweep_count + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expire[i]       = sweep && valid[i] && !dead[i] && age[i] == 2'd2;
      sweep_retire[i] = sweep && valid[i] && dead[i] && !owed[i] && age[i] == 2'd2;
    end
    owed_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) if (owed[i]) owed_index = 4'(i);
  end

  // ==========================================================================
  // Aborts
  // ==========================================================================
  // Each link seen down is walked alone once its input has been flushed.
  // A scan visits every entry of the link, retires the dead ones, and keeps
  // the oldest live one, which is then answered and retired. An entry owed
  // its timeout answer counts as live. Timed-out entries are answered
  // between walks, lowest index first, and stay dead. An entry read
  // in one cycle is judged in the next, so the stamp select and the age
  // compare do not share a cycle. Ages are taken against the stamp count at
  // the start of the scan, because reads to other links go on being entered
  // while it runs.
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SCAN,
    WALK_LAST,
    WALK_ANSWER
  } walk_state_t;

  walk_state_t      walk_state;
  logic [LINKS-1:0] pending;
  logic [2:0]       walk_link;
  logic [3:0]       scan_index;
  logic             best_valid;
  logic [3:0]       best_index;
  logic [7:0]       best_age;
  logic [7:0]       scan_base;
  logic             scan_own;
  logic             judging;
  logic [3:0]       judged_index;
  logic [7:0]       judged_stamp;
  logic [7:0]       judged_age;
  logic             judged_best;
  logic             walk_retire;
  logic             dead_retire;
  logic [3:0]       dead_retire_index;
  logic [2:0]       next_link;
  logic             next_found;
  logic             walk_timeout;
  logic             timeout_answered;

  always_comb begin
    next_found = 1'b0;
    next_link  = '0;
    for (int n = LINKS - 1; n >= 0; n--) begin
      if (pending[n] && !flushing[n]) begin
        next_found = 1'b1;
        next_link  = 3'(n);
      end
    end
    scan_own    = valid[scan_index] && link[scan_index] == walk_link;
    judged_age  = scan_base - judged_stamp;
    judged_best = judging && valid[judged_index] && link[judged_index] == walk_link &&
                  (!dead[judged_index] || owed[judged_index]) && (!best_valid || judged_age >= best_age);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      judging      <= 1'b0;
      judged_index <= '0;
      judged_stamp <= '0;
    end else begin
      judging      <= walk_state == WALK_SCAN;
      judged_index <= scan_index;
      judged_stamp <= stamp[scan_index];
    end
  end

  // An abort taken by the answer register is retired a cycle later, from a
  // register
  logic abort_taken_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) abort_taken_seen <= 1'b0;
    else             abort_taken_seen <= abort_taken;
  end

  // A dead entry met by the scan is retired a cycle later, from registers.
  // It cannot be chosen or reused in between, because it is dead and
  // still valid.
  assign walk_retire      = walk_state == WALK_ANSWER && abort_taken_seen && !walk_timeout;
  assign timeout_answered = walk_state == WALK_ANSWER && abort_taken_seen && walk_timeout;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dead_retire       <= 1'b0;
      dead_retire_index <= '0;
    end else begin
      dead_retire       <= walk_state == WALK_SCAN && scan_own && dead[scan_index] && !owed[scan_index];
      dead_retire_index <= scan_index;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_state   <= WALK_IDLE;
      walk_timeout <= 1'b0;
      pending      <= '0;
      walk_link    <= '0;
      scan_index <= '0;
      best_valid <= 1'b0;
      best_index <= '0;
      best_age   <= '0;
      scan_base  <= '0;
    end else begin
      pending <= pending | down_event;
      if (judged_best) begin
        best_valid <= 1'b1;
        best_index <= judged_index;
        best_age   <= judged_age;
      end
      unique case (walk_state)
        WALK_IDLE: begin
          walk_timeout <= 1'b0;
          if (next_found) begin
            walk_state <= WALK_SCAN;
            walk_link  <= next_link;
            scan_index <= '0;
            scan_base  <= stamp_next;
            best_valid <= 1'b0;
            best_age   <= '0;
          end else if (|owed) begin
            walk_state   <= WALK_ANSWER;
            walk_timeout <= 1'b1;
            best_index   <= owed_index;
          end
        end
        WALK_SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'(ENTRIES - 1)) walk_state <= WALK_LAST;
        end
        WALK_LAST: begin
          if (best_valid || judged_best) begin
            walk_state <= WALK_ANSWER;
          end else begin
            walk_state         <= WALK_IDLE;
            pending[walk_link] <= down_event[walk_link];
          end
        end
        WALK_ANSWER: begin
          // A timed-out entry that retires or loses its requester first is
          // not answered
          if (walk_timeout) begin
            if (abort_taken_seen || !owed[best_index]) walk_state <= WALK_IDLE;
          end else if (abort_taken_seen) begin
            walk_state <= WALK_SCAN;
            scan_index <= '0;
            scan_base  <= stamp_next;
            best_valid <= 1'b0;
            best_age   <= '0;
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  // The RAM read port serves the lookup first and the walk when it is free
  assign ram_read_index   = lookup_active ? found_index : best_index;
  assign abort_valid      = walk_state == WALK_ANSWER && !lookup_active && !abort_taken_seen &&
                            (!walk_timeout || owed[best_index]);
  assign abort_requester  = ram_read_data[43:28];
  assign abort_tag        = ram_read_data[27:20];
  assign abort_byte_count = ram_read_data[18:7];
  assign abort_lower      = ram_read_data[6:0];
  assign abort_port       = requester_port[best_index];

  // ==========================================================================
  // Entry updates
  // ==========================================================================
  // Inserts and updates are written a cycle after stage 2. A completion's
  // entry is read at stage 2 and counted down in the write cycle. The next
  // completion of an entry comes from the same input several cycles later,
  // so it always sees the write.
  logic [12:0] found_outstanding;
  logic [6:0]  found_lower;
  logic [12:0] update_bytes_seen;
  logic        update_error_seen;
  logic [23:0] update_key;
  logic [12:0] remaining;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_insert <= 1'b0;
      write_update <= 1'b0;
      write_index  <= '0;
      write_link   <= '0;
      write_dead   <= 1'b0;
    end else begin
      write_insert <= insert;
      write_update <= update && !found_owed;
      write_index  <= insert ? free_index : found_index;
      write_link   <= insert_link;
      write_dead   <= insert_dead;
    end
  end

  always_ff @(posedge core_clk) begin
    insert_data       <= {insert_requester, insert_tag, insert_outstanding, insert_lower};
    update_key        <= {update_requester, update_tag};
    update_bytes_seen <= update_bytes;
    update_error_seen <= update_error;
    found_outstanding <= ram_read_data[19:7];
    found_lower       <= ram_read_data[6:0];
  end

  always_comb begin
    remaining    = found_outstanding > update_bytes_seen ? found_outstanding - update_bytes_seen : 13'd0;
    write_retire = write_update && (update_error_seen || remaining == 13'd0);
    write_data   = write_insert ? insert_data
                                : {update_key, remaining, found_lower + update_bytes_seen[6:0]};
  end

  always_comb begin
    ram_write       = write_insert || write_update;
    ram_write_index = write_index;
    ram_write_data  = write_data;
  end

  always_comb begin
    valid_next = valid;
    if (write_insert) valid_next[write_index]       = 1'b1;
    if (write_retire) valid_next[write_index]       = 1'b0;
    if (dead_retire)  valid_next[dead_retire_index] = 1'b0;
    if (walk_retire)  valid_next[best_index]        = 1'b0;
    valid_next &= ~sweep_retire;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid      <= '0;
      dead       <= '0;
      stamp_next <= '0;
      age        <= '0;
      owed       <= '0;
    end else begin
      valid <= valid_next;
      if (write_insert) begin
        dead[write_index] <= write_dead || |(link_bit(insert_data[43:36]) & down_event);
        stamp_next        <= stamp_next + 8'd1;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        logic requester_down;
        requester_down = |(requester_link[i] & down_event);
        if ((valid[i] && requester_down) || expire[i]) dead[i] <= 1'b1;

        // A dead entry answered at its timeout retires two sweeps later
        if (write_insert && write_index == 4'(i))           age[i] <= '0;
        else if (timeout_answered && best_index == 4'(i))   age[i] <= 2'd1;
        else if (sweep && valid[i] && !owed[i] && age[i] != 2'd2) age[i] <= age[i] + 2'd1;

        owed[i] <= (owed[i] || expire[i]) && valid_next[i] && !requester_down &&
                   !(timeout_answered && best_index == 4'(i));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_insert) begin
      link[write_index]           <= write_link;
      link_hot[write_index]       <= LINKS'(1) << write_link;
      requester_link[write_index] <= link_bit(insert_data[43:36]);
      requester_port[write_index] <= bus_port(insert_data[43:36]);
      requester[write_index]      <= insert_data[43:28];
      tag[write_index]            <= insert_data[27:20];
      stamp[write_index]          <= stamp_next;
    end
  end

endmodule
