// ============================================================================
// tb_reset_ctrl.sv : start-up and per-domain reset requests
// ============================================================================

`timescale 1ps / 1ps

module tb_reset_ctrl;

  localparam int REQUEST_CYCLES = 8;
  localparam int DOMAINS        = 7;

  logic ref_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_reset_n = 1'b0;

  always #20000 ref_clk = ~ref_clk;
  always #4001 eth_rx_clk = ~eth_rx_clk;

  // Clock ring
  logic       ref_rst_n;
  logic       core_clk;
  logic       eth_tx_clk;
  logic [3:0] eclk;
  logic [3:0] gear_clk;
  logic [3:0] iologic_reset;
  logic       link_pll_lock;
  logic       eth_pll_lock;
  logic       edge_clocks_started;

  clock_ring u_ring (.*);

  // Reset controller
  logic [6:0] domain_reset_request = '0;
  logic       core_rst_n;
  logic [3:0] gear_rst_n;
  logic       eth_rx_rst_n;
  logic       eth_tx_rst_n;
  logic       jtag_rst_n;

  reset_ctrl #(.REQUEST_CYCLES(REQUEST_CYCLES)) u_reset (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unsigned failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  logic [DOMAINS-1:0] domain_clock;
  logic [DOMAINS-1:0] domain_rst_n;
  longint             last_clock_edge [DOMAINS];
  longint             fell_at         [DOMAINS];
  longint             low_time        [DOMAINS];
  int unsigned        assertions      [DOMAINS];

  assign domain_clock = {eth_tx_clk, eth_rx_clk, gear_clk, core_clk};
  assign domain_rst_n = {eth_tx_rst_n, eth_rx_rst_n, gear_rst_n, core_rst_n};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always @(posedge domain_clock[d]) last_clock_edge[d] = longint'($time);

    always @(negedge domain_rst_n[d]) begin
      fell_at[d] = longint'($time);
      assertions[d]++;
    end

    // Release only on an own clock edge
    always @(posedge domain_rst_n[d]) begin
      #0;
      if (last_clock_edge[d] != longint'($time))
        fail($sformatf("domain %0d reset released away from its clock edge", d));
      low_time[d] = longint'($time) - fell_at[d];
    end
  end

  // ==========================================================================
  // Edge clocks of both sides
  // ==========================================================================
  // Banks 2 and 3 take the link PLL through the edge-clock bridge, so both
  // sides start on one edge after the start-up sequence and stay in phase.
  longint      divider_released = -1;
  longint      first_edge [2]   = '{-1, -1};
  longint      left_rise        = -1;
  int unsigned phase_errors     = 0;
  int unsigned edges [2]        = '{0, 0};

  always @(negedge u_ring.divider_reset) divider_released = longint'($time);

  always @(posedge eclk[0]) begin
    edges[0]++;
    if (first_edge[0] < 0) first_edge[0] = longint'($time);
  end

  always @(posedge eclk[2]) begin
    edges[1]++;
    if (first_edge[1] < 0) first_edge[1] = longint'($time);
  end

  always @(posedge gear_clk[2]) left_rise = longint'($time);

  always @(posedge gear_clk[0]) begin
    #1;
    if (edge_clocks_started && left_rise != longint'($time) - 1) phase_errors++;
  end

  task automatic check_edges_running(input string when);
    int unsigned counted [2];
    counted = edges;
    #(100 * 1000);
    if (edges[0] == counted[0]) fail($sformatf("right edge clock stopped %s", when));
    if (edges[1] == counted[1]) fail($sformatf("left edge clock stopped %s", when));
  endtask

  // Requests are single core_clk cycles, driven after the falling edge
  task automatic request(input int domain);
    @(negedge core_clk);
    domain_reset_request[domain] = 1'b1;
    @(negedge core_clk);
    domain_reset_request = '0;
  endtask

  always #50000 jtag_tck = ~jtag_tck;

  initial #1000000 jtag_reset_n = 1'b1;

  initial begin
    int unsigned earlier [DOMAINS];

    wait (&domain_rst_n === 1'b1);
    $display("all domains out of reset at %0t ps", $time);
    if (!edge_clocks_started) fail("a gearbox reset ended earlier the edge clocks started");
    $display("dividers released at %0t ps, first edge right %0d ps, left %0d ps", divider_released,
             first_edge[0], first_edge[1]);
    if (divider_released < 0 || first_edge[0] <= divider_released || first_edge[1] <= divider_released)
      fail("an edge clock ran before the dividers were released");
    if (first_edge[0] != first_edge[1]) fail("the bridge and the left edge clock restarted apart");
    #(2 * 1000 * 1000);

    for (int d = 0; d < DOMAINS; d++) begin
      for (int k = 0; k < DOMAINS; k++) earlier[k] = assertions[k];
      request(d);
      check_edges_running($sformatf("during request %0d", d));
      #(2 * 1000 * 1000);
      for (int k = 0; k < DOMAINS; k++) begin
        int unsigned expected;
        expected = (k == d) ? 1 : 0;
        // Banks 2 and 3 and banks 6 and 7 share a gearbox clock, but each
        // bank keeps its own reset.
        if (assertions[k] - earlier[k] != expected)
          fail($sformatf("request %0d: domain %0d asserted %0d times", d, k,
                         assertions[k] - earlier[k]));
      end
      if (domain_rst_n[d] !== 1'b1) fail($sformatf("domain %0d did not leave reset", d));
      $display("request %0d: reset low for %0d ps", d, low_time[d]);
      if (low_time[d] < longint'(REQUEST_CYCLES) * 40000 - 40000)
        fail($sformatf("domain %0d reset shorter than %0d ref_clk cycles", d, REQUEST_CYCLES - 1));
    end

    if (jtag_rst_n !== 1'b1) fail("jtag_rst_n not released");
    $display("gearbox clocks: %0d right rising edges out of phase with the left", phase_errors);
    if (phase_errors != 0) fail("the right gearbox clock drifted from the left");
    if (failures != 0) $fatal(1, "FAIL: %0d errors", failures);
    $display("PASS");
    $finish;
  end

endmodule
