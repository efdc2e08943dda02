// ============================================================================
// clock_ring.sv : PLLs, edge clocks and gearbox clock dividers
// ============================================================================

// Bank order on every vector: b2, b3, b6, b7.
module clock_ring #(
  parameter int POWER_ON_CYCLES = 1024,
  parameter int SETTLE_CYCLES   = 64
) (
  input  logic       ref_clk,
  output logic       ref_rst_n,

  output logic       core_clk,
  output logic       eth_tx_clk,
  output logic [3:0] eclk,
  output logic [3:0] gear_clk,
  output logic [3:0] iologic_reset,

  output logic       link_pll_lock,
  output logic       eth_pll_lock,
  output logic       edge_clocks_started
);

  // ==========================================================================
  // Power-on counter
  // ==========================================================================

  // Counts from the configuration value, so it needs no reset of its own.
  localparam int POWER_ON_WIDTH = $clog2(POWER_ON_CYCLES + 1);

  /* verilator lint_off PROCASSINIT */
  logic [POWER_ON_WIDTH-1:0] power_on_count = '0;
  logic                      pll_reset      = 1'b1;
  logic                      power_good     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk) begin
    if (power_on_count != POWER_ON_WIDTH'(POWER_ON_CYCLES))
      power_on_count <= power_on_count + 1'b1;
    pll_reset  <= power_on_count < POWER_ON_WIDTH'(POWER_ON_CYCLES / 2);
    power_good <= power_on_count == POWER_ON_WIDTH'(POWER_ON_CYCLES);
  end

  sync_bit u_ref_rst (.clk(ref_clk), .rst_n(power_good), .d(1'b1), .q(ref_rst_n));

  // ==========================================================================
  // PLLs
  // ==========================================================================

  // Link PLL: 25 MHz / 5 * 48 * 3 = 720 MHz VCO, 240 MHz CLKOP, 72 MHz CLKOS
  logic       link_fast;
  logic       link_lock_raw;
  logic [4:0] link_unused;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "72" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (48),
    .CLKOP_DIV     (3),
    .CLKOS_DIV     (10),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOS_CPHASE  (9),
    .FEEDBK_PATH   ("CLKOP"),
    .PLLRST_ENA    ("ENABLED")
  ) u_link_pll (
    .CLKI         (ref_clk),
    .CLKFB        (link_fast),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_reset),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (link_fast),
    .CLKOS        (core_clk),
    .CLKOS2       (link_unused[0]),
    .CLKOS3       (link_unused[1]),
    .LOCK         (link_lock_raw),
    .INTLOCK      (link_unused[2]),
    .REFCLK       (link_unused[3]),
    .CLKINTFB     (link_unused[4])
  );

  // Ethernet PLL: 25 MHz / 1 * 5 * 5 = 625 MHz VCO, 125 MHz CLKOP
  logic       eth_lock_raw;
  logic [5:0] eth_unused;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .FEEDBK_PATH   ("CLKOP"),
    .PLLRST_ENA    ("ENABLED")
  ) u_eth_pll (
    .CLKI         (ref_clk),
    .CLKFB        (eth_tx_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_reset),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_tx_clk),
    .CLKOS        (eth_unused[0]),
    .CLKOS2       (eth_unused[1]),
    .CLKOS3       (eth_unused[2]),
    .LOCK         (eth_lock_raw),
    .INTLOCK      (eth_unused[3]),
    .REFCLK       (eth_unused[4]),
    .CLKINTFB     (eth_unused[5])
  );

  sync_bit u_link_lock (.clk(ref_clk), .rst_n(ref_rst_n), .d(link_lock_raw), .q(link_pll_lock));
  sync_bit u_eth_lock  (.clk(ref_clk), .rst_n(ref_rst_n), .d(eth_lock_raw),  .q(eth_pll_lock));

  // ==========================================================================
  // Edge-clock start-up
  // ==========================================================================

  // After lock: stop the edge clocks and hold the dividers in reset, release
  // the dividers while the edge clocks are stopped, then restart the edge
  // clocks, so every divider starts on the same edge-clock phase.
  typedef enum logic [2:0] {
    WAIT_LOCK,
    SETTLE,
    RELEASE_DIVIDER,
    RELEASE_STOP,
    RUNNING
  } start_state_t;

  localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES + 1);

  start_state_t            start_state;
  logic [SETTLE_WIDTH-1:0] start_count;
  logic                    edge_stop;
  logic                    divider_reset;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      start_state         <= WAIT_LOCK;
      start_count         <= '0;
      edge_stop           <= 1'b1;
      divider_reset       <= 1'b1;
      edge_clocks_started <= 1'b0;
    end else if (!link_pll_lock) begin
      start_state         <= WAIT_LOCK;
      start_count         <= '0;
      edge_stop           <= 1'b1;
      divider_reset       <= 1'b1;
      edge_clocks_started <= 1'b0;
    end else begin
      start_count <= start_count + 1'b1;
      unique case (start_state)
        WAIT_LOCK: begin
          start_state <= SETTLE;
          start_count <= '0;
        end
        SETTLE: begin
          if (start_count == SETTLE_WIDTH'(SETTLE_CYCLES)) begin
            start_state   <= RELEASE_DIVIDER;
            start_count   <= '0;
            divider_reset <= 1'b0;
          end
        end
        RELEASE_DIVIDER: begin
          if (start_count == SETTLE_WIDTH'(8)) begin
            start_state <= RELEASE_STOP;
            start_count <= '0;
            edge_stop   <= 1'b0;
          end
        end
        RELEASE_STOP: begin
          if (start_count == SETTLE_WIDTH'(8)) begin
            start_state         <= RUNNING;
            edge_clocks_started <= 1'b1;
          end
        end
        RUNNING: start_count <= start_count;
        default: start_state <= WAIT_LOCK;
      endcase
    end
  end

  assign iologic_reset = {4{divider_reset}};

  // ==========================================================================
  // Edge clocks and dividers
  // ==========================================================================

  // Each side has one CLKDIVF per edge-clock index, so banks 6 and 7 share
  // one ECLKSYNCB (bank 7 takes it as its neighbour edge clock) and one
  // CLKDIVF, and banks 2 and 3 do the same on the right.
  //
  // Banks 2 and 3 take the link PLL through the left edge-clock bridge and
  // its ECLKSYNC. nextpnr 0.11.1 leaves the bridge's mode bit out of the
  // configuration, so make pack adds it to the textual configuration.
  logic eclk_left;
  logic gear_left;
  logic bridge_clock;
  logic eclk_right;
  logic gear_right;

  ECLKSYNCB u_sync_left (.ECLKI(link_fast), .STOP(edge_stop), .ECLKO(eclk_left));

  // CLK1 stays open. nextpnr routes every bridge input on edge-clock wiring,
  // and a constant there has no dedicated route.
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_bridge (.CLK0(link_fast), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_clock));
  /* verilator lint_on PINCONNECTEMPTY */
  ECLKSYNCB u_sync_right (.ECLKI(bridge_clock), .STOP(edge_stop), .ECLKO(eclk_right));

  CLKDIVF #(.DIV("2.0")) u_div_left (.CLKI(eclk_left), .RST(divider_reset), .ALIGNWD(1'b0),
                                     .CDIVX(gear_left));
  CLKDIVF #(.DIV("2.0")) u_div_right (.CLKI(eclk_right), .RST(divider_reset), .ALIGNWD(1'b0),
                                      .CDIVX(gear_right));

  assign eclk     = {eclk_left, eclk_left, eclk_right, eclk_right};
  assign gear_clk = {gear_left, gear_left, gear_right, gear_right};

endmodule
