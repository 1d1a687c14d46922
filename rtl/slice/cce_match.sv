// Ring entry of a reply, tag compare and round-trip delay
module cce_match
  import cce_pkg::*;
(
  input  logic [3:0][63:0] ring_read_data,
  input  logic [TAGSEQ_W-1:0] seq,
  input  logic high_half,
  input  logic [TIME_W-1:0] rx,
  input  logic [DWELL_W-1:0] dwell,
  output logic hit,
  output logic positive,
  output logic [TIME_W-1:0] delay
);

  logic [63:0] word;
  logic [31:0] entry;
  logic [TIME_W-1:0] rx_minus_dwell;

  // Entry of ring (seq mod 4)
  assign word = ring_read_data[seq[1:0]];
  assign entry = high_half ? word[63:32] : word[31:0];

  assign hit = entry[31] && entry[30:24] == seq[8:2];

  // The reply's own fields are registered, so rx - dwell is ready before the ring data
  assign rx_minus_dwell = rx - TIME_W'(dwell);
  assign delay = rx_minus_dwell - entry[23:0];

  assign positive = delay != '0 && !delay[TIME_W-1];

endmodule
