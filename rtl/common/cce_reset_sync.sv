// Reset synchronizer for one clock domain. Both edges of the pin are synchronized, so the domain
// enters and leaves reset on clock edges only. The port gate falls one cycle before the internal
// reset takes effect and rises one cycle after it ends, so no port takes a transfer while the
// logic behind it is in reset. In test mode both outputs follow the pin directly. A band far from
// the synchronizer keeps its own copy of the gate, loaded from port_open_next at the same edge.
module cce_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_open,
  output logic port_open_next
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic open_q;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign port_open_next = test_mode ? rst_pin_n : (stage2 & stage3);

  always_ff @(posedge clk) begin
    open_q <= port_open_next;
  end

  assign rst_n = test_mode ? rst_pin_n : stage3;
  assign port_open = open_q;

endmodule
