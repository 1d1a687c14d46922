// Transfer and drop counters of the six stream ports, read by register index 2m + j.
module cce_stream_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [5:0] transfer,
  input  logic [3:0] drop,
  input  logic [3:0] read_index,
  output logic [31:0] read_data
);

  localparam int STREAMS = 6;
  localparam int DROP_STREAMS = 4;
  localparam int COUNTERS = STREAMS + DROP_STREAMS;

  // Events are registered first to keep the port inputs off the clock-gate enables.
  logic [COUNTERS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {drop, transfer};
    end
  end

  // counters, transfers first
  logic [31:0] count [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] count_q;

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(event_q[index] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count[index] = count_q;
  end

  // read
  logic [3:0] stream;
  logic is_drop;

  assign stream = {1'b0, read_index[3:1]};
  assign is_drop = read_index[0];

  always_comb begin
    read_data = '0;
    for (int index = 0; index < STREAMS; index++) begin
      read_data = read_data | (count[index] & {32{!is_drop && stream == 4'(index)}});
    end
    for (int index = 0; index < DROP_STREAMS; index++) begin
      read_data = read_data | (count[STREAMS + index] & {32{is_drop && stream == 4'(index)}});
    end
  end

endmodule
