// Memory initialization after reset, then the first credits of every queue.
module cce_slice_init (
  input  logic clk,
  input  logic rst_n,
  output logic record_valid,
  output logic [7:0] record_addr,
  output logic ring_valid,
  output logic [6:0] ring_word,
  output logic credit_release
);

  // Steps 0 to 255 write the records and the first 128 of them also the ring words. Steps 256 to
  // 263 release one credit of every queue each, and the count stops at 264.
  logic [8:0] step;
  logic done;

  assign done = step[8] && step[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (!done) begin
      step <= step + 9'd1;
    end
  end

  assign record_valid = !step[8];
  assign record_addr = step[7:0];
  assign ring_valid = !step[8] && !step[7];
  assign ring_word = step[6:0];
  assign credit_release = step[8] && !step[3];

endmodule
