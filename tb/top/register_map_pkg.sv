// ============================================================================
// register_map_pkg.sv : root card register addresses for the testbench
// ============================================================================

package register_map_pkg;

  // Global block
  localparam logic [15:0] GLOBAL_ID           = 16'h0000;
  localparam logic [15:0] GLOBAL_STATUS       = 16'h0008;
  localparam logic [15:0] GLOBAL_DOMAIN_RESET = 16'h000C;
  localparam logic [15:0] GLOBAL_SLOT_CONTROL = 16'h0010;
  localparam logic [15:0] GLOBAL_SLOT_STATUS  = 16'h0014;
  localparam logic [15:0] GLOBAL_CLOCK_COUNT  = 16'h0020;
  localparam logic [15:0] GLOBAL_SCRATCH      = 16'h0040;
  localparam logic [15:0] UNMAPPED            = 16'h8000;

  localparam logic [31:0] ID_VALUE            = 32'h5243_5430;
  localparam logic [31:0] UNMAPPED_VALUE      = 32'hDEAD_BEEF;
  localparam logic [31:0] SLOT_CONTROL_RESET  = 32'h0000_1F1F;

  // DOMAIN_RESET bits
  localparam int RESET_CORE    = 0;
  localparam int RESET_GEAR_B2 = 1;
  localparam int RESET_GEAR_B3 = 2;
  localparam int RESET_GEAR_B6 = 3;
  localparam int RESET_GEAR_B7 = 4;
  localparam int RESET_ETH_RX  = 5;
  localparam int RESET_ETH_TX  = 6;

  // Per-link block offsets
  localparam logic [7:0] LINK_CONTROL           = 8'h00;
  localparam logic [7:0] LINK_STATUS            = 8'h04;
  localparam logic [7:0] LINK_AOS_INTERVAL      = 8'h08;
  localparam logic [7:0] LINK_PAIR_STATUS       = 8'h10;
  localparam logic [7:0] LINK_PRBS_ERRORS       = 8'h20;
  localparam logic [7:0] LINK_CODE_ERRORS       = 8'h2C;
  localparam logic [7:0] LINK_RECOVERIES        = 8'h30;
  localparam logic [7:0] LINK_LINK_DOWNS        = 8'h34;
  localparam logic [7:0] LINK_PRBS_CHECKED      = 8'h38;
  localparam logic [7:0] LINK_AOS_SENT          = 8'h3C;
  localparam logic [7:0] LINK_EXT_AOS_SENT      = 8'h40;
  localparam logic [7:0] LINK_REQUESTS_SENT     = 8'h44;
  localparam logic [7:0] LINK_REQUESTS_RECEIVED = 8'h48;

  // CONTROL bits
  localparam logic [31:0] CONTROL_PATTERN = 32'h1;
  localparam logic [31:0] CONTROL_RETRAIN = 32'h2;
  localparam logic [31:0] CONTROL_HOLD    = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR   = 32'h8;

  localparam int LTSSM_L0 = 3;

  // Bank of each link and its DOMAIN_RESET bit
  localparam int LINK_RESET_BIT [5] = '{RESET_GEAR_B7, RESET_GEAR_B6, RESET_GEAR_B6,
                                        RESET_GEAR_B2, RESET_GEAR_B3};

  function automatic logic [15:0] link_register(input int link, input logic [7:0] offset);
    return 16'h1000 + 16'(link) * 16'h0100 + {8'h00, offset};
  endfunction

  // Transaction block offsets
  localparam logic [7:0] TL_CONTROL        = 8'h00;
  localparam logic [7:0] TL_WEIGHTS        = 8'h04;
  localparam logic [7:0] TL_STATUS         = 8'h08;
  localparam logic [7:0] TL_TLPS_VC0       = 8'h10;
  localparam logic [7:0] TL_TLPS_VC1       = 8'h14;
  localparam logic [7:0] TL_REPLAYS_VC0    = 8'h2C;
  localparam logic [7:0] TL_REPLAYS_VC1    = 8'h30;
  localparam logic [7:0] TL_NAKS_RECEIVED  = 8'h34;
  localparam logic [7:0] TL_NAKS_SENT      = 8'h38;
  localparam logic [7:0] TL_RX_COUNT       = 8'h40;
  localparam logic [7:0] TL_SOURCE_DESC    = 8'h80;
  localparam logic [7:0] TL_SOURCE_SEED    = 8'h94;
  localparam logic [7:0] TL_SOURCE_PUSH    = 8'h98;
  localparam logic [7:0] TL_SOURCE_CONTROL = 8'h9C;
  localparam logic [7:0] TL_SOURCE_STATUS  = 8'hA0;
  localparam logic [7:0] TL_SINK_CONTROL   = 8'hA4;
  localparam logic [7:0] TL_SINK_TRANSFERS = 8'hA8;
  localparam logic [7:0] TL_SINK_SIGNATURE = 8'hAC;

  // TL_CONTROL, SOURCE_CONTROL and SINK_CONTROL bits
  localparam logic [31:0] TL_CONTROL_MPS_256 = 32'h1;
  localparam logic [31:0] TL_CONTROL_CLEAR   = 32'h2;
  localparam logic [31:0] SOURCE_HOLD        = 32'h1;
  localparam logic [31:0] SINK_HOLD          = 32'h1;

  // TL_STATUS bits
  localparam int TL_STATUS_FLOW_UP   = 0;
  localparam int TL_STATUS_VC1_SHORT = 2;

  // RX_COUNT indices
  localparam int RX_ACCEPTED       = 0;
  localparam int RX_BAD            = 1;
  localparam int RX_DUPLICATE      = 2;
  localparam int RX_OUT_OF_ORDER   = 3;
  localparam int RX_NULLIFIED      = 4;
  localparam int RX_ECRC           = 5;
  localparam int RX_MALFORMED      = 6;
  localparam int RX_OVERFLOW       = 7;
  localparam int RX_VC1_DROPPED    = 8;
  localparam int RX_UNSUPPORTED    = 9;
  localparam int RX_DLLP_CRC       = 10;
  localparam int RX_DLLP_UNKNOWN   = 11;
  localparam int RX_FRAMING        = 12;
  localparam int RX_ECC_CORRECTED  = 13;
  localparam int RX_ECC_POISONED   = 14;
  localparam int RX_STRAY_RELEASE  = 15;
  localparam int RX_COUNTS         = 16;

  // Shared units of the product
  localparam logic [15:0] XB_STATUS          = 16'h3004;
  localparam logic [15:0] XB_WINDOW_BASE_LOW = 16'h3010;
  localparam logic [15:0] MAC_STATUS         = 16'h3104;
  localparam logic [15:0] MAC_ADDRESS_LOW    = 16'h3108;
  localparam logic [15:0] MAC_ADDRESS_HIGH   = 16'h310C;
  localparam logic [15:0] HOST_ADDRESS_LOW   = 16'h3214;
  localparam logic [15:0] HOST_ADDRESS_HIGH  = 16'h3218;
  localparam logic [15:0] FLASH_GOLDEN_END   = 16'h3318;
  localparam logic [15:0] STATS_BASE         = 16'h3400;
  localparam logic [15:0] SHARED_END         = 16'h3600;

  function automatic logic [15:0] tl_register(input int link, input logic [7:0] offset);
    return 16'h2000 + 16'(link) * 16'h0100 + {8'h00, offset};
  endfunction

  function automatic logic [15:0] rx_count_register(input int link, input int index);
    return tl_register(link, TL_RX_COUNT + 8'(4 * index));
  endfunction

endpackage
