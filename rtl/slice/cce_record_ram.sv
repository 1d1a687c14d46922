// Flow record memory: one 256x128 single-port SRAM.
module cce_record_ram (
  input  logic clk,
  input  logic read,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_sram (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(read | write)
  );

endmodule
