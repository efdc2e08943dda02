// ============================================================================
// DELAYF.sv : behavioural input delay line for simulation
// ============================================================================

`timescale 1ps / 1ps

// Behavioural model: the ports and parameters of the primitive stay even
// where unused, and its processes use initial values and blocking updates.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

// Z is A delayed by INSERTION_PS plus the tap count times TAP_PS (plusargs
// +ecp5_delay_tap_ps and +ecp5_delay_insertion_ps; both figures are assumed).
// The tap count has 128 values. LOADN low loads DEL_VALUE, and each rising
// MOVE edge with LOADN high steps one tap: DIRECTION 0 adds delay and 1
// removes it. CFLAG is high while the count sits at the end it is moving
// towards. Every edge of A keeps the delay in force when it arrived, and no
// edge overtakes an earlier one when the delay shrinks.
module DELAYF #(
  parameter         DEL_MODE     = "USER_DEFINED",
  parameter integer DEL_VALUE    = 0,
  parameter integer TAP_PS       = 25,
  parameter integer INSERTION_PS = 100
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam int MAX_TAP = 127;

  longint tap_ps       = longint'(TAP_PS);
  longint insertion_ps = longint'(INSERTION_PS);
  int     tap          = DEL_VALUE;
  logic   delayed      = 1'b0;

  initial begin
    void'($value$plusargs("ecp5_delay_tap_ps=%d", tap_ps));
    void'($value$plusargs("ecp5_delay_insertion_ps=%d", insertion_ps));
  end

  // Tap counter
  always @(posedge MOVE or negedge LOADN) begin
    if (LOADN === 1'b0)                      tap <= DEL_VALUE;
    else if (DIRECTION === 1'b0 && tap < MAX_TAP) tap <= tap + 1;
    else if (DIRECTION === 1'b1 && tap > 0)       tap <= tap - 1;
  end

  assign CFLAG = (DIRECTION === 1'b0) ? (tap == MAX_TAP) : (tap == 0);

  // Delay queue
  // Two queues rather than one of structures, which Icarus cannot index
  longint pending_at [$];
  logic   pending_value [$];
  longint last_at = 0;
  event   arrived;

  always @(A) begin
    longint at;
    at = longint'($time) + insertion_ps + longint'(tap) * tap_ps;
    if (at < last_at) at = last_at;
    last_at = at;
    pending_at.push_back(at);
    pending_value.push_back(A);
    -> arrived;
  end

  initial forever begin
    if (pending_at.size() == 0) @(arrived);
    else begin
      if (pending_at[0] > longint'($time)) #(pending_at[0] - longint'($time));
      delayed = pending_value[0];
      void'(pending_at.pop_front());
      void'(pending_value.pop_front());
    end
  end

  assign Z = delayed;

endmodule
