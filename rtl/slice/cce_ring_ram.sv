// One send-time ring: a 128x64 two-port SRAM with a bit mask, both ports on the core clock.
module cce_ring_ram (
  input  logic clk,
  input  logic read,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_sram (
    .rdata_out(read_data),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .wen_in(write),
    .ren_in(read),
    .wclk(clk),
    .rclk(clk)
  );

endmodule
