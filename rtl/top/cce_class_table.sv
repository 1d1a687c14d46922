// Class table: 16 class entries in flops with two read ports for the reply streams and one for the
// register port. Register writes of words 0 to 2 go to one staging register, and a write of word 3
// loads the staged words and the new word 3 into the addressed class in the same cycle, so a reply
// never sees half of an update.
module cce_class_table
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0][CLASS_W-1:0] lookup_class,
  output class_entry_t [1:0] lookup_entry,

  input  logic write,
  input  logic [CLASS_W-1:0] access_class,
  input  logic [1:0] access_word,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  localparam int CLASSES = 1 << CLASS_W;

  // Staging holds words 0 to 2, which are every field of the entry below wmax.
  typedef struct packed {
    logic [GRAD_W-1:0] gth;
    logic [WIN_W-1:0] wmin;
    logic [7:0] fmax;
    logic [7:0] beta;
    logic [15:0] a;
    logic [2:0] g;
    logic [TIME_W-1:0] target;
  } staging_t;

  localparam staging_t STAGING_RESET = CLASS_RESET[CLASS_ENTRY_W-WIN_W-1:0];

  // staging register
  logic staging_write;
  logic staging_clk;
  staging_t staging_q;
  logic [WIN_W-1:0] written_wmin;

  assign staging_write = write && access_word != 2'd3;

  // A window minimum of 0 would give the slice a reciprocal of zero.
  assign written_wmin = write_data[WIN_W-1:0] == '0 ? WIN_W'(1) : write_data[WIN_W-1:0];

  cce_clock_gate u_staging_gate (
    .clk(clk),
    .enable(staging_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging_q <= STAGING_RESET;
    end else begin
      case (access_word)
        2'd0: begin
          staging_q.target <= write_data[23:0];
          staging_q.g <= write_data[26:24];
        end
        2'd1: begin
          staging_q.a <= write_data[15:0];
          staging_q.beta <= write_data[23:16];
          staging_q.fmax <= write_data[31:24];
        end
        default: begin
          staging_q.wmin <= written_wmin;
          staging_q.gth <= write_data[31:21];
        end
      endcase
    end
  end

  // entries
  // The reset value goes through the shared write data, so the entries need no reset mux of their
  // own. The gates are all open while the reset is asserted.
  class_entry_t committed;
  class_entry_t entry_next;
  class_entry_t entry [CLASSES];

  assign committed = {write_data[WIN_W-1:0], staging_q};

  assign entry_next = rst_n ? committed : CLASS_RESET;

  for (genvar index = 0; index < CLASSES; index++) begin : g_entry
    logic commit;
    logic entry_clk;
    class_entry_t entry_q;

    assign commit = write && access_word == 2'd3 && access_class == CLASS_W'(index);

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(commit | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next;
    end

    assign entry[index] = entry_q;
  end

  // reads
  // Each read is an AND-OR over decoded selects, which keeps the lookup shallow.
  class_entry_t lookup0;
  class_entry_t lookup1;
  class_entry_t read_entry;

  always_comb begin
    lookup0 = '0;
    lookup1 = '0;
    read_entry = '0;
    for (int index = 0; index < CLASSES; index++) begin
      lookup0 = lookup0 | (entry[index] & {CLASS_ENTRY_W{lookup_class[0] == CLASS_W'(index)}});
      lookup1 = lookup1 | (entry[index] & {CLASS_ENTRY_W{lookup_class[1] == CLASS_W'(index)}});
      read_entry = read_entry | (entry[index] & {CLASS_ENTRY_W{access_class == CLASS_W'(index)}});
    end
  end

  assign lookup_entry = {lookup1, lookup0};

  always_comb begin
    case (access_word)
      2'd0: read_data = {5'd0, read_entry.g, read_entry.target};
      2'd1: read_data = {read_entry.fmax, read_entry.beta, read_entry.a};
      2'd2: read_data = {read_entry.gth, read_entry.wmin};
      default: read_data = {11'd0, read_entry.wmax};
    endcase
  end

endmodule
