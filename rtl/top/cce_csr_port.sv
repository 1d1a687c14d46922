// Register port. The csr_clk side captures a request into hold registers and raises a request level
// that is synchronized into core_clk. The core side does the access in three cycles, the time a
// slice counter needs after its select, loads the read data into a register that stays put until
// the request falls, and raises an acknowledge level that is synchronized back. The csr_clk side
// takes the read data only once it sees that acknowledge.
module cce_csr_port
  import cce_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic csr_clk,
  input  logic csr_rst_n,
  input  logic csr_port_open,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [9:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input  logic core_clk,
  input  logic core_rst_n,
  input  logic init_done,

  output logic class_write,
  output logic [CLASS_W-1:0] class_index,
  output logic [1:0] class_word,
  output logic [31:0] class_write_data,
  input  logic [31:0] class_read_data,

  output logic [2:0] cnt_sel,
  input  logic [NUM_SLICES-1:0][31:0] cnt_data,

  output logic [3:0] stream_counter_index,
  input  logic [31:0] stream_counter_data
);

  localparam logic [31:0] ID_VALUE = 32'h50434345;
  localparam int ACCESS_CYCLES = 3;

  // csr_clk side
  logic request_q;
  logic ack_q;
  logic hold_we_q;
  logic [9:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [31:0] rdata_q;
  logic core_ack_q;
  logic ack_seen;
  logic start;
  logic finish;
  logic [31:0] read_hold_q;

  cce_sync u_ack_sync (
    .clk(csr_clk),
    .rst_n(csr_rst_n),
    .async_in(core_ack_q),
    .sync_out(ack_seen)
  );

  // A new request also waits for the core's acknowledge of the previous one to fall.
  assign start = !request_q && csr_port_open && csr_req && !ack_seen;
  assign finish = request_q && !ack_q && ack_seen;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      ack_q <= 1'b1;
    end else if (ack_q && !csr_req) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (start) begin
      hold_we_q <= csr_we;
      hold_addr_q <= csr_addr;
      hold_wdata_q <= csr_wdata;
    end
    if (finish) begin
      rdata_q <= read_hold_q;
    end
  end

  assign csr_ack = ack_q & csr_port_open;
  assign csr_rdata = rdata_q & {32{csr_ack}};

  // core_clk side
  // The hold registers do not change while the request level is up, so the core reads them
  // directly.
  logic request_seen;
  logic busy_q;
  logic [1:0] step_q;
  logic [2:0] cnt_sel_q;
  logic last_step;

  cce_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(request_q),
    .sync_out(request_seen)
  );

  assign last_step = busy_q && step_q == 2'(ACCESS_CYCLES - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      core_ack_q <= 1'b0;
    end else if (!busy_q && !core_ack_q) begin
      busy_q <= request_seen && init_done;
      step_q <= '0;
    end else if (last_step) begin
      busy_q <= 1'b0;
      core_ack_q <= 1'b1;
    end else if (busy_q) begin
      step_q <= step_q + 2'd1;
    end else if (!request_seen) begin
      core_ack_q <= 1'b0;
    end
  end

  // address decode
  logic is_class;
  logic is_slice_counter;
  logic is_stream_counter;
  logic [3:0] slice;

  assign is_class = hold_addr_q[9:6] == 4'b0001;
  assign slice = hold_addr_q[6:3];
  assign is_slice_counter = hold_addr_q[9:7] == 3'b010 && slice < 4'(NUM_SLICES) && hold_addr_q[2:0] != 3'd7;
  assign is_stream_counter = hold_addr_q[9:4] == 6'b011000 && hold_addr_q[3:1] < 3'd6;

  assign class_index = hold_addr_q[5:2];
  assign class_word = hold_addr_q[1:0];
  assign class_write_data = hold_wdata_q;
  assign class_write = last_step && hold_we_q && is_class;
  assign stream_counter_index = hold_addr_q[3:0];

  // read data
  logic [31:0] read_value;
  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < NUM_SLICES; index++) begin
      counter_value = counter_value | (cnt_data[index] & {32{slice == 4'(index)}});
    end
  end

  always_comb begin
    read_value = '0;
    if (hold_addr_q == 10'h000) begin
      read_value = ID_VALUE;
    end else if (hold_addr_q == 10'h001) begin
      read_value = 32'(NUM_SLICES);
    end else if (hold_addr_q == 10'h002) begin
      read_value = {31'd0, init_done};
    end else if (is_class) begin
      read_value = class_read_data;
    end else if (is_slice_counter) begin
      read_value = counter_value;
    end else if (is_stream_counter) begin
      read_value = stream_counter_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!busy_q && !core_ack_q && request_seen) begin
      cnt_sel_q <= hold_addr_q[2:0];
    end
    if (last_step) begin
      read_hold_q <= hold_we_q ? '0 : read_value;
    end
  end

  assign cnt_sel = cnt_sel_q;

endmodule
