// ============================================================================
// host_frame_pkg.sv : Ethernet FCS and host record codes
// ============================================================================

package host_frame_pkg;

  // ==========================================================================
  // Frame format
  // ==========================================================================
  localparam logic [15:0] ETHERTYPE_HOST  = 16'h88B5;
  localparam logic [15:0] ETHERTYPE_PAUSE = 16'h8808;
  localparam logic [47:0] PAUSE_ADDRESS   = 48'h0180_C200_0001;
  localparam logic [7:0]  FRAME_VERSION   = 8'h01;

  localparam int SPACE_BULK    = 0;
  localparam int SPACE_TRIGGER = 1;
  localparam int SPACE_ACK     = 2;

  localparam int FRAME_HEADER_BYTES = 12;
  localparam int RECORD_BYTES_MAX   = 1488;

  // Record types and error causes
  localparam logic [7:0] REC_REG_READ  = 8'h01;
  localparam logic [7:0] REC_REG_WRITE = 8'h02;
  localparam logic [7:0] REC_MEM_READ  = 8'h03;
  localparam logic [7:0] REC_MEM_WRITE = 8'h04;
  localparam logic [7:0] REC_TRIGGER   = 8'h05;
  localparam logic [7:0] REC_REG_DATA  = 8'h81;
  localparam logic [7:0] REC_MEM_DATA  = 8'h83;
  localparam logic [7:0] REC_ERROR     = 8'h84;

  localparam logic [7:0] CAUSE_UNSUPPORTED = 8'h01;
  localparam logic [7:0] CAUSE_ABORT       = 8'h04;
  localparam logic [7:0] CAUSE_TIMEOUT     = 8'h07;
  localparam logic [7:0] CAUSE_PARSE       = 8'h08;

  // ==========================================================================
  // Frame check sequence
  // ==========================================================================
  // Bit-serial CRC-32 of 802.3, kept apart from the RTL's table form. The
  // FCS goes on the wire least significant byte first.
  function automatic logic [31:0] frame_fcs(input byte unsigned data[$]);
    logic [31:0] register;
    logic        feedback;
    register = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        feedback = register[0] ^ data[i][b];
        register = register >> 1;
        if (feedback) register = register ^ 32'hEDB8_8320;
      end
    end
    return ~register;
  endfunction

  // CRC of the standard check string "123456789"
  function automatic bit frame_fcs_ok();
    byte unsigned check[$];
    for (int i = 0; i < 9; i++) check.push_back(8'(8'h31 + i));
    return frame_fcs(check) == 32'hCBF4_3926;
  endfunction

  function automatic logic [31:0] record_header(input logic [7:0] kind, input logic [7:0] tag,
                                                input logic [3:0] last_be, input logic [3:0] first_be,
                                                input logic [7:0] length);
    return {kind, tag, last_be, first_be, length};
  endfunction

  // Words after the header of a record, or -1 for an unknown type
  function automatic int record_words(input logic [31:0] header);
    int length;
    length = header[7:0] == 0 ? 256 : int'(header[7:0]);
    case (header[31:24])
      REC_REG_READ:  return 1;
      REC_REG_WRITE: return 2;
      REC_MEM_READ:  return 2;
      REC_MEM_WRITE: return 2 + length;
      REC_TRIGGER:   return 3;
      REC_REG_DATA:  return 2;
      REC_MEM_DATA:  return 1 + length;
      REC_ERROR:     return 1;
      default:       return -1;
    endcase
  endfunction

  typedef logic [31:0] host_words_t [$];

  // ==========================================================================
  // Frames and records at the host
  // ==========================================================================
  // A frame runs from the first destination byte to the last payload byte.
  // Times are in picoseconds at the RGMII pins.
  /* verilator lint_off DECLFILENAME */
  class host_frame;
    byte unsigned bytes [$];
    bit           corrupt;
    int           space;
    int           sequence_number;
    int           payload_bytes;
    longint       queued_ps;
    longint       start_ps;
    longint       end_ps;
    int           sends;

    function new();
      corrupt         = 1'b0;
      space           = -1;
      sequence_number = 0;
      payload_bytes   = 0;
      queued_ps       = -1;
      start_ps        = -1;
      end_ps          = -1;
      sends           = 0;
    endfunction

    // Length from the destination address to the FCS
    function int length();
      return bytes.size() + 4;
    endfunction

    function logic [15:0] field16(int at);
      return {bytes[at], bytes[at + 1]};
    endfunction

    function logic [31:0] word(int at);
      return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
    endfunction
  endclass

  // Record received from the root
  class host_record;
    int           space;
    logic [31:0]  words [$];
    longint       arrival_ps;
    int           frame_number;
    bit           used;

    function logic [7:0] kind();
      return words[0][31:24];
    endfunction

    function logic [7:0] tag();
      return words[0][23:16];
    endfunction

    function string text();
      string line;
      line = "";
      foreach (words[i]) line = {line, i == 0 ? "" : " ", $sformatf("%08x", words[i])};
      return line.toupper();
    endfunction
  endclass
  /* verilator lint_on DECLFILENAME */

endpackage
