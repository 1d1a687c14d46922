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

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 24;
  localparam int BUS_SCAN_CHAINS = 3;
  localparam int CSR_SCAN_CHAINS = 1;

  // Class entry fields, from bit 0 up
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

  // Flow record, from bit 0 up
  typedef struct packed {
    logic signed [GRAD_W-1:0] grad;
    logic [WIN_W-1:0] win;
    logic [TIME_W-1:0] srtt;
    logic [TIME_W-1:0] base;
    logic [TIME_W-1:0] prev;
    logic [TIME_W-1:0] tdec;
  } record_t;

  localparam record_t RECORD_RESET = '{
    grad: '0,
    win: 21'd1,
    srtt: '0,
    base: 24'hFFFFFF,
    prev: '0,
    tdec: '0
  };

  localparam class_entry_t CLASS_RESET = '{
    wmax: 21'h1FFFFF,
    gth: 11'h400,
    wmin: 21'd1,
    fmax: 8'h40,
    beta: 8'h80,
    a: 16'h1000,
    g: 3'd3,
    target: 24'h000800
  };

endpackage
