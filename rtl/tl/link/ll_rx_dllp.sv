// ============================================================================
// ll_rx_dllp.sv : received DLLP check and decode
// ============================================================================

module ll_rx_dllp
  import ll_rx_crc_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset,
  input  logic        lk_link_reset,

  input  logic        dllp_valid,
  input  logic        dllp_frame_ok,
  input  logic [47:0] dllp_bytes,

  output logic        rx_fc_valid,
  output logic        rx_fc_init,
  output logic        rx_fc_second,
  output logic        rx_fc_vc,
  output logic [1:0]  rx_fc_kind,
  output logic [7:0]  rx_fc_header,
  output logic [11:0] rx_fc_data,

  output logic        rx_acknak_valid,
  output logic        rx_acknak_nak,
  output logic        rx_acknak_space,
  output logic [11:0] rx_acknak_seq,

  output logic        dllp_error,
  output logic        dllp_unknown
);

  // Scale fields (byte 1 bits 7:6, byte 2 bits 5:4) are always zero and are ignored
  logic [7:0]  type_byte;
  logic [7:0]  header_credits;
  logic        space;
  logic [11:0] count;
  assign type_byte      = dllp_bytes[47:40];
  assign header_credits = {dllp_bytes[37:32], dllp_bytes[31:30]};
  assign space          = dllp_bytes[31];
  assign count          = {dllp_bytes[27:24], dllp_bytes[23:16]};

  logic good;
  assign good = dllp_valid && dllp_frame_ok && crc16_dllp(dllp_bytes) == CRC16_RESIDUE;

  // Type decode
  logic is_acknak;
  logic is_fc;
  logic is_wrap_request;
  assign is_acknak       = type_byte == 8'h00 || type_byte == 8'h10;
  assign is_wrap_request = type_byte == 8'h30;
  assign is_fc           = type_byte[7:6] != 2'b00 && type_byte[5:4] != 2'b11 && type_byte[3:1] == 3'b000;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rx_fc_valid     <= 1'b0;
      rx_fc_init      <= 1'b0;
      rx_fc_second    <= 1'b0;
      rx_fc_vc        <= 1'b0;
      rx_fc_kind      <= '0;
      rx_fc_header    <= '0;
      rx_fc_data      <= '0;
      rx_acknak_valid <= 1'b0;
      rx_acknak_nak   <= 1'b0;
      rx_acknak_space <= 1'b0;
      rx_acknak_seq   <= '0;
      dllp_error      <= 1'b0;
      dllp_unknown    <= 1'b0;
    end else begin
      rx_fc_valid     <= good && is_fc && !lk_link_reset;
      rx_acknak_valid <= good && is_acknak && !lk_link_reset;
      dllp_error      <= dllp_valid && !good;
      dllp_unknown    <= good && !is_fc && !is_acknak && !is_wrap_request;

      rx_fc_init      <= type_byte[6];
      rx_fc_second    <= type_byte[7] && type_byte[6];
      rx_fc_vc        <= type_byte[0];
      rx_fc_kind      <= type_byte[5:4];
      rx_fc_header    <= header_credits;
      rx_fc_data      <= count;

      rx_acknak_nak   <= type_byte[4];
      rx_acknak_space <= space;
      rx_acknak_seq   <= count;
    end
  end

endmodule
