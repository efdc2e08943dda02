// ============================================================================
// eth_regs.sv : MAC registers, frame counters and PHY control
// ============================================================================

module eth_regs #(
  parameter logic [47:0] MAC_ADDRESS_RESET = 48'h0200_0000_0001,
  parameter int          PHY_RESET_CYCLES  = 1_048_576
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Register slave
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Settings
  output logic [47:0] mac_address,
  output logic [15:0] pause_quanta,
  output logic [10:0] xoff_level,
  output logic [10:0] xon_level,
  output logic        pause_send_enable,
  output logic        pause_honour_enable,

  // Status
  input  logic        rx_running,
  input  logic        tx_running,
  input  logic        congested,

  // Counter events, the slot plus one, zero for none
  input  logic        rx_event,
  input  logic [3:0]  rx_event_slot,
  input  logic        tx_event,
  input  logic [3:0]  tx_event_slot,
  input  logic        core_event,
  input  logic [3:0]  core_event_slot,

  // MDIO
  output logic        mdio_start,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,

  // PHY reset
  output logic        phy_reset_n
);

  localparam int RESET_BITS = $clog2(PHY_RESET_CYCLES + 1);

  // ==========================================================================
  // Access timing
  // ==========================================================================
  // An access is taken in the cycle after its select and acknowledged one
  // cycle later, so the address and data come straight from registers.
  logic access;
  logic counter_read;

  assign counter_read = access && !reg_write && reg_addr[7:6] == 2'b01;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Sixteen 16-bit saturating counters share one LUT RAM. An update reads
  // its slot in one cycle and writes the sum in the next. The three event
  // sources own disjoint slots and each has at most one event in 40 cycles,
  // so no slot is read while its sum is still on the way. A register read
  // takes the read port in its cycle and an event waits in its pending
  // slot. After a reset or a clear the RAM is walked to zero in 16 cycles,
  // and counters read zero meanwhile.
  logic [15:0] count_memory [16];
  logic [3:0]  read_slot;
  logic [15:0] count_value;
  logic        clearing;
  logic [3:0]  clear_index;
  logic        clear_request;
  logic        sum_valid;
  logic [3:0]  sum_slot;
  logic [15:0] sum_base;

  logic [2:0]      pending;
  logic [2:0][3:0] pending_slot;
  logic [2:0]      served;
  logic [3:0]      serve_slot;
  logic [2:0]      event_in;
  logic [2:0][3:0] event_slot;

  always_comb begin
    served     = '0;
    serve_slot = pending_slot[0];
    if (!clearing && !counter_read) begin
      for (int source = 2; source >= 0; source--) begin
        if (pending[source]) begin
          served         = '0;
          served[source] = 1'b1;
          serve_slot     = pending_slot[source];
        end
      end
    end
  end

  assign read_slot   = counter_read ? reg_addr[5:2] : serve_slot;
  assign count_value = count_memory[read_slot];

  always_ff @(posedge core_clk) begin
    if (clearing)       count_memory[clear_index] <= 16'h0000;
    else if (sum_valid) count_memory[sum_slot]    <= sum_base + 16'(sum_base != 16'hFFFF);
  end

  assign event_in   = {core_event, tx_event, rx_event};
  assign event_slot = {core_event_slot, tx_event_slot, rx_event_slot};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clearing     <= 1'b1;
      clear_index  <= '0;
      pending      <= '0;
      pending_slot <= '0;
      sum_valid    <= 1'b0;
      sum_slot     <= '0;
      sum_base     <= '0;
    end else begin
      if (clear_request) begin
        clearing    <= 1'b1;
        clear_index <= '0;
      end else if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 4'hF) clearing <= 1'b0;
      end

      sum_valid <= |served;
      sum_slot  <= serve_slot;
      sum_base  <= count_value;

      for (int source = 0; source < 3; source++) begin
        if (served[source]) pending[source] <= 1'b0;
        if (event_in[source] && event_slot[source] != 4'd0) begin
          pending[source]      <= 1'b1;
          pending_slot[source] <= event_slot[source] - 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic                  mac_enable_send;
  logic                  phy_reset_hold;
  logic [RESET_BITS-1:0] reset_wait;

  // Pause frames are off after reset, because a pause holds the host's
  // trigger frames as well as its bulk frames
  assign pause_send_enable = mac_enable_send;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access              <= 1'b0;
      reg_ack             <= 1'b0;
      reg_rdata           <= '0;
      mac_address         <= MAC_ADDRESS_RESET;
      pause_quanta        <= 16'hFFFF;
      xoff_level          <= 11'd1120;
      xon_level           <= 11'd768;
      mac_enable_send     <= 1'b0;
      pause_honour_enable <= 1'b1;
      phy_reset_hold      <= 1'b0;
      clear_request       <= 1'b0;
      mdio_start          <= 1'b0;
      mdio_read           <= 1'b0;
      mdio_phy            <= '0;
      mdio_register       <= '0;
      mdio_write_data     <= '0;
    end else begin
      access        <= reg_sel && !access && !reg_ack;
      reg_ack       <= access;
      reg_rdata     <= '0;
      clear_request <= 1'b0;
      mdio_start    <= 1'b0;

      if (access) begin
        if (reg_write) begin
          unique case (reg_addr)
            6'h00: begin
              mac_enable_send     <= reg_wdata[0];
              pause_honour_enable <= reg_wdata[1];
              clear_request       <= reg_wdata[2];
              phy_reset_hold      <= reg_wdata[3];
            end
            6'h02: mac_address[31:0]  <= reg_wdata;
            6'h03: mac_address[47:32] <= reg_wdata[15:0];
            6'h04: pause_quanta       <= reg_wdata[15:0];
            6'h05: begin
              xoff_level <= reg_wdata[10:0];
              xon_level  <= reg_wdata[26:16];
            end
            6'h06: begin
              if (!mdio_busy) begin
                mdio_start      <= 1'b1;
                mdio_read       <= reg_wdata[26];
                mdio_phy        <= reg_wdata[25:21];
                mdio_register   <= reg_wdata[20:16];
                mdio_write_data <= reg_wdata[15:0];
              end
            end
            default: ;
          endcase
        end else begin
          unique casez (reg_addr)
            6'h00:     reg_rdata <= {28'h0, phy_reset_hold, 1'b0, pause_honour_enable, mac_enable_send};
            6'h01:     reg_rdata <= {27'h0, mdio_busy, phy_reset_n, congested, tx_running, rx_running};
            6'h02:     reg_rdata <= mac_address[31:0];
            6'h03:     reg_rdata <= {16'h0, mac_address[47:32]};
            6'h04:     reg_rdata <= {16'h0, pause_quanta};
            6'h05:     reg_rdata <= {5'h0, xon_level, 5'h0, xoff_level};
            6'h07:     reg_rdata <= {mdio_busy, 15'h0, mdio_read_data};
            6'b01????: reg_rdata <= clearing ? 32'h0 : {16'h0, count_value};
            default:   ;
          endcase
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Slot hazard and lost event checks
  always @(posedge core_clk) begin
    if (sum_valid && |served && serve_slot == sum_slot)
      $error("eth_regs: counter slot read while its sum is being written");
    for (int source = 0; source < 3; source++)
      if (event_in[source] && event_slot[source] != 4'd0 && pending[source] && !served[source])
        $error("eth_regs: counter event lost behind a pending one");
  end
`endif

  // ==========================================================================
  // PHY reset
  // ==========================================================================
  // The PHY leaves reset a fixed time after the core reset, because the host
  // can only reach the registers through the PHY.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_wait  <= '0;
      phy_reset_n <= 1'b0;
    end else begin
      if (32'(reset_wait) < PHY_RESET_CYCLES) reset_wait <= reset_wait + 1'b1;
      phy_reset_n <= 32'(reset_wait) >= PHY_RESET_CYCLES && !phy_reset_hold;
    end
  end

endmodule
