package cce_pkg;

  // Stream fields at the top ports
  localparam int FLOW_W = 11;
  localparam int SEQ_W = 13;
  localparam int TIME_W = 24;
  localparam int DWELL_W = 12;
  localparam int CLASS_W = 4;
  localparam int WIN_W = 21;
  localparam int SND_W = 48;
  localparam int RPL_W = 64;
  localparam int WUP_W = 32;
  localparam int BUS_W = 528;

  // Slice side
  localparam int LOCAL_W = 8;
  localparam int TAGSEQ_W = 9;
  localparam int CLASS_ENTRY_W = 112;
  localparam int SLICE_RPL_W = LOCAL_W + TAGSEQ_W + TIME_W + DWELL_W + CLASS_ENTRY_W;
  localparam int SLICE_SND_W = LOCAL_W + TAGSEQ_W + TIME_W;
  localparam int SLICE_UPD_W = LOCAL_W + WIN_W;
  localparam int RECORD_W = 128;
  localparam int GRAD_W = 11;

  // Queue depths that both levels rely on for credits
  localparam int RPL_QUEUE_DEPTH = 8;
  localparam int SND_QUEUE_DEPTH = 8;
  localparam int MERGE_QUEUE_DEPTH = 6;
  localparam int UPDATE_QUEUE_DEPTH = 8;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 24;
  localparam int BUS_SCAN_CHAINS = 3;
  localparam int CSR_SCAN_CHAINS = 1;

  // Class entry fields, most significant first
  typedef struct packed {
    logic [WIN_W-1:0] wmax;
    logic signed [GRAD_W-1:0] gth;
    logic [WIN_W-1:0] wmin;
    logic [7:0] fmax;
    logic [7:0] beta;
    logic [15:0] a;
    logic [2:0] g;
    logic [TIME_W-1:0] target;
  } class_entry_t;

  // Flow record, most significant first
  typedef struct packed {
    logic signed [GRAD_W-1:0] grad;
    logic [WIN_W-1:0] win;
    logic [TIME_W-1:0] srtt;
    logic [TIME_W-1:0] base;
    logic [TIME_W-1:0] prev;
    logic [TIME_W-1:0] tdec;
  } record_t;

  // Concatenations in field order, since not every simulator takes named patterns here
  localparam record_t RECORD_RESET = {
    11'd0,
    21'd1,
    24'd0,
    24'hFFFFFF,
    24'd0,
    24'd0
  };

  localparam class_entry_t CLASS_RESET = {
    21'h1FFFFF,
    11'h400,
    21'd1,
    8'h40,
    8'h80,
    16'h1000,
    3'd3,
    24'h000800
  };

endpackage
