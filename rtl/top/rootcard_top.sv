// ============================================================================
// rootcard_top.sv : chassis root card top level
// ============================================================================

module rootcard_top #(
  parameter int         SLOT_RESET_RELEASE_CYCLES = 72_000,
  // The bring-up image has pattern mode, eye maps and every event counter,
  // and no transaction layer on any link. A testbench that instantiates
  // this level without the parameter selects the image with BRINGUP_IMAGE.
`ifdef BRINGUP_IMAGE
  parameter bit         BRINGUP                   = 1'b1,
`else
  parameter bit         BRINGUP                   = 1'b0,
`endif
  // A link left out here keeps its lane unit and answers its transaction
  // block with zeros; only partial place-and-route runs clear bits
  parameter logic [4:0] TL_LINKS                  = 5'b11111,
  // The test configuration ends the crossbar ports of every link in a
  // traffic port, for the testbench's traffic and receive runs. The product
  // is built without it, and a testbench selects it with TRAFFIC_PORTS.
`ifdef TRAFFIC_PORTS
  parameter bit         TRAFFIC_PORTS             = 1'b1
`else
  parameter bit         TRAFFIC_PORTS             = 1'b0
`endif
) (
  input  logic        ref_clk,

  // slot links
  output logic [14:0] link_tx_data,
  output logic [4:0]  link_tx_clk,
  input  logic [14:0] link_rx_data,
  input  logic [4:0]  link_rx_clk,

  // RGMII PHY
  input  logic        eth_rxc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,
  input  logic        eth_int_n,

  // slot sideband
  input  logic [4:0]  slot_present_n,
  output logic [4:0]  slot_reset_n,
  output logic [4:0]  slot_power_en,
  input  logic [4:0]  slot_power_good,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        flash_miso,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  output logic [3:0]  led
);

  // Bank of each link, as an index into the per-bank clocks (b2, b3, b6, b7)
  localparam int LINK_BANK [5] = '{3, 2, 2, 0, 1};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic [3:0] eclk;
  logic [3:0] gear_clk;
  logic       core_clk;
  logic       eth_tx_clk;
  logic       eth_rx_clk;
  logic       link_pll_lock;
  logic       eth_pll_lock;
  logic       edge_clocks_started;
  logic [3:0] iologic_reset;

  logic       ref_rst_n;
  logic       core_rst_n;
  logic [3:0] gear_rst_n;
  logic       eth_tx_rst_n;
  logic       eth_rx_rst_n;
  logic [6:0] domain_reset_request;
  logic        jtck;
  logic        jtdi;
  logic        jshift;
  logic        jupdate;
  logic        jrst_n;
  logic        jtag_reset_n;
  logic        jce1;
  logic        jtdo1;

  assign eth_rx_clk = eth_rxc;

  clock_ring u_clock_ring (
    .ref_clk             (ref_clk),
    .ref_rst_n           (ref_rst_n),
    .eclk                (eclk),
    .gear_clk            (gear_clk),
    .iologic_reset       (iologic_reset),
    .core_clk            (core_clk),
    .eth_tx_clk          (eth_tx_clk),
    .link_pll_lock       (link_pll_lock),
    .eth_pll_lock        (eth_pll_lock),
    .edge_clocks_started (edge_clocks_started)
  );

  reset_ctrl u_reset_ctrl (
    .ref_clk              (ref_clk),
    .ref_rst_n            (ref_rst_n),
    .link_pll_lock        (link_pll_lock),
    .eth_pll_lock         (eth_pll_lock),
    .edge_clocks_started  (edge_clocks_started),
    .core_clk             (core_clk),
    .gear_clk             (gear_clk),
    .eth_tx_clk           (eth_tx_clk),
    .eth_rx_clk           (eth_rx_clk),
    .jtag_tck             (jtck),
    .jtag_reset_n         (jtag_reset_n),
    .domain_reset_request (domain_reset_request),
    .core_rst_n           (core_rst_n),
    .gear_rst_n           (gear_rst_n),
    .eth_tx_rst_n         (eth_tx_rst_n),
    .eth_rx_rst_n         (eth_rx_rst_n),
    .jtag_rst_n           (jrst_n)
  );

  // ==========================================================================
  // Register bus and JTAG
  // ==========================================================================

  // TCK, TMS, TDI and TDO are the dedicated JTAG balls and stay unconnected.
  /* verilator lint_off PINCONNECTEMPTY */
  JTAGG u_jtag (
    .TCK     (),
    .TMS     (),
    .TDI     (),
    .JTDO2   (1'b0),
    .JTDO1   (jtdo1),
    .TDO     (),
    .JTDI    (jtdi),
    .JTCK    (jtck),
    .JRTI2   (),
    .JRTI1   (),
    .JSHIFT  (jshift),
    .JUPDATE (jupdate),
    .JRSTN   (jtag_reset_n),
    .JCE2    (),
    .JCE1    (jce1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        jtag_req;
  logic        jtag_write;
  logic [15:2] jtag_addr;
  logic [31:0] jtag_wdata;
  logic        jtag_ack;
  logic [31:0] jtag_rdata;

  jtag_bridge u_jtag_bridge (
    .jtck       (jtck),
    .jrst_n     (jrst_n),
    .jtdi       (jtdi),
    .jshift     (jshift),
    .jupdate    (jupdate),
    .jce1       (jce1),
    .jtdo1      (jtdo1),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bus_req    (jtag_req),
    .bus_write  (jtag_write),
    .bus_addr   (jtag_addr),
    .bus_wdata  (jtag_wdata),
    .bus_ack    (jtag_ack),
    .bus_rdata  (jtag_rdata)
  );

  // The product's host bridge shares the bus through the arbiter
  logic        bus_req;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  if (BRINGUP) begin : g_jtag_only
    assign bus_req    = jtag_req;
    assign bus_write  = jtag_write;
    assign bus_addr   = jtag_addr;
    assign bus_wdata  = jtag_wdata;
    assign jtag_ack   = bus_ack;
    assign jtag_rdata = bus_rdata;
  end

  // Address decode
  // Every slave sits behind a register slice, so the bus crosses the die in
  // two registered hops.
  logic        global_sel;
  logic [4:0]  link_sel;
  logic        spare_sel;
  logic        global_ack;
  logic [31:0] global_rdata;
  logic [4:0]  link_ack;
  logic [31:0] link_rdata [5];
  logic [4:0]  tl_sel;
  logic [4:0]  tl_ack;
  logic [31:0] tl_rdata [5];
  logic        spare_ack;

  // Shared units of the product: crossbar, MAC, host bridge, flash and
  // statistics, from 3000h. The bring-up image answers their range as spare.
  localparam int SHARED_CROSSBAR = 0;
  localparam int SHARED_MAC      = 1;
  localparam int SHARED_BRIDGE   = 2;
  localparam int SHARED_FLASH    = 3;
  localparam int SHARED_STATS    = 4;

  logic [4:0]  shared_sel;
  logic [4:0]  shared_ack;
  logic [31:0] shared_rdata [5];

  always_comb begin
    shared_sel = '0;
    if (!BRINGUP && bus_req) begin
      shared_sel[SHARED_CROSSBAR] = bus_addr[15:8] == 8'h30;
      shared_sel[SHARED_MAC]      = bus_addr[15:8] == 8'h31;
      shared_sel[SHARED_BRIDGE]   = bus_addr[15:8] == 8'h32;
      shared_sel[SHARED_FLASH]    = bus_addr[15:8] == 8'h33;
      shared_sel[SHARED_STATS]    = bus_addr[15:9] == 7'h1A;
    end
  end

  always_comb begin
    global_sel = bus_req && bus_addr[15:12] == 4'h0;
    spare_sel  = bus_req && !global_sel && shared_sel == '0;
    link_sel   = '0;
    tl_sel     = '0;
    for (int link = 0; link < 5; link++) begin
      if (bus_req && bus_addr[15:12] == 4'h1 && 32'(bus_addr[11:8]) == link) begin
        link_sel[link] = 1'b1;
        spare_sel      = 1'b0;
      end
      if (bus_req && bus_addr[15:12] == 4'h2 && 32'(bus_addr[11:8]) == link) begin
        tl_sel[link] = 1'b1;
        spare_sel    = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) spare_ack <= 1'b0;
    else             spare_ack <= spare_sel & ~spare_ack;
  end

  always_comb begin
    bus_ack   = global_ack | spare_ack | (|link_ack) | (|tl_ack) | (|shared_ack);
    bus_rdata = global_rdata | (spare_ack ? 32'hDEAD_BEEF : 32'h0);
    for (int link = 0; link < 5; link++) bus_rdata |= link_rdata[link] | tl_rdata[link];
    for (int unit = 0; unit < 5; unit++) bus_rdata |= shared_rdata[unit];
  end

  logic        global_slave_sel;
  logic        global_slave_write;
  logic [9:0]  global_slave_addr;
  logic [31:0] global_slave_wdata;
  logic        global_slave_ack;
  logic [31:0] global_slave_rdata;

  bus_slice #(.ADDR_BITS(10)) u_global_slice (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .master_sel   (global_sel),
    .master_write (bus_write),
    .master_addr  (bus_addr[11:2]),
    .master_wdata (bus_wdata),
    .master_ack   (global_ack),
    .master_rdata (global_rdata),
    .slave_sel    (global_slave_sel),
    .slave_write  (global_slave_write),
    .slave_addr   (global_slave_addr),
    .slave_wdata  (global_slave_wdata),
    .slave_ack    (global_slave_ack),
    .slave_rdata  (global_slave_rdata)
  );

  // ==========================================================================
  // Sideband and global registers
  // ==========================================================================
  logic [4:0] slot_present;
  logic [4:0] slot_power_good_sync;
  logic [4:0] slot_reset_release;
  logic [4:0] slot_powered;
  logic [4:0] power_enable;
  logic       phy_interrupt;

  for (genvar slot = 0; slot < 5; slot++) begin : g_sideband
    sync_bit u_present (.clk(core_clk), .rst_n(core_rst_n), .d(~slot_present_n[slot]),
                        .q(slot_present[slot]));
    sync_bit u_good    (.clk(core_clk), .rst_n(core_rst_n), .d(slot_power_good[slot]),
                        .q(slot_power_good_sync[slot]));
  end

  logic link_pll_lock_core;
  logic eth_pll_lock_core;
  logic edge_clocks_started_core;

  sync_bit u_link_lock  (.clk(core_clk), .rst_n(core_rst_n), .d(link_pll_lock),
                         .q(link_pll_lock_core));
  sync_bit u_eth_lock   (.clk(core_clk), .rst_n(core_rst_n), .d(eth_pll_lock),
                         .q(eth_pll_lock_core));
  sync_bit u_edge_start (.clk(core_clk), .rst_n(core_rst_n), .d(edge_clocks_started),
                         .q(edge_clocks_started_core));

  sync_bit u_phy_int (.clk(core_clk), .rst_n(core_rst_n), .d(~eth_int_n), .q(phy_interrupt));

  assign slot_reset_n = slot_reset_release;

  logic [4:0]        link_up;
  logic [6:0][23:0]  clock_count;

  global_regs #(.RESET_RELEASE_CYCLES(SLOT_RESET_RELEASE_CYCLES)) u_global_regs (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .reg_sel              (global_slave_sel),
    .reg_write            (global_slave_write),
    .reg_addr             (global_slave_addr),
    .reg_wdata            (global_slave_wdata),
    .reg_ack              (global_slave_ack),
    .reg_rdata            (global_slave_rdata),
    .link_pll_lock        (link_pll_lock_core),
    .eth_pll_lock         (eth_pll_lock_core),
    .edge_clocks_started  (edge_clocks_started_core),
    .link_up              (link_up),
    .phy_interrupt        (phy_interrupt),
    .clock_count          (clock_count),
    .domain_reset_request (domain_reset_request),
    .slot_present         (slot_present),
    .slot_power_good      (slot_power_good_sync),
    .slot_powered         (slot_powered),
    .power_enable         (power_enable),
    .slot_reset_release   (slot_reset_release)
  );

  // Slot power is switched in ref_clk, so a core reset never cuts it.
  logic [4:0] present_ref;
  logic [4:0] power_enable_ref;

  for (genvar slot = 0; slot < 5; slot++) begin : g_power
    sync_bit u_present (.clk(ref_clk), .rst_n(ref_rst_n), .d(~slot_present_n[slot]),
                        .q(present_ref[slot]));
    sync_bit u_enable  (.clk(ref_clk), .rst_n(ref_rst_n), .d(power_enable[slot]),
                        .q(power_enable_ref[slot]));
    sync_bit u_powered (.clk(core_clk), .rst_n(core_rst_n), .d(slot_power_en[slot]),
                        .q(slot_powered[slot]));
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) slot_power_en <= '0;
    else            slot_power_en <= present_ref & power_enable_ref;
  end

  // ==========================================================================
  // Clock monitors
  // ==========================================================================
  logic [14:0] window_count;
  logic        window_toggle;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      window_count  <= '0;
      window_toggle <= 1'b0;
    end else if (window_count == 15'd24_999) begin
      window_count  <= '0;
      window_toggle <= ~window_toggle;
    end else begin
      window_count <= window_count + 15'd1;
    end
  end

  logic [6:0] monitor_clk;
  logic [6:0] monitor_rst_n;

  assign monitor_clk   = {eth_rx_clk, eth_tx_clk, gear_clk, core_clk};
  assign monitor_rst_n = {eth_rx_rst_n, eth_tx_rst_n, gear_rst_n, core_rst_n};

  for (genvar clock = 0; clock < 7; clock++) begin : g_monitor
    clock_monitor u_monitor (
      .window_toggle (window_toggle),
      .mon_clk       (monitor_clk[clock]),
      .mon_rst_n     (monitor_rst_n[clock]),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .count         (clock_count[clock])
    );
  end

  // ==========================================================================
  // Slot links
  // ==========================================================================
  // Crossbar ports and link state of each transaction block. The bring-up
  // image has no transaction layer, so it leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic [4:0][1:0]        tl_egress_valid;
  logic [4:0][1:0][2:0]   tl_egress_ready;
  logic [4:0][1:0]        tl_egress_sop;
  logic [4:0][1:0]        tl_egress_eop;
  logic [4:0][1:0][1:0]   tl_egress_kind;
  logic [4:0][1:0][145:0] tl_egress_desc;
  logic [4:0][1:0][31:0]  tl_egress_data;
  logic [4:0]             tl_egress_release;
  logic [4:0][2:0]        tl_egress_release_port;
  logic [4:0][1:0]        tl_ingress_valid;
  logic [4:0][1:0][2:0]   tl_ingress_ready;
  logic [4:0][1:0]        tl_ingress_sop;
  logic [4:0][1:0]        tl_ingress_eop;
  logic [4:0][1:0][1:0]   tl_ingress_kind;
  logic [4:0][1:0][145:0] tl_ingress_desc;
  logic [4:0][1:0][31:0]  tl_ingress_data;
  logic [4:0]             tl_ingress_release;
  logic [4:0]             tl_link_up;
  logic [4:0]             tl_link_down;
  logic [4:0][3:0]        tl_stat_events;
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar link = 0; link < 5; link++) begin : g_link
    localparam int BANK = LINK_BANK[link];

    logic        tx_valid;
    logic [29:0] tx_column;
    logic        tx_ready;
    logic [2:0]  rx_valid;
    logic [29:0] rx_symbol;
    logic [2:0]  rx_blind;
    logic [2:0]  rx_ready;
    logic [1:0]  gear_mode;
    logic        clock_alive;
    logic        scan_done;
    logic        scan_fail;
    logic [3:0]  wrap_wanted;
    logic [3:0][6:0]   pair_tap;
    logic [3:0][7:0]   pair_eye_width;
    logic [3:0][7:0]   pair_wraps_up;
    logic [3:0][7:0]   pair_wraps_down;
    logic [3:0][15:0]  pair_probe_moves;
    logic        eye_map_valid;
    logic [3:0]  eye_map_index;
    logic [31:0] eye_map_word;
    logic        gear_reset;
    logic        slave_sel;
    logic        slave_write;
    logic [5:0]  slave_addr;
    logic [31:0] slave_wdata;
    logic        slave_ack;
    logic [31:0] slave_rdata;
    // A link without a transaction layer leaves its data port open
    /* verilator lint_off UNUSEDSIGNAL */
    logic        lk_tx_valid;
    logic [26:0] lk_tx_column;
    logic        lk_tx_ready;
    logic        lk_tx_pending;
    logic        lk_tx_set_due;
    logic        lk_rx_valid;
    logic [26:0] lk_rx_column;
    logic [2:0]  lk_rx_error;
    logic        lk_link_up;
    logic        lk_link_reset;
    logic        lk_recovery;
    logic        lk_retrain_request;
    logic        tx_link_error;
    /* verilator lint_on UNUSEDSIGNAL */

    bus_slice #(.ADDR_BITS(6)) u_slice (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .master_sel   (link_sel[link]),
      .master_write (bus_write),
      .master_addr  (bus_addr[7:2]),
      .master_wdata (bus_wdata),
      .master_ack   (link_ack[link]),
      .master_rdata (link_rdata[link]),
      .slave_sel    (slave_sel),
      .slave_write  (slave_write),
      .slave_addr   (slave_addr),
      .slave_wdata  (slave_wdata),
      .slave_ack    (slave_ack),
      .slave_rdata  (slave_rdata)
    );

    logic        tl_slave_sel;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        tl_slave_write;
    logic [5:0]  tl_slave_addr;
    logic [31:0] tl_slave_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        tl_slave_ack;
    logic [31:0] tl_slave_rdata;

    bus_slice #(.ADDR_BITS(6)) u_tl_slice (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .master_sel   (tl_sel[link]),
      .master_write (bus_write),
      .master_addr  (bus_addr[7:2]),
      .master_wdata (bus_wdata),
      .master_ack   (tl_ack[link]),
      .master_rdata (tl_rdata[link]),
      .slave_sel    (tl_slave_sel),
      .slave_write  (tl_slave_write),
      .slave_addr   (tl_slave_addr),
      .slave_wdata  (tl_slave_wdata),
      .slave_ack    (tl_slave_ack),
      .slave_rdata  (tl_slave_rdata)
    );

    sync_bit u_gear_reset (.clk(core_clk), .rst_n(core_rst_n), .d(~gear_rst_n[BANK]),
                           .q(gear_reset));

    lane_gear #(.LINK(link), .BRINGUP(BRINGUP)) u_lane_gear (
      .eclk             (eclk[BANK]),
      .gear_clk         (gear_clk[BANK]),
      .gear_rst_n       (gear_rst_n[BANK]),
      .iologic_reset    (iologic_reset[BANK]),
      .pin_rx_data      (link_rx_data[3*link +: 3]),
      .pin_rx_clk       (link_rx_clk[link]),
      .pin_tx_data      (link_tx_data[3*link +: 3]),
      .pin_tx_clk       (link_tx_clk[link]),
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .tx_valid         (tx_valid),
      .tx_column        (tx_column),
      .tx_ready         (tx_ready),
      .rx_valid         (rx_valid),
      .rx_symbol        (rx_symbol),
      .rx_blind         (rx_blind),
      .rx_ready         (rx_ready),
      .gear_mode        (gear_mode),
      .clock_alive      (clock_alive),
      .scan_done        (scan_done),
      .scan_fail        (scan_fail),
      .wrap_wanted      (wrap_wanted),
      .pair_tap         (pair_tap),
      .pair_eye_width   (pair_eye_width),
      .pair_wraps_up    (pair_wraps_up),
      .pair_wraps_down  (pair_wraps_down),
      .pair_probe_moves (pair_probe_moves),
      .eye_map_valid    (eye_map_valid),
      .eye_map_index    (eye_map_index),
      .eye_map_word     (eye_map_word)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    link_core #(.ROOT(1'b1), .LINK_NUMBER(8'(link)), .BRINGUP(BRINGUP)) u_link_core (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .tx_valid         (tx_valid),
      .tx_column        (tx_column),
      .tx_ready         (tx_ready),
      .rx_valid         (rx_valid),
      .rx_symbol        (rx_symbol),
      .rx_blind         (rx_blind),
      .rx_ready         (rx_ready),
      .gear_mode        (gear_mode),
      .clock_alive      (clock_alive),
      .scan_done        (scan_done),
      .scan_fail        (scan_fail),
      .wrap_wanted      (wrap_wanted),
      .pair_tap         (pair_tap),
      .pair_eye_width   (pair_eye_width),
      .pair_wraps_up    (pair_wraps_up),
      .pair_wraps_down  (pair_wraps_down),
      .pair_probe_moves (pair_probe_moves),
      .eye_map_valid    (eye_map_valid),
      .eye_map_index    (eye_map_index),
      .eye_map_word     (eye_map_word),
      .present          (slot_present[link] && !tx_link_error),
      .gear_reset       (gear_reset),
      .reg_sel          (slave_sel),
      .reg_write        (slave_write),
      .reg_addr         (slave_addr),
      .reg_wdata        (slave_wdata),
      .reg_ack          (slave_ack),
      .reg_rdata        (slave_rdata),
      .lk_tx_valid        (lk_tx_valid),
      .lk_tx_column       (lk_tx_column),
      .lk_tx_ready        (lk_tx_ready),
      .lk_tx_pending      (lk_tx_pending),
      .lk_tx_set_due      (lk_tx_set_due),
      .lk_rx_valid        (lk_rx_valid),
      .lk_rx_column       (lk_rx_column),
      .lk_rx_error        (lk_rx_error),
      .lk_link_up         (lk_link_up),
      .lk_link_reset      (lk_link_reset),
      .lk_recovery        (lk_recovery),
      .lk_retrain_request (lk_retrain_request),
      .link_up          (link_up[link]),
      .ltssm_state      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    if (!BRINGUP && TL_LINKS[link]) begin : g_tl
      tl_link #(.PORT(3'(link)), .TRAFFIC_PORT(TRAFFIC_PORTS)) u_tl_link (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .lk_tx_valid        (lk_tx_valid),
        .lk_tx_column       (lk_tx_column),
        .lk_tx_ready        (lk_tx_ready),
        .lk_tx_pending      (lk_tx_pending),
        .lk_tx_set_due      (lk_tx_set_due),
        .lk_rx_valid        (lk_rx_valid),
        .lk_rx_column       (lk_rx_column),
        .lk_rx_error        (lk_rx_error),
        .lk_link_up         (lk_link_up),
        .lk_link_reset      (lk_link_reset),
        .lk_recovery        (lk_recovery),
        .lk_retrain_request (lk_retrain_request),
        .tx_link_error      (tx_link_error),
        .egress_valid        (tl_egress_valid[link]),
        .egress_ready        (tl_egress_ready[link]),
        .egress_sop          (tl_egress_sop[link]),
        .egress_eop          (tl_egress_eop[link]),
        .egress_kind         (tl_egress_kind[link]),
        .egress_desc         (tl_egress_desc[link]),
        .egress_data         (tl_egress_data[link]),
        .egress_release      (tl_egress_release[link]),
        .egress_release_port (tl_egress_release_port[link]),
        .ingress_valid       (tl_ingress_valid[link]),
        .ingress_ready       (tl_ingress_ready[link]),
        .ingress_sop         (tl_ingress_sop[link]),
        .ingress_eop         (tl_ingress_eop[link]),
        .ingress_kind        (tl_ingress_kind[link]),
        .ingress_desc        (tl_ingress_desc[link]),
        .ingress_data        (tl_ingress_data[link]),
        .ingress_release     (tl_ingress_release[link]),
        .link_up             (tl_link_up[link]),
        .link_down           (tl_link_down[link]),
        .stat_events         (tl_stat_events[link]),
        .reg_sel            (tl_slave_sel),
        .reg_write          (tl_slave_write),
        .reg_addr           (tl_slave_addr),
        .reg_wdata          (tl_slave_wdata),
        .reg_ack            (tl_slave_ack),
        .reg_rdata          (tl_slave_rdata)
      );
    end else begin : g_no_tl
      assign lk_tx_valid        = 1'b0;
      assign lk_tx_column       = '0;
      assign lk_tx_pending      = 1'b0;
      assign lk_retrain_request = 1'b0;
      assign tx_link_error      = 1'b0;
      assign tl_slave_rdata     = '0;

      assign tl_egress_ready[link]        = '0;
      assign tl_egress_release[link]      = 1'b0;
      assign tl_egress_release_port[link] = '0;
      assign tl_ingress_valid[link]       = '0;
      assign tl_ingress_sop[link]         = '0;
      assign tl_ingress_eop[link]         = '0;
      assign tl_ingress_kind[link]        = '0;
      assign tl_ingress_desc[link]        = '0;
      assign tl_ingress_data[link]        = '0;
      assign tl_link_up[link]             = 1'b0;
      assign tl_link_down[link]           = 1'b0;
      assign tl_stat_events[link]         = '0;

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) tl_slave_ack <= 1'b0;
        else             tl_slave_ack <= tl_slave_sel && !tl_slave_ack;
      end
    end
  end

  // ==========================================================================
  // Shared units
  // ==========================================================================
  if (!BRINGUP) begin : g_shared
    // ------------------------------------------------------------------------
    // Register slices of the shared units
    // ------------------------------------------------------------------------
    logic        slave_sel   [5];
    logic        slave_write [5];
    logic [6:0]  slave_addr  [5];
    logic [31:0] slave_wdata [5];
    logic        slave_ack   [5];
    logic [31:0] slave_rdata [5];

    for (genvar unit = 0; unit < 5; unit++) begin : g_slice
      bus_slice #(.ADDR_BITS(7)) u_slice (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .master_sel   (shared_sel[unit]),
        .master_write (bus_write),
        .master_addr  (bus_addr[8:2]),
        .master_wdata (bus_wdata),
        .master_ack   (shared_ack[unit]),
        .master_rdata (shared_rdata[unit]),
        .slave_sel    (slave_sel[unit]),
        .slave_write  (slave_write[unit]),
        .slave_addr   (slave_addr[unit]),
        .slave_wdata  (slave_wdata[unit]),
        .slave_ack    (slave_ack[unit]),
        .slave_rdata  (slave_rdata[unit])
      );
    end

    // ------------------------------------------------------------------------
    // Register bus arbiter
    // ------------------------------------------------------------------------
    logic        host_req;
    logic        host_write;
    logic [15:2] host_addr;
    logic [31:0] host_wdata;
    logic        host_ack;
    logic [31:0] host_rdata;

    reg_arbiter u_arbiter (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .host_req   (host_req),
      .host_write (host_write),
      .host_addr  (host_addr),
      .host_wdata (host_wdata),
      .host_ack   (host_ack),
      .host_rdata (host_rdata),
      .jtag_req   (jtag_req),
      .jtag_write (jtag_write),
      .jtag_addr  (jtag_addr),
      .jtag_wdata (jtag_wdata),
      .jtag_ack   (jtag_ack),
      .jtag_rdata (jtag_rdata),
      .bus_req    (bus_req),
      .bus_write  (bus_write),
      .bus_addr   (bus_addr),
      .bus_wdata  (bus_wdata),
      .bus_ack    (bus_ack),
      .bus_rdata  (bus_rdata)
    );

    // ------------------------------------------------------------------------
    // Crossbar ports of the links
    // ------------------------------------------------------------------------
    // Each port and link signal passes a register stage beside its link and
    // another beside the crossbar, so the route across the die runs between
    // registers. The stages of a port are crossbar_slice, which keep the
    // ready bits correct for every kind.
    logic [5:0][1:0]        xb_in_valid;
    logic [5:0][1:0][2:0]   xb_in_ready;
    logic [5:0][1:0]        xb_in_sop;
    logic [5:0][1:0]        xb_in_eop;
    logic [5:0][1:0][1:0]   xb_in_kind;
    logic [5:0][1:0][145:0] xb_in_desc;
    logic [5:0][1:0][31:0]  xb_in_data;
    logic [5:0]             xb_in_release;
    logic [5:0][1:0]        xb_out_valid;
    logic [5:0][1:0][2:0]   xb_out_ready;
    logic [5:0][1:0]        xb_out_sop;
    logic [5:0][1:0]        xb_out_eop;
    // The host bridge takes the kind from the descriptor
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0][1:0][1:0]   xb_out_kind;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0][1:0][145:0] xb_out_desc;
    logic [5:0][1:0][31:0]  xb_out_data;
    logic [4:0]             xb_out_release;
    logic [4:0][2:0]        xb_out_release_port;
    logic [4:0]             xb_link_up;
    logic [4:0]             xb_link_down;
    logic [4:0][3:0]        stat_events;

    // Between the two stages
    logic [4:0][1:0]        hop_egress_valid;
    logic [4:0][1:0][2:0]   hop_egress_ready;
    logic [4:0][1:0]        hop_egress_sop;
    logic [4:0][1:0]        hop_egress_eop;
    logic [4:0][1:0][1:0]   hop_egress_kind;
    logic [4:0][1:0][145:0] hop_egress_desc;
    logic [4:0][1:0][31:0]  hop_egress_data;
    logic [4:0][1:0]        hop_ingress_valid;
    logic [4:0][1:0][2:0]   hop_ingress_ready;
    logic [4:0][1:0]        hop_ingress_sop;
    logic [4:0][1:0]        hop_ingress_eop;
    logic [4:0][1:0][1:0]   hop_ingress_kind;
    logic [4:0][1:0][145:0] hop_ingress_desc;
    logic [4:0][1:0][31:0]  hop_ingress_data;
    logic [4:0]             hop_egress_release;
    logic [4:0][2:0]        hop_egress_release_port;
    logic [4:0]             hop_ingress_release;
    logic [4:0]             hop_link_up;
    logic [4:0]             hop_link_down;
    logic [4:0][3:0]        hop_stat_events;

    for (genvar link = 0; link < 5; link++) begin : g_link_side
      for (genvar vc = 0; vc < 2; vc++) begin : g_vc
        crossbar_slice u_egress (
          .core_clk  (core_clk),
          .core_rst_n(core_rst_n),
          .in_valid  (hop_egress_valid[link][vc]),
          .in_ready  (hop_egress_ready[link][vc]),
          .in_sop    (hop_egress_sop[link][vc]),
          .in_eop    (hop_egress_eop[link][vc]),
          .in_kind   (hop_egress_kind[link][vc]),
          .in_desc   (hop_egress_desc[link][vc]),
          .in_data   (hop_egress_data[link][vc]),
          .out_valid (tl_egress_valid[link][vc]),
          .out_ready (tl_egress_ready[link][vc]),
          .out_sop   (tl_egress_sop[link][vc]),
          .out_eop   (tl_egress_eop[link][vc]),
          .out_kind  (tl_egress_kind[link][vc]),
          .out_desc  (tl_egress_desc[link][vc]),
          .out_data  (tl_egress_data[link][vc])
        );

        crossbar_slice u_ingress (
          .core_clk  (core_clk),
          .core_rst_n(core_rst_n),
          .in_valid  (tl_ingress_valid[link][vc]),
          .in_ready  (tl_ingress_ready[link][vc]),
          .in_sop    (tl_ingress_sop[link][vc]),
          .in_eop    (tl_ingress_eop[link][vc]),
          .in_kind   (tl_ingress_kind[link][vc]),
          .in_desc   (tl_ingress_desc[link][vc]),
          .in_data   (tl_ingress_data[link][vc]),
          .out_valid (hop_ingress_valid[link][vc]),
          .out_ready (hop_ingress_ready[link][vc]),
          .out_sop   (hop_ingress_sop[link][vc]),
          .out_eop   (hop_ingress_eop[link][vc]),
          .out_kind  (hop_ingress_kind[link][vc]),
          .out_desc  (hop_ingress_desc[link][vc]),
          .out_data  (hop_ingress_data[link][vc])
        );
      end

      // Declared here, so that the registers carry the stage's name
      logic       egress_release;
      logic [2:0] egress_release_port;
      logic       ingress_release;
      logic       up;
      logic       down;
      logic [3:0] events;

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          egress_release      <= 1'b0;
          egress_release_port <= '0;
          ingress_release     <= 1'b0;
          up                  <= 1'b0;
          down                <= 1'b0;
          events              <= '0;
        end else begin
          egress_release      <= tl_egress_release[link];
          egress_release_port <= tl_egress_release_port[link];
          ingress_release     <= hop_ingress_release[link];
          up                  <= tl_link_up[link];
          down                <= tl_link_down[link];
          events              <= tl_stat_events[link];
        end
      end

      assign hop_egress_release[link]      = egress_release;
      assign hop_egress_release_port[link] = egress_release_port;
      assign tl_ingress_release[link]      = ingress_release;
      assign hop_link_up[link]             = up;
      assign hop_link_down[link]           = down;
      assign hop_stat_events[link]         = events;
    end

    for (genvar link = 0; link < 5; link++) begin : g_crossbar_side
      for (genvar vc = 0; vc < 2; vc++) begin : g_vc
        crossbar_slice u_egress (
          .core_clk  (core_clk),
          .core_rst_n(core_rst_n),
          .in_valid  (xb_out_valid[link][vc]),
          .in_ready  (xb_out_ready[link][vc]),
          .in_sop    (xb_out_sop[link][vc]),
          .in_eop    (xb_out_eop[link][vc]),
          .in_kind   (xb_out_kind[link][vc]),
          .in_desc   (xb_out_desc[link][vc]),
          .in_data   (xb_out_data[link][vc]),
          .out_valid (hop_egress_valid[link][vc]),
          .out_ready (hop_egress_ready[link][vc]),
          .out_sop   (hop_egress_sop[link][vc]),
          .out_eop   (hop_egress_eop[link][vc]),
          .out_kind  (hop_egress_kind[link][vc]),
          .out_desc  (hop_egress_desc[link][vc]),
          .out_data  (hop_egress_data[link][vc])
        );

        crossbar_slice u_ingress (
          .core_clk  (core_clk),
          .core_rst_n(core_rst_n),
          .in_valid  (hop_ingress_valid[link][vc]),
          .in_ready  (hop_ingress_ready[link][vc]),
          .in_sop    (hop_ingress_sop[link][vc]),
          .in_eop    (hop_ingress_eop[link][vc]),
          .in_kind   (hop_ingress_kind[link][vc]),
          .in_desc   (hop_ingress_desc[link][vc]),
          .in_data   (hop_ingress_data[link][vc]),
          .out_valid (xb_in_valid[link][vc]),
          .out_ready (xb_in_ready[link][vc]),
          .out_sop   (xb_in_sop[link][vc]),
          .out_eop   (xb_in_eop[link][vc]),
          .out_kind  (xb_in_kind[link][vc]),
          .out_desc  (xb_in_desc[link][vc]),
          .out_data  (xb_in_data[link][vc])
        );
      end

      logic       egress_release;
      logic [2:0] egress_release_port;
      logic       ingress_release;
      logic       up;
      logic       down;
      logic [3:0] events;

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          egress_release      <= 1'b0;
          egress_release_port <= '0;
          ingress_release     <= 1'b0;
          up                  <= 1'b0;
          down                <= 1'b0;
          events              <= '0;
        end else begin
          egress_release      <= hop_egress_release[link];
          egress_release_port <= hop_egress_release_port[link];
          ingress_release     <= xb_in_release[link];
          up                  <= hop_link_up[link];
          down                <= hop_link_down[link];
          events              <= hop_stat_events[link];
        end
      end

      assign xb_out_release[link]      = egress_release;
      assign xb_out_release_port[link] = egress_release_port;
      assign hop_ingress_release[link] = ingress_release;
      assign xb_link_up[link]          = up;
      assign xb_link_down[link]        = down;
      assign stat_events[link]         = events;
    end

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------
    xbar u_crossbar (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_n),
      .in_valid             (xb_in_valid),
      .in_ready             (xb_in_ready),
      .in_sop               (xb_in_sop),
      .in_eop               (xb_in_eop),
      .in_kind              (xb_in_kind),
      .in_desc              (xb_in_desc),
      .in_data              (xb_in_data),
      .in_vc1_release       (xb_in_release),
      .out_valid            (xb_out_valid),
      .out_ready            (xb_out_ready),
      .out_sop              (xb_out_sop),
      .out_eop              (xb_out_eop),
      .out_kind             (xb_out_kind),
      .out_desc             (xb_out_desc),
      .out_data             (xb_out_data),
      .out_vc1_release      (xb_out_release),
      .out_vc1_release_port (xb_out_release_port),
      .link_up              (xb_link_up),
      .link_down            (xb_link_down),
      .reg_sel              (slave_sel[SHARED_CROSSBAR]),
      .reg_write            (slave_write[SHARED_CROSSBAR]),
      .reg_addr             (slave_addr[SHARED_CROSSBAR][5:0]),
      .reg_wdata            (slave_wdata[SHARED_CROSSBAR]),
      .reg_ack              (slave_ack[SHARED_CROSSBAR]),
      .reg_rdata            (slave_rdata[SHARED_CROSSBAR])
    );

    // ------------------------------------------------------------------------
    // Ethernet MAC
    // ------------------------------------------------------------------------
    logic        trigger_rx_valid;
    logic        trigger_rx_ready;
    logic [31:0] trigger_rx_data;
    logic        trigger_rx_last;
    logic [1:0]  trigger_rx_bytes;
    logic        bulk_rx_valid;
    logic        bulk_rx_ready;
    logic [31:0] bulk_rx_data;
    logic        bulk_rx_last;
    logic [1:0]  bulk_rx_bytes;
    logic        mac_tx_valid;
    logic        mac_tx_ready;
    logic [31:0] mac_tx_data;
    logic        mac_tx_last;
    logic [1:0]  mac_tx_bytes;
    logic [47:0] mac_address;
    logic        mdio_out;
    logic        mdio_drive;

    // MDIO is open drain with the pin's pull-up
    assign eth_mdio = mdio_drive ? mdio_out : 1'bz;

    eth_mac u_mac (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .eth_rx_clk       (eth_rx_clk),
      .eth_rx_rst_n     (eth_rx_rst_n),
      .eth_tx_clk       (eth_tx_clk),
      .eth_tx_rst_n     (eth_tx_rst_n),
      .eth_rx_ctl       (eth_rx_ctl),
      .eth_rxd          (eth_rxd),
      .eth_txc          (eth_txc),
      .eth_tx_ctl       (eth_tx_ctl),
      .eth_txd          (eth_txd),
      .eth_mdc          (eth_mdc),
      .eth_mdio_out     (mdio_out),
      .eth_mdio_drive   (mdio_drive),
      .eth_mdio_in      (eth_mdio),
      .eth_reset_n      (eth_reset_n),
      .mac_address      (mac_address),
      .reg_sel          (slave_sel[SHARED_MAC]),
      .reg_write        (slave_write[SHARED_MAC]),
      .reg_addr         (slave_addr[SHARED_MAC][5:0]),
      .reg_wdata        (slave_wdata[SHARED_MAC]),
      .reg_ack          (slave_ack[SHARED_MAC]),
      .reg_rdata        (slave_rdata[SHARED_MAC]),
      .trigger_rx_valid (trigger_rx_valid),
      .trigger_rx_ready (trigger_rx_ready),
      .trigger_rx_data  (trigger_rx_data),
      .trigger_rx_last  (trigger_rx_last),
      .trigger_rx_bytes (trigger_rx_bytes),
      .bulk_rx_valid    (bulk_rx_valid),
      .bulk_rx_ready    (bulk_rx_ready),
      .bulk_rx_data     (bulk_rx_data),
      .bulk_rx_last     (bulk_rx_last),
      .bulk_rx_bytes    (bulk_rx_bytes),
      .tx_valid         (mac_tx_valid),
      .tx_ready         (mac_tx_ready),
      .tx_data          (mac_tx_data),
      .tx_last          (mac_tx_last),
      .tx_bytes         (mac_tx_bytes)
    );

    // ------------------------------------------------------------------------
    // Host bridge
    // ------------------------------------------------------------------------
    // The crossbar releases a VC1 credit itself when it delivers a transfer
    // to the bridge, so the bridge's own release outputs stay open.
    /* verilator lint_off PINCONNECTEMPTY */
    host_bridge u_host_bridge (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .trig_rx_valid    (trigger_rx_valid),
      .trig_rx_ready    (trigger_rx_ready),
      .trig_rx_data     (trigger_rx_data),
      .trig_rx_last     (trigger_rx_last),
      .trig_rx_bytes    (trigger_rx_bytes),
      .bulk_rx_valid    (bulk_rx_valid),
      .bulk_rx_ready    (bulk_rx_ready),
      .bulk_rx_data     (bulk_rx_data),
      .bulk_rx_last     (bulk_rx_last),
      .bulk_rx_bytes    (bulk_rx_bytes),
      .tx_valid         (mac_tx_valid),
      .tx_ready         (mac_tx_ready),
      .tx_data          (mac_tx_data),
      .tx_last          (mac_tx_last),
      .tx_bytes         (mac_tx_bytes),
      .mac_address      (mac_address),
      .src_valid        (xb_in_valid[5]),
      .src_ready        (xb_in_ready[5]),
      .src_sop          (xb_in_sop[5]),
      .src_eop          (xb_in_eop[5]),
      .src_kind         (xb_in_kind[5]),
      .src_desc         (xb_in_desc[5]),
      .src_data         (xb_in_data[5]),
      .src_vc1_release  (xb_in_release[5]),
      .snk_valid        (xb_out_valid[5]),
      .snk_ready        (xb_out_ready[5]),
      .snk_sop          (xb_out_sop[5]),
      .snk_eop          (xb_out_eop[5]),
      .snk_desc         (xb_out_desc[5]),
      .snk_data         (xb_out_data[5]),
      .vc1_release      (),
      .vc1_release_port (),
      .bus_req          (host_req),
      .bus_write        (host_write),
      .bus_addr         (host_addr),
      .bus_wdata        (host_wdata),
      .bus_ack          (host_ack),
      .bus_rdata        (host_rdata),
      .reg_sel          (slave_sel[SHARED_BRIDGE]),
      .reg_write        (slave_write[SHARED_BRIDGE]),
      .reg_addr         (slave_addr[SHARED_BRIDGE][5:0]),
      .reg_wdata        (slave_wdata[SHARED_BRIDGE]),
      .reg_ack          (slave_ack[SHARED_BRIDGE]),
      .reg_rdata        (slave_rdata[SHARED_BRIDGE])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Flash controller and link statistics
    // ------------------------------------------------------------------------
    flash_ctrl u_flash (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .reg_sel    (slave_sel[SHARED_FLASH]),
      .reg_write  (slave_write[SHARED_FLASH]),
      .reg_addr   (slave_addr[SHARED_FLASH][5:0]),
      .reg_wdata  (slave_wdata[SHARED_FLASH]),
      .reg_ack    (slave_ack[SHARED_FLASH]),
      .reg_rdata  (slave_rdata[SHARED_FLASH]),
      .flash_cs_n (flash_cs_n),
      .flash_mosi (flash_mosi),
      .flash_miso (flash_miso)
    );

    // The controller sends single-line commands only and never writes the
    // status register, so write protect and hold stay high
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    link_stats u_stats (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .reg_sel     (slave_sel[SHARED_STATS]),
      .reg_write   (slave_write[SHARED_STATS]),
      .reg_addr    (slave_addr[SHARED_STATS]),
      .reg_wdata   (slave_wdata[SHARED_STATS]),
      .reg_ack     (slave_ack[SHARED_STATS]),
      .reg_rdata   (slave_rdata[SHARED_STATS]),
      .event_pulse (stat_events)
    );
  end else begin : g_held
    // ------------------------------------------------------------------------
    // PHY and flash held safe
    // ------------------------------------------------------------------------
    // The bring-up image has no MAC or flash controller, so the PHY stays in
    // reset and the flash deselected.
    assign eth_txc      = 1'b0;
    assign eth_tx_ctl   = 1'b0;
    assign eth_txd      = 4'h0;
    assign eth_mdc      = 1'b0;
    assign eth_mdio     = 1'bz;
    assign eth_reset_n  = 1'b0;

    USRMCLK u_flash_clock (
      .USRMCLKI  (1'b0),
      .USRMCLKTS (1'b0)
    );

    assign flash_cs_n   = 1'b1;
    assign flash_mosi   = 1'b0;
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    assign shared_ack = '0;
    for (genvar unit = 0; unit < 5; unit++) begin : g_unit
      assign shared_rdata[unit] = '0;
    end
  end

  // Status LEDs
  logic [25:0] heartbeat;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) heartbeat <= '0;
    else             heartbeat <= heartbeat + 26'd1;
  end

  assign led = {phy_interrupt, heartbeat[25], &(link_up | ~slot_present), link_pll_lock};

endmodule
