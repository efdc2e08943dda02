// ============================================================================
// JTAGG.sv : behavioural JTAG user-register port for simulation
// ============================================================================

`timescale 1ps / 1ps

// Behavioural model: the ports and parameters of the primitive stay even
// where unused, and its processes use initial values and blocking updates.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */

// The TAP is driven by tasks instead of the TCK, TMS and TDI pins:
//   tap_reset()                       five TMS-high clocks into Test-Logic-Reset
//   er1_scan(length, data_in, data_out)  load ER1 (0x32) if needed, then one
//   er2_scan(length, data_in, data_out)  DR scan of length bits, LSB first
// Each JTCK cycle lasts +ecp5_jtag_tck_ps (default 40000). TDI changes and
// TDO is sampled on the falling JTCK edge, the TAP state moves on the rising
// edge, and the decoded outputs change 1 ps after that rising edge, so user
// logic clocked on rising JTCK sees them stable for a whole cycle.
//
// DR scan from Run-Test/Idle with ER1 loaded (one row per JTCK cycle, the
// state being the one held until the rising edge that ends the cycle):
//   state        JCE1 JSHIFT JUPDATE JRTI1  user action on rising JTCK
//   Run-Test/Idle  0    0      0       1
//   Select-DR      0    0      0       0
//   Capture-DR     1    0      0       0    capture
//   Shift-DR       1    1      0       0    shift JTDI in, length times
//   Exit1-DR       0    0      0       0
//   Update-DR      0    0      1       0    update
//   Run-Test/Idle  0    0      0       1
// data_out[i] is JTDO1 as seen before the i-th shift edge. JRSTN is low only
// in Test-Logic-Reset. The IR scan that loads ER1 keeps all of them low.
// The decoding follows IEEE 1149.1 and is assumed to match the device.
module JTAGG #(
  parameter ER1 = "ENABLED",
  parameter ER2 = "ENABLED"
) (
  input  TCK,
  input  TMS,
  input  TDI,
  input  JTDO2,
  input  JTDO1,
  output TDO,
  output JTDI,
  output JTCK,
  output JRTI2,
  output JRTI1,
  output JSHIFT,
  output JUPDATE,
  output JRSTN,
  output JCE2,
  output JCE1
);

  localparam int         MAX_LENGTH  = 1024;
  localparam logic [7:0] ER1_CODE    = 8'h32;
  localparam logic [7:0] ER2_CODE    = 8'h38;
  localparam logic [7:0] BYPASS_CODE = 8'hFF;

  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  longint     half_ps     = 20000;
  tap_state_t state       = RESET;
  logic [7:0] instruction = BYPASS_CODE;
  logic       tck_out     = 1'b0;
  logic       tdi_out     = 1'b0;
  logic       tdo_out     = 1'b0;

  initial begin
    longint period_ps;
    if ($value$plusargs("ecp5_jtag_tck_ps=%d", period_ps)) half_ps = period_ps / 2;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic tms);
    case (current)
      RESET:      if (tms) return RESET; else return IDLE;
      IDLE:       if (tms) return SELECT_DR; else return IDLE;
      SELECT_DR:  if (tms) return SELECT_IR; else return CAPTURE_DR;
      CAPTURE_DR: if (tms) return EXIT1_DR; else return SHIFT_DR;
      SHIFT_DR:   if (tms) return EXIT1_DR; else return SHIFT_DR;
      EXIT1_DR:   if (tms) return UPDATE_DR; else return PAUSE_DR;
      PAUSE_DR:   if (tms) return EXIT2_DR; else return PAUSE_DR;
      EXIT2_DR:   if (tms) return UPDATE_DR; else return SHIFT_DR;
      UPDATE_DR:  if (tms) return SELECT_DR; else return IDLE;
      SELECT_IR:  if (tms) return RESET; else return CAPTURE_IR;
      CAPTURE_IR: if (tms) return EXIT1_IR; else return SHIFT_IR;
      SHIFT_IR:   if (tms) return EXIT1_IR; else return SHIFT_IR;
      EXIT1_IR:   if (tms) return UPDATE_IR; else return PAUSE_IR;
      PAUSE_IR:   if (tms) return EXIT2_IR; else return PAUSE_IR;
      EXIT2_IR:   if (tms) return UPDATE_IR; else return SHIFT_IR;
      default:    if (tms) return SELECT_DR; else return IDLE;
    endcase
  endfunction

  // Decoded outputs
  logic er1_loaded;
  logic er2_loaded;

  assign er1_loaded = (ER1 == "ENABLED") && instruction == ER1_CODE;
  assign er2_loaded = (ER2 == "ENABLED") && instruction == ER2_CODE;

  // No initializer, so the first update is an edge that reset logic sees
  logic [8:0] decoded;

  task automatic update_outputs();
    decoded <= {state != RESET,
                er1_loaded && (state == CAPTURE_DR || state == SHIFT_DR),
                er2_loaded && (state == CAPTURE_DR || state == SHIFT_DR),
                (er1_loaded || er2_loaded) && state == SHIFT_DR,
                (er1_loaded || er2_loaded) && state == UPDATE_DR,
                er1_loaded && state == IDLE,
                er2_loaded && state == IDLE,
                1'b0, 1'b0};
  endtask

  initial update_outputs();

  assign {JRSTN, JCE1, JCE2, JSHIFT, JUPDATE, JRTI1, JRTI2} = decoded[8:2];
  assign JTCK = tck_out;
  assign JTDI = tdi_out;
  assign TDO  = tdo_out;

  // One JTCK cycle, returning the user TDO seen before the rising edge
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    tdi_out = tdi;
    tdo     = er2_loaded ? JTDO2 : JTDO1;
    tdo_out = tdo;
    #(half_ps);
    tck_out = 1'b1;
    state   = next_state(state, tms);
    #1;
    update_outputs();
    #(half_ps - 1);
    tck_out = 1'b0;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) clock(1'b1, 1'b0, unused);
    instruction = BYPASS_CODE;
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [7:0] code);
    logic unused;
    if (state == RESET) clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 8; i++) clock(i == 7, code[i], unused);
    instruction = code;
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan(input logic [7:0] code, input int length,
                         input logic [MAX_LENGTH-1:0] data_in,
                         output logic [MAX_LENGTH-1:0] data_out);
    logic unused;
    if (length < 1 || length > MAX_LENGTH) $fatal(1, "JTAGG %m: scan length %0d", length);
    if (instruction != code || state != IDLE) load_instruction(code);
    data_out = '0;
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) clock(i == length - 1, data_in[i], data_out[i]);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic er1_scan(input int length, input logic [MAX_LENGTH-1:0] data_in,
                          output logic [MAX_LENGTH-1:0] data_out);
    dr_scan(ER1_CODE, length, data_in, data_out);
  endtask

  task automatic er2_scan(input int length, input logic [MAX_LENGTH-1:0] data_in,
                          output logic [MAX_LENGTH-1:0] data_out);
    dr_scan(ER2_CODE, length, data_in, data_out);
  endtask

endmodule
