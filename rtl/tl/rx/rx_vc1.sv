// ============================================================================
// rx_vc1.sv : VC1 receive places and their crossbar port
// ============================================================================

module rx_vc1
  import rx_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             lk_link_reset,

  input  logic             store,
  input  logic             store_posted,
  input  logic [3:0][31:0] store_header,
  input  logic [31:0]      store_payload,
  output logic             posted_free,
  output logic             unsupported_free,

  // Crossbar input port, VC1
  output logic             xb_valid,
  input  logic [2:0]       xb_ready,
  output logic             xb_sop,
  output logic             xb_eop,
  output logic [1:0]       xb_kind,
  output logic [145:0]     xb_desc,
  output logic [31:0]      xb_data,

  // Egress grant or discard of the posted TLP sent from here
  input  logic             vc1_release,

  output logic             return_posted,
  output logic             return_request,
  output logic             release_unexpected
);

  // ==========================================================================
  // Places
  // ==========================================================================
  // One posted TLP and one Unsupported Request answer, matching the single
  // VC1 header credit of each type. The older one goes first.
  logic             posted_full;
  logic [3:0][31:0] posted_header;
  logic [31:0]      posted_payload;
  logic             answer_full;
  logic [15:0]      answer_requester;
  logic [7:0]       answer_tag;
  logic [11:0]      answer_count;
  logic [6:0]       answer_lower;
  logic             answer_older;

  // A posted TLP is out until its release returns. After a link reset the
  // release of the last session's TLP returns no credit, and the next TLP
  // waits for it, so this link never has two VC1 TLPs in the crossbar.
  logic             posted_out;
  logic             posted_stale;

  logic             flush_pending;
  logic             sending;
  logic             sending_posted;
  logic             transfer;
  logic             done;

  assign posted_free      = !posted_full && !flush_pending;
  assign unsupported_free = !answer_full && !flush_pending;
  assign transfer         = xb_valid && xb_ready[xb_kind];
  assign done             = transfer && xb_eop;

  // Ingress keeps DW2 of a 3 DW header in place 3 as well, so the address
  // of a request always ends in place 3
  logic [6:2] request_address;
  assign request_address = store_header[3][6:2];

  // ==========================================================================
  // Port
  // ==========================================================================
  logic offer_posted;
  logic offer_answer;
  assign offer_posted = posted_full && !posted_out && xb_ready[KIND_P]
                        && (!answer_full || !answer_older);
  assign offer_answer = answer_full && xb_ready[KIND_CPL] && (!posted_full || answer_older);

  // ==========================================================================
  // Descriptor
  // ==========================================================================
  // Fields that do not apply to the form are cleared on the flip-flops' own
  // reset input, which saves a LUT per bit
  logic        load;
  logic        message;
  logic        four_dw;
  descriptor_t offered;

  assign load    = !sending && !flush_pending && !lk_link_reset && (offer_posted || offer_answer);
  assign message = posted_header[0][28:24] == 5'b10010;
  assign four_dw = posted_header[0][29];
  assign xb_desc = offered;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      offered.vc           <= 1'b0;
      offered.kind         <= '0;
      offered.requester    <= '0;
      offered.tag          <= '0;
      offered.address[6:2] <= '0;
      offered.completer    <= '0;
      offered.status       <= '0;
      offered.source       <= '0;
    end else if (load) begin
      offered.vc           <= 1'b1;
      offered.kind         <= offer_posted ? KIND_P : KIND_CPL;
      offered.requester    <= offer_posted ? posted_header[1][31:16] : answer_requester;
      offered.tag          <= offer_posted ? posted_header[1][15:8] : answer_tag;
      offered.address[6:2] <= offer_posted ? posted_header[3][6:2] : answer_lower[6:2];
      offered.status       <= offer_posted ? 3'd0 : STATUS_UR;
      offered.source       <= offer_posted ? PORT : SOURCE_CROSSBAR;
    end
  end

  // Posted fields
  always_ff @(posedge core_clk) begin
    if (reset || (load && !offer_posted)) begin
      offered.message       <= 1'b0;
      offered.with_data     <= 1'b0;
      offered.poisoned      <= 1'b0;
      offered.length        <= '0;
      offered.address[31:7] <= '0;
    end else if (load) begin
      offered.message       <= message;
      offered.with_data     <= posted_header[0][30];
      offered.poisoned      <= posted_header[0][14];
      offered.length        <= posted_header[0][9:0];
      offered.address[31:7] <= posted_header[3][31:7];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || (load && (!offer_posted || message))) begin
      offered.first_be <= '0;
      offered.last_be  <= '0;
    end else if (load) begin
      offered.first_be <= posted_header[1][3:0];
      offered.last_be  <= posted_header[1][7:4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || (load && !(offer_posted && (message || four_dw))))
      offered.address[63:32] <= '0;
    else if (load)
      offered.address[63:32] <= posted_header[2];
  end

  always_ff @(posedge core_clk) begin
    if (reset || (load && offer_posted && !message)) offered.address[1:0] <= '0;
    else if (load) offered.address[1:0] <= offer_posted ? posted_header[3][1:0] : answer_lower[1:0];
  end

  // Answer fields
  always_ff @(posedge core_clk) begin
    if (reset || (load && offer_posted)) offered.byte_count <= '0;
    else if (load)                      offered.byte_count <= answer_count;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      posted_full        <= 1'b0;
      posted_header      <= '0;
      posted_payload     <= '0;
      answer_full        <= 1'b0;
      answer_requester   <= '0;
      answer_tag         <= '0;
      answer_count       <= '0;
      answer_lower       <= '0;
      answer_older       <= 1'b0;
      posted_out         <= 1'b0;
      posted_stale       <= 1'b0;
      flush_pending      <= 1'b0;
      sending            <= 1'b0;
      sending_posted     <= 1'b0;
      xb_valid           <= 1'b0;
      xb_sop             <= 1'b0;
      xb_eop             <= 1'b0;
      xb_kind            <= '0;
      xb_data            <= '0;
      return_posted      <= 1'b0;
      return_request     <= 1'b0;
      release_unexpected <= 1'b0;
    end else begin
      return_posted      <= 1'b0;
      return_request     <= 1'b0;
      release_unexpected <= 1'b0;

      // Stores
      if (store && store_posted) begin
        posted_full    <= 1'b1;
        posted_header  <= store_header;
        posted_payload <= store_payload;
        answer_older   <= answer_full;
      end
      if (store && !store_posted) begin
        answer_full      <= 1'b1;
        answer_requester <= store_header[1][31:16];
        answer_tag       <= store_header[1][15:8];
        answer_count     <= read_byte_count(store_header[0][9:0], store_header[1][3:0],
                                            store_header[1][7:4]);
        answer_lower     <= {request_address, first_offset(store_header[1][3:0])};
        answer_older     <= !posted_full;
      end

      // Presenting
      if (!sending && !flush_pending && !lk_link_reset) begin
        if (offer_posted) begin
          sending        <= 1'b1;
          sending_posted <= 1'b1;
          xb_valid       <= 1'b1;
          xb_sop         <= 1'b1;
          xb_eop         <= 1'b0;
          xb_kind        <= KIND_P;
          xb_data        <= posted_payload;
        end else if (offer_answer) begin
          sending        <= 1'b1;
          sending_posted <= 1'b0;
          xb_valid       <= 1'b1;
          xb_sop         <= 1'b1;
          xb_eop         <= 1'b1;
          xb_kind        <= KIND_CPL;
        end
      end

      // The payload DW follows the descriptor of a posted TLP
      if (transfer) begin
        xb_sop <= 1'b0;
        if (xb_eop) xb_valid <= 1'b0;
        else xb_eop <= 1'b1;
      end

      if (done) begin
        sending <= 1'b0;
        if (sending_posted) begin
          posted_full <= 1'b0;
          posted_out  <= 1'b1;
        end else begin
          answer_full    <= 1'b0;
          return_request <= !flush_pending && !lk_link_reset;
        end
      end

      // Releases
      if (vc1_release) begin
        if (posted_out) begin
          posted_out    <= 1'b0;
          posted_stale  <= 1'b0;
          return_posted <= !posted_stale && !flush_pending && !lk_link_reset;
        end else begin
          release_unexpected <= 1'b1;
        end
      end

      // Link reset, after the transfer on the port has ended
      if (lk_link_reset) flush_pending <= 1'b1;
      if ((flush_pending || lk_link_reset) && (!sending || done)) begin
        flush_pending <= 1'b0;
        posted_full   <= 1'b0;
        answer_full   <= 1'b0;
        if (posted_out && !vc1_release) posted_stale <= 1'b1;
        if (done && sending_posted) posted_stale <= 1'b1;
      end
    end
  end

endmodule
