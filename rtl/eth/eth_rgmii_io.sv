// ============================================================================
// eth_rgmii_io.sv : RGMII input and output DDR registers
// ============================================================================

module eth_rgmii_io (
  // Receive
  input  logic       eth_rx_clk,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic [4:0] rx_rise,
  output logic [4:0] rx_fall,

  // Transmit
  input  logic       eth_tx_clk,
  input  logic [4:0] tx_rise,
  input  logic [4:0] tx_fall,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  // ==========================================================================
  // Receive registers
  // ==========================================================================
  // RXC reaches the IDDRX1F through the primary clock tree. SCLK_ZEROHOLD
  // delays each data input by the same insertion, so the window that the
  // PHY's internal delay centres on RXC stays centred at the register.
  logic [4:0] rx_pins;
  logic [4:0] rx_delayed;

  assign rx_pins = {eth_rx_ctl, eth_rxd};

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYF #(
      .DEL_MODE  ("SCLK_ZEROHOLD"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (rx_pins[i]),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (rx_delayed[i]),
      .CFLAG     ()
    );

    IDDRX1F u_iddr (
      .D    (rx_delayed[i]),
      .SCLK (eth_rx_clk),
      .RST  (1'b0),
      .Q0   (rx_rise[i]),
      .Q1   (rx_fall[i])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Transmit registers
  // ==========================================================================
  // The PHY adds the transmit clock delay, so TXC leaves edge-aligned with
  // the data from an ODDRX1F of its own.
  ODDRX1F u_txc (
    .SCLK (eth_tx_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (eth_txc)
  );

  logic [4:0] tx_pins;

  for (genvar i = 0; i < 5; i++) begin : g_tx
    ODDRX1F u_oddr (
      .SCLK (eth_tx_clk),
      .RST  (1'b0),
      .D0   (tx_rise[i]),
      .D1   (tx_fall[i]),
      .Q    (tx_pins[i])
    );
  end

  assign {eth_tx_ctl, eth_txd} = tx_pins;

endmodule
