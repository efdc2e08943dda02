// ============================================================================
// mdio_phy_model.sv : clause 22 MDIO slave of the PHY
// ============================================================================

// It samples on the rising MDC edge and drives read data 100 ns after it.
// master_drive shows the root's drive enable where a testbench can see it.
module mdio_phy_model #(
  parameter int PHY_ADDRESS = 1
) (
  input  logic mdc,
  input  logic mdio,
  input  logic master_drive,
  input  logic phy_reset_n,
  output logic drive,
  output logic value
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [15:0] registers [32];
  int          frames = 0;
  int          errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: MDIO PHY: %s", $realtime, message);
  endfunction

  initial begin
    int          ones;
    logic [1:0]  operation;
    logic [4:0]  address;
    logic [4:0]  register_index;
    logic [15:0] data;
    drive = 1'b0;
    value = 1'b1;
    for (int i = 0; i < 32; i++) registers[i] = 16'(16'h1000 + i * 16'h0101);
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
    forever begin
      ones = 0;
      while (ones < 32) begin
        @(posedge mdc);
        if (mdio && phy_reset_n) ones++;
        else                     ones = 0;
      end
      do @(posedge mdc); while (mdio);
      @(posedge mdc);
      if (!mdio) begin
        fail("start is not 01");
        continue;
      end
      for (int i = 1; i >= 0; i--) begin @(posedge mdc); operation[i] = mdio; end
      for (int i = 4; i >= 0; i--) begin @(posedge mdc); address[i] = mdio; end
      for (int i = 4; i >= 0; i--) begin @(posedge mdc); register_index[i] = mdio; end
      frames++;
      if (operation == 2'b10) begin
        @(posedge mdc);
        if (master_drive) fail("master drives the first turnaround bit of a read");
        if (address == 5'(PHY_ADDRESS)) begin
          #100;
          drive = 1'b1;
          value = 1'b0;
          data  = registers[register_index];
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            if (master_drive) fail("master drives during read data");
            #100;
            value = data[i];
          end
          @(posedge mdc);
          #100;
          drive = 1'b0;
          value = 1'b1;
        end
      end else if (operation == 2'b01) begin
        @(posedge mdc);
        if (!mdio) fail("write turnaround is not 10");
        @(posedge mdc);
        if (mdio) fail("write turnaround is not 10");
        for (int i = 15; i >= 0; i--) begin @(posedge mdc); data[i] = mdio; end
        if (address == 5'(PHY_ADDRESS)) registers[register_index] = data;
      end else begin
        fail("operation is neither read nor write");
      end
    end
  end

endmodule
