// ============================================================================
// xbar_pkg.sv : crossbar types, source numbering and answer fields
// ============================================================================

package xbar_pkg;

  // ==========================================================================
  // Ports and kinds
  // ==========================================================================
  localparam int PORTS = 6;
  localparam int LINKS = 5;
  localparam int HOST  = 5;

  localparam logic [1:0] KIND_P   = 2'd0;
  localparam logic [1:0] KIND_NP  = 2'd1;
  localparam logic [1:0] KIND_CPL = 2'd2;

  localparam logic [2:0] STATUS_UR       = 3'b001;
  localparam logic [2:0] STATUS_CA       = 3'b100;
  localparam logic [2:0] SOURCE_CROSSBAR = 3'd7;

  // ==========================================================================
  // Descriptor, bit for bit as on the port
  // ==========================================================================
  typedef struct packed {
    logic        vc;
    logic [1:0]  kind;
    logic        message;
    logic        with_data;
    logic        poisoned;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [63:0] address;
    logic [15:0] completer;
    logic [2:0]  status;
    logic [11:0] byte_count;
    logic [2:0]  source;
  } desc_t;

  // ==========================================================================
  // Sources of the descriptor bus
  // ==========================================================================
  // 0 to 5 the VC0 main slot of each port, 6 to 11 its non-posted slot,
  // 12 to 17 the VC1 slot of each port, 18 the answer register.
  localparam int SOURCES       = 19;
  localparam int SOURCE_NP     = 6;
  localparam int SOURCE_VC1    = 12;
  localparam int SOURCE_ANSWER = 18;

  // Targets: VC0 output of port n is n, its VC1 output 6 + n
  localparam int TARGETS = 12;

  // Route pass outcome, sent back to the source slot
  typedef enum logic [2:0] {
    OUTCOME_ROUTED,
    OUTCOME_DELIVERED,
    OUTCOME_DROPPED,
    OUTCOME_ANSWERED,
    OUTCOME_BOUNCED
  } outcome_t;

  // ==========================================================================
  // ID decode
  // ==========================================================================
  // Bus 0 is the root (host bridge), bus n + 1 the card on link n
  function automatic logic [2:0] bus_port(input logic [7:0] bus);
    if (bus == 8'd0)     return 3'(HOST);
    if (bus <= 8'(LINKS)) return 3'(bus - 8'd1);
    return 3'd7;
  endfunction

  // ==========================================================================
  // Read completions
  // ==========================================================================
  function automatic logic [1:0] first_offset(input logic [3:0] be);
    casez (be)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] last_offset(input logic [3:0] be);
    casez (be)
      4'b1???: return 2'd3;
      4'b01??: return 2'd2;
      4'b001?: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // Bytes a memory read asks for, 4096 as 0
  function automatic logic [11:0] read_byte_count(input logic [9:0] length, input logic [3:0] first_be,
                                                  input logic [3:0] last_be);
    logic [12:0] bytes;
    if (length == 10'd1) begin
      if (first_be == 4'h0) bytes = 13'd1;
      else bytes = 13'(last_offset(first_be)) - 13'(first_offset(first_be)) + 13'd1;
    end else begin
      bytes = (length == 10'd0) ? 13'd4096 : {1'b0, length, 2'b00};
      bytes = bytes - 13'(first_offset(first_be)) - (13'd3 - 13'(last_offset(last_be)));
    end
    return bytes[11:0];
  endfunction

  // Completion without data that ends a read with an error status
  function automatic desc_t error_completion(input logic [15:0] requester, input logic [7:0] tag,
                                             input logic [2:0] status, input logic [11:0] byte_count,
                                             input logic [6:0] lower_address);
    desc_t answer;
    answer            = '0;
    answer.kind       = KIND_CPL;
    answer.requester  = requester;
    answer.tag        = tag;
    answer.address    = {57'h0, lower_address};
    answer.status     = status;
    answer.byte_count = byte_count;
    answer.source     = SOURCE_CROSSBAR;
    return answer;
  endfunction

endpackage
