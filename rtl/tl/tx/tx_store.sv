// ============================================================================
// tx_store.sv : descriptor store of both channels under SECDED
// ============================================================================

module tx_store
  import tx_pkg::*;
#(
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  // Only the stored fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  xb_desc_t                write_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  // The entry follows its address by two cycles
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output entry_t                  read_entry,
  output logic                    read_corrected,
  output logic                    read_failed
);

  localparam int ENTRIES = 1 << ADDRESS_BITS;

  // Each half fills data bits 55:0 of a 72-bit word of the payload code.
  // Bits 63:56 are zero and are neither stored nor read, so their columns
  // (the eight of weight five) never reach the syndrome, and a syndrome of
  // weight one or three is the only correctable one.
  logic                    write_pending;
  logic [ADDRESS_BITS-1:0] pending_address;
  stored_t                 pending_stored;
  stored_t                 read_stored;
  logic [1:0][55:0] write_half;
  logic [1:0][63:0] write_word;
  logic [1:0][63:0] read_word;
  logic [1:0][55:0] decode_half;
  logic [1:0][7:0]  decode_syndrome;
  logic [1:0]       half_fixable;
  logic [1:0]       half_failed;
  logic [1:0][63:0] flips;
  logic             read_taken;
  logic             decode_taken;

  // ==========================================================================
  // Write, two code words an entry
  // ==========================================================================
  // The write port is registered ahead of the encoder and the EBR, so an
  // entry lands in the memory one cycle after its commit. The queues show a
  // commit to their head fetch one cycle late to match.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) write_pending <= 1'b0;
    else             write_pending <= write;
  end

  always_ff @(posedge core_clk) begin
    pending_address <= write_address;
    pending_stored  <= pack_entry(write_desc);
  end

  assign write_half = pending_stored;

  always_comb begin
    for (int half = 0; half < 2; half++)
      write_word[half] = {ecc_check({8'h00, write_half[half]}), write_half[half]};
  end

  (* ram_style = "block", no_rw_check *)
  logic [127:0] memory [ENTRIES];

  always_ff @(posedge core_clk) begin
    if (write_pending) memory[pending_address] <= write_word;
  end

  // ==========================================================================
  // Read, syndrome and correction
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    read_word <= memory[read_address];
  end

  always_ff @(posedge core_clk) begin
    for (int half = 0; half < 2; half++) begin
      decode_half[half]     <= read_word[half][55:0];
      decode_syndrome[half] <= read_word[half][63:56] ^ ecc_check({8'h00, read_word[half][55:0]});
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_taken   <= 1'b0;
      decode_taken <= 1'b0;
    end else begin
      read_taken   <= read;
      decode_taken <= read_taken;
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      flips[half]        = ecc_flips(decode_syndrome[half]);
      half_fixable[half] = $countones(decode_syndrome[half]) inside {1, 3};
      half_failed[half]  = decode_syndrome[half] != 8'h00 && !half_fixable[half];
      read_stored[56 * half +: 56] = decode_half[half] ^ flips[half][55:0];
    end
  end

  assign read_entry     = unpack_entry(read_stored);
  assign read_failed    = decode_taken && half_failed != 2'b00;
  assign read_corrected = decode_taken && half_fixable != 2'b00 && half_failed == 2'b00;

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) checking <= 1'b0;
    else             checking <= 1'b1;
  end

  // The memory reads before it writes, so this read would see the old entry
  no_read_while_written : assert property (@(posedge core_clk) disable iff (!checking)
                                           !(read && write_pending && read_address == pending_address))
    else $error("tx_store: entry %0d read in the cycle it is written", read_address);
`endif

endmodule
