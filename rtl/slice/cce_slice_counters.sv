// Event counters of the slice and the counter read register.
module cce_slice_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [6:0] count_event,
  input  logic [2:0] select,
  output logic [31:0] cnt_data
);

  logic [6:0] event_q;
  logic [6:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= count_event;
    end
  end

  // The gate also opens in reset, so the counters clear with everything else.
  for (genvar index = 0; index < 7; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(event_q[index] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[index] = value;
  end

  // read register
  always_ff @(posedge clk) begin
    if (select == 3'd7) begin
      cnt_data <= '0;
    end else begin
      cnt_data <= counter[select];
    end
  end

endmodule
