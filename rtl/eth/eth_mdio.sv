// ============================================================================
// eth_mdio.sv : clause 22 MDIO master, MDC at core_clk / 32
// ============================================================================

module eth_mdio (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Command
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  // Pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  // MDC rises after divider 0 and falls after divider 16. The root changes
  // MDIO with the falling edge and samples it just before the rising edge,
  // which leaves the PHY's 300 ns output delay about 100 ns of margin.
  logic [4:0]  divider;
  logic [5:0]  bit_index;
  logic        started;
  logic        reading;
  logic [31:0] frame;
  logic        mdio_sync;

  sync_bit u_mdio_sync (.clk(core_clk), .rst_n(core_rst_n), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider    <= '0;
      mdc        <= 1'b0;
      busy       <= 1'b0;
      started    <= 1'b0;
      reading    <= 1'b0;
      bit_index  <= '0;
      frame      <= '0;
      read_data  <= '0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
    end else begin
      divider <= divider + 1'b1;
      if (divider == 5'd0)  mdc <= 1'b1;
      if (divider == 5'd16) mdc <= 1'b0;

      // Command
      if (start && !busy) begin
        busy      <= 1'b1;
        started   <= 1'b0;
        reading   <= read;
        bit_index <= '0;
        frame     <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                      2'b10, read ? 16'h0000 : write_data};
      end

      // Drive on the falling edge: 32 preamble bits, then the frame
      if (busy && divider == 5'd16) begin
        if (!started) begin
          started    <= 1'b1;
          mdio_out   <= 1'b1;
          mdio_drive <= 1'b1;
        end else if (bit_index == 6'd63) begin
          busy       <= 1'b0;
          mdio_out   <= 1'b1;
          mdio_drive <= 1'b0;
        end else begin
          bit_index <= bit_index + 1'b1;
          if (bit_index >= 6'd31) begin
            mdio_out <= frame[31];
            frame    <= {frame[30:0], 1'b0};
          end
          // A read releases the line for turnaround and data
          if (reading && bit_index >= 6'd45) mdio_drive <= 1'b0;
        end
      end

      // Sample before the rising edge
      if (busy && started && reading && divider == 5'd0 && bit_index >= 6'd48)
        read_data <= {read_data[14:0], mdio_sync};
    end
  end

endmodule
