// Merge queue of one slice's window updates. The slice's credits keep it from overflowing.
module cce_merge_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic not_empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W:0] count_q;
  logic [POINTER_W:0] count_pushed;
  logic [POINTER_W:0] count_next;
  logic not_empty_q;
  logic not_empty_next;
  logic [POINTER_W-1:0] read_pointer_next;

  // Pop comes from the merge late in the cycle, so both outcomes are prepared and pop picks one.
  assign count_pushed = count_q + (POINTER_W + 1)'(push);
  assign count_next = pop ? count_pushed - 1'b1 : count_pushed;
  assign not_empty_next = pop ? count_pushed > (POINTER_W + 1)'(1) : count_pushed != '0;
  assign read_pointer_next = read_pointer_q == LAST ? '0 : read_pointer_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
      not_empty_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q == LAST ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_next;
      end
      count_q <= count_next;
      not_empty_q <= not_empty_next;
    end
  end

  // entries, each behind its own clock gate instead of a load mux
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer_q == POINTER_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[index] = entry_q;
  end

  assign not_empty = not_empty_q;
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (entry[index] & {WIDTH{read_pointer_q == POINTER_W'(index)}});
    end
  end

endmodule
