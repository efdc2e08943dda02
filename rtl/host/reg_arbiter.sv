// ============================================================================
// reg_arbiter.sv : two register bus masters onto one bus
// ============================================================================

module reg_arbiter (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // master 0, host bridge
  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:2] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // master 1, JTAG bridge
  input  logic        jtag_req,
  input  logic        jtag_write,
  input  logic [15:2] jtag_addr,
  input  logic [31:0] jtag_wdata,
  output logic        jtag_ack,
  output logic [31:0] jtag_rdata,

  // register bus
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // The bus is idle for at least one cycle after every acknowledge, because
  // the register slices wait for the request to fall before they take the
  // next one. On a tie the master that was not served last wins.
  logic owner;
  logic last_owner;
  logic pick;

  always_comb begin
    pick = last_owner ? 1'b0 : 1'b1;
    if (host_req && !jtag_req) pick = 1'b0;
    if (jtag_req && !host_req) pick = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_req    <= 1'b0;
      bus_write  <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
      owner      <= 1'b0;
      last_owner <= 1'b1;
    end else if (bus_req) begin
      if (bus_ack) begin
        bus_req    <= 1'b0;
        last_owner <= owner;
      end
    end else if (host_req || jtag_req) begin
      bus_req   <= 1'b1;
      owner     <= pick;
      bus_write <= pick ? jtag_write : host_write;
      bus_addr  <= pick ? jtag_addr  : host_addr;
      bus_wdata <= pick ? jtag_wdata : host_wdata;
    end
  end

  // Acknowledge to the owner only
  assign host_ack   = bus_req && bus_ack && !owner;
  assign jtag_ack   = bus_req && bus_ack &&  owner;
  assign host_rdata = bus_rdata;
  assign jtag_rdata = bus_rdata;

endmodule
