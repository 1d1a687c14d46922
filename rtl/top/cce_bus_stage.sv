// Receive bus pass-through: one register in the south band and one in the north band, on bus_clk.
module cce_bus_stage
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BUS_W-1:0] bus_in,
  output logic [BUS_W-1:0] bus_out
);

  logic [BUS_W-1:0] south_q;
  logic [BUS_W-1:0] north_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_q <= '0;
      north_q <= '0;
    end else begin
      south_q <= bus_in;
      north_q <= south_q;
    end
  end

  assign bus_out = north_q;

endmodule
