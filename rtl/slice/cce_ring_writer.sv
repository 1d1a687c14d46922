// Write ports of the four send-time rings. A slot clear from the match has its ring's port first,
// and the send at the queue head waits while its ring is being cleared or its word is read by a
// reply in I0 or I1, so a read never meets a write to its own word and a send never overtakes a
// pending clear. During initialization every port writes zeros to whole words.
module cce_ring_writer
  import cce_pkg::*;
(
  input  logic init_valid,
  input  logic [6:0] init_word,
  input  logic clear_valid,
  input  logic [1:0] clear_ring,
  input  logic [6:0] clear_word,
  input  logic clear_high_half,
  input  logic send_valid,
  input  logic [SLICE_SND_W-1:0] send_data,
  input  logic [1:0] head_read,
  input  logic [1:0][6:0] head_word,
  input  logic previous_read_valid,
  input  logic [6:0] previous_read_word,
  output logic send_written,
  output logic [3:0] write,
  output logic [3:0][6:0] write_word,
  output logic [3:0][63:0] write_data,
  output logic [3:0][63:0] write_mask
);

  // send fields
  typedef struct packed {
    logic [LOCAL_W-1:0] local_index;
    logic [TAGSEQ_W-1:0] seq;
    logic [TIME_W-1:0] send_time;
  } send_t;

  send_t send;
  logic [6:0] send_word;
  logic send_high_half;
  logic [1:0] send_ring;
  logic [31:0] send_entry;

  assign send = send_data;
  assign send_word = send.local_index[LOCAL_W-1:1];
  assign send_high_half = send.local_index[0];
  assign send_ring = send.seq[1:0];
  assign send_entry = {1'b1, send.seq[TAGSEQ_W-1:2], send.send_time};

  // send waits
  // Both queue heads are compared before the issue decision picks one, which keeps the decision
  // off the long end of the write enable path.
  logic ring_cleared;
  logic [1:0] head_match;
  logic word_read;

  assign ring_cleared = clear_valid && clear_ring == send_ring;
  assign head_match[0] = head_read[0] && head_word[0] == send_word;
  assign head_match[1] = head_read[1] && head_word[1] == send_word;
  assign word_read = (|head_match) || (previous_read_valid && previous_read_word == send_word);
  assign send_written = send_valid && !ring_cleared && !word_read;

  // port of each ring
  for (genvar ring = 0; ring < 4; ring++) begin : g_port
    logic clear_here;
    logic send_here;

    assign clear_here = clear_valid && clear_ring == 2'(ring);
    assign send_here = send_written && send_ring == 2'(ring);

    always_comb begin
      write[ring] = init_valid || clear_here || send_here;
      if (init_valid) begin
        write_word[ring] = init_word;
        write_data[ring] = '0;
        write_mask[ring] = '1;
      end else if (clear_here) begin
        write_word[ring] = clear_word;
        write_data[ring] = '0;
        write_mask[ring] = clear_high_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else begin
        write_word[ring] = send_word;
        write_data[ring] = {send_entry, send_entry};
        write_mask[ring] = send_high_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

endmodule
