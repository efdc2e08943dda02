// ============================================================================
// card_tlp.sv : TLP sent by the slot-card model
// ============================================================================

class card_tlp;

  typedef enum int {FAULT_NONE, FAULT_LCRC, FAULT_CODE, FAULT_END, FAULT_STP} fault_e;
  typedef enum int {OUTCOME_DELIVER, OUTCOME_ECRC, OUTCOME_VC1_DROP, OUTCOME_UNSUPPORTED} outcome_e;

  int          space;
  int          kind;
  int          data_credits;
  int          sequence_number;
  logic [7:0]  bytes [$];

  // Faults of the first transmission
  fault_e      fault;
  bit          nullify_first;
  bit          early;

  // Sink cycles (folded descriptor, then payload DWs) on the channel of the
  // delivery, which is VC1 for an Unsupported Request answer
  outcome_e    outcome;
  int          channel;
  logic [31:0] cycles [$];

  // Times at the card in ps: first column and the end of the last one when
  // sent, STP and END when received
  longint      start_time;
  longint      end_time;

  function new(int space_number, int kind_number);
    space           = space_number;
    kind            = kind_number;
    data_credits    = 0;
    sequence_number = 0;
    fault           = FAULT_NONE;
    nullify_first   = 1'b0;
    early           = 1'b0;
    outcome         = OUTCOME_DELIVER;
    channel         = space_number;
    start_time      = 0;
    end_time        = 0;
  endfunction

  // A flipped ECRC bit under a good LCRC
  function void spoil_ecrc();
    int at;
    at = bytes.size() - 4;
    bytes[at] ^= 8'h80;
    outcome = OUTCOME_ECRC;
  endfunction

  // Stream of the ordering gap: channel and kind
  function int stream();
    return 3 * space + kind;
  endfunction

endclass
