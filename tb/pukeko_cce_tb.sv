`timescale 1ns/1ps

// Top-level testbench of pukeko_cce: replays one case file and checks every port against it
module pukeko_cce_tb;

  localparam int NUM_FLOWS = 2048;
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int BUS_W = 528;
  localparam longint START_RESET_CYCLES = 10;
  localparam int DRAIN_QUIET_CYCLES = 24;
  localparam int END_QUIET_CYCLES = 100;
  localparam longint STALL_CYCLES = 5000;
  localparam longint OPEN_TIMEOUT_CYCLES = 2000;
  localparam longint CSR_TIMEOUT_CYCLES = 1000;
  localparam longint WINDOW_START_CYCLE = 200;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam real CORE_DRIVE_NS = 0.1;
  localparam real CORE_SAMPLE_MARGIN_NS = 0.1;
  localparam real BUS_PERIOD_NS = 1.0;
  localparam real BUS_DRIVE_NS = 0.1;
  localparam real BUS_SAMPLE_NS = 0.9;
  localparam real CSR_PERIOD_NS = 10.0;
  localparam real CSR_DRIVE_NS = 1.0;
  localparam real CSR_SAMPLE_NS = 9.0;

  // Case file opcodes
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_REPLY = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_HOLD = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [63:0] EXPECT_BARRIER = 64'hFFFF_FFFE_0000_0000;
  localparam logic [63:0] EXPECT_END = 64'hFFFF_FFFF_FFFF_FFFF;

  // Input streams in bench order
  localparam int SND0 = 0;
  localparam int SND1 = 1;
  localparam int RPL0 = 2;
  localparam int RPL1 = 3;
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_BUS = 1;
  localparam int DOMAIN_CSR = 2;

  string stream_name [4] = '{"snd0", "snd1", "rpl0", "rpl1"};
  string domain_name [3] = '{"core", "bus", "csr"};

  // Clocks, resets and ports
  logic core_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic csr_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bus_rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  logic [3:0] in_valid = '0;
  wire [3:0] in_ready;
  logic [63:0] in_data [4];
  wire [1:0] wup_valid;
  logic [1:0] wup_ready = 2'b11;
  wire [31:0] wup_data [2];

  logic [BUS_W-1:0] bus_in = '0;
  wire [BUS_W-1:0] bus_out;

  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [9:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;

  pukeko_cce dut (
    .core_clk(core_clk),
    .bus_clk(bus_clk),
    .csr_clk(csr_clk),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .csr_rst_n(csr_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .snd0_valid(in_valid[SND0]),
    .snd0_ready(in_ready[SND0]),
    .snd0_data(in_data[SND0][47:0]),
    .snd1_valid(in_valid[SND1]),
    .snd1_ready(in_ready[SND1]),
    .snd1_data(in_data[SND1][47:0]),
    .rpl0_valid(in_valid[RPL0]),
    .rpl0_ready(in_ready[RPL0]),
    .rpl0_data(in_data[RPL0]),
    .rpl1_valid(in_valid[RPL1]),
    .rpl1_ready(in_ready[RPL1]),
    .rpl1_data(in_data[RPL1]),
    .wup0_valid(wup_valid[0]),
    .wup0_ready(wup_ready[0]),
    .wup0_data(wup_data[0]),
    .wup1_valid(wup_valid[1]),
    .wup1_ready(wup_ready[1]),
    .wup1_data(wup_data[1]),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  real core_period = 1.111;
  real core_high;
  real core_low;
  bit case_loaded = 1'b0;

  // Case files
  logic [127:0] stim [STIM_DEPTH];
  logic [63:0] expect_word [EXPECT_DEPTH];
  int stim_epoch [STIM_DEPTH];
  int item_list [4][$];
  int register_list [$];
  int control_list [$];
  int end_index;
  int reset_op_count;
  int core_reset_count;
  int reset_barrier [$];

  int expect_next [EXPECT_DEPTH];
  int expect_barrier [EXPECT_DEPTH];
  int expect_head [NUM_FLOWS];
  int expect_tail [NUM_FLOWS];
  int expect_total;
  int expect_remaining;
  int expect_dropped;
  longint watchdog_limit;

  // Cycle counters, one per clock
  longint core_cycle = 0;
  longint bus_cycle = 0;
  longint csr_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge bus_clk) bus_cycle <= bus_cycle + 1;
  always @(posedge csr_clk) csr_cycle <= csr_cycle + 1;

  // Epochs: cycle 0 restarts after every reset op
  int epoch = 0;
  longint epoch_start [$];
  bit epoch_started = 1'b0;
  bit epoch_may_start = 1'b0;
  longint epoch_first = 0;
  bit early_present = 1'b0;
  longint case_cycle_now = -1;
  bit all_released = 1'b0;

  // Stimulus progress
  int item_ptr [4] = '{0, 0, 0, 0};
  bit item_taken [4] = '{0, 0, 0, 0};
  longint item_shown [4];
  longint item_wait [4] = '{0, 0, 0, 0};
  int register_ptr = 0;
  int control_ptr = 0;
  int block_index = 0;
  longint hold_until [2] = '{0, 0};

  typedef enum {CONTROL_IDLE, CONTROL_CORE_RESET, CONTROL_BUS_RESET, CONTROL_CSR_RESET, CONTROL_DRAIN}
    control_state_t;
  control_state_t control_state = CONTROL_IDLE;
  int drain_quiet = 0;
  bit final_phase = 1'b0;
  int end_quiet = 0;
  longint last_update_cycle = 0;

  // Reset windows, in cycles of each domain's own clock
  longint core_release_at = NEVER;
  longint core_closed_from = 3;
  longint core_closed_to = NEVER;
  longint bus_reset_request = 0;
  bit bus_reset_active = 1'b0;
  bit bus_reset_done = 1'b0;
  longint bus_release_at = NEVER;
  longint bus_zero_from = 4;
  longint bus_zero_to = NEVER;
  logic [BUS_W-1:0] bus_history [4];
  longint csr_reset_request = 0;
  bit csr_reset_active = 1'b0;
  bit csr_reset_done = 1'b0;
  longint csr_release_at = NEVER;
  longint csr_reset_from = 0;
  longint csr_closed_from = 3;
  longint csr_closed_to = NEVER;
  bit core_started = 1'b0;
  bit bus_started = 1'b0;
  bit csr_started = 1'b0;

  // Outputs as seen just after the edge, before the bench drives
  logic [3:0] ready_early;
  logic [1:0] wup_valid_early;
  logic [31:0] wup_data_early [2];

  // Window-update ports
  bit wup_pending [2] = '{0, 0};
  logic [31:0] wup_held [2];
  longint wup_first [2];

  // Register port master
  typedef enum {CSR_IDLE, CSR_REQUEST, CSR_RELEASE} csr_state_t;
  csr_state_t csr_state = CSR_IDLE;
  int csr_index;
  bit csr_last_ack = 1'b0;
  bit csr_release_first = 1'b0;
  bit csr_data_failed = 1'b0;
  longint csr_wait = 0;

  // Checks done
  int updates_checked = 0;
  int exact_checked = 0;
  int reads_checked = 0;
  int transfers_taken = 0;
  longint bus_cycles_checked = 0;

  // Figures
  longint window_count [2] = '{0, 0};
  longint window_last [2] = '{-1, -1};
  longint reply_times [NUM_FLOWS][$];
  longint latency_max = -1;
  int latency_samples = 0;

  // Errors
  int error_count = 0;
  string first_error = "";
  bit finishing = 1'b0;
  bit finished = 1'b0;

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic string core_when(longint cycle);
    if (epoch_started && epoch_start[epoch] <= cycle) begin
      if (epoch == 0) begin
        return $sformatf("cycle %0d", cycle - epoch_start[epoch]);
      end
      return $sformatf("cycle %0d after reset op %0d", cycle - epoch_start[epoch], epoch);
    end
    return $sformatf("core_clk %0d, before cycle 0 of epoch %0d", cycle, epoch);
  endfunction

  function automatic string update_text(logic [31:0] word);
    return $sformatf("flow %0d window 0x%06x", word[31:21], word[20:0]);
  endfunction

  // After $finish the calling process runs on to its next delay, so every message after the verdict is
  // suppressed to keep the verdict on the last line.
  task automatic finish_run();
    longint thousandths;
    string figure_name;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;

    // Figures only from a run whose stimulus has run out
    if (test_name == "workload" && final_phase) begin
      for (int kind = 1; kind >= 0; kind--) begin
        figure_name = (kind == 1) ? "replies_per_cycle" : "sends_per_cycle";
        if (window_last[kind] >= WINDOW_START_CYCLE) begin
          thousandths = (window_count[kind] * 1000) / (window_last[kind] - WINDOW_START_CYCLE + 1);
          $display("FIGURE %s %0d.%03d", figure_name, thousandths / 1000, thousandths % 1000);
        end else begin
          report_error($sformatf("%s: no transfer after cycle %0d, so the window is empty", figure_name,
                                 WINDOW_START_CYCLE));
        end
      end
    end
    if (test_name == "latency" && final_phase) begin
      if (latency_samples > 0) begin
        $display("FIGURE idle_reply_latency_cycles %0d", latency_max);
      end else begin
        report_error("no reply latency was measured");
      end
    end
    finished = 1'b1;
    $display("CHECKED %s: %0d transfers in, %0d updates (%0d at exact cycles, %0d lost to core resets), %s",
             test_name, transfers_taken, updates_checked, exact_checked, expect_dropped,
             $sformatf("%0d register reads, %0d bus_clk cycles", reads_checked, bus_cycles_checked));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d error(s), first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  task automatic note(string message);
    if (!finished) begin
      $display("NOTE %s: %s", test_name, message);
    end
  endtask

  task automatic report_error(string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR %s: %s", test_name, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Case loading
  task automatic load_case(output string failure);
    int handle;
    int barrier_count;
    bit all_barriers;
    int flow;
    string stim_file;
    string expect_file;
    longint epoch_cycle_max;
    longint cycle_sum;
    longint hold_sum;
    longint reset_sum;
    logic [7:0] op;
    logic [7:0] stream;
    logic [15:0] count;

    if (!$value$plusargs("test=%s", test_name)) begin
      failure = "no +test=NAME given";
      return;
    end
    void'($value$plusargs("cases=%s", case_dir));
    stim_file = {case_dir, "/", test_name, ".stim"};
    expect_file = {case_dir, "/", test_name, ".exp"};

    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      failure = {"cannot open ", stim_file};
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      failure = {"cannot open ", expect_file};
      return;
    end
    $fclose(handle);

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_word[i] = '0;
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_word);

    // Stimulus, split by kind
    end_index = -1;
    reset_op_count = 0;
    core_reset_count = 0;
    epoch_cycle_max = 0;
    cycle_sum = 0;
    hold_sum = 0;
    reset_sum = 0;
    for (int i = 0; i < STIM_DEPTH && end_index < 0; i++) begin
      op = stim[i][95:88];
      stream = stim[i][87:80];
      count = stim[i][79:64];
      stim_epoch[i] = reset_op_count;
      epoch_cycle_max = max2(epoch_cycle_max, longint'(stim[i][127:96]));
      case (op)
        OP_SEND, OP_REPLY: begin
          if (stream > 1) begin
            failure = $sformatf("%s line %0d: stream %0d", stim_file, i + 1, stream);
            return;
          end
          item_list[(op == OP_SEND) ? stream : 2 + stream].push_back(i);
        end
        OP_WRITE, OP_READ: begin
          register_list.push_back(i);
        end
        OP_HOLD: begin
          if (stream > 1) begin
            failure = $sformatf("%s line %0d: hold on wup%0d", stim_file, i + 1, stream);
            return;
          end
          hold_sum += longint'(count);
          control_list.push_back(i);
        end
        OP_RESET: begin
          if (stream > 2) begin
            failure = $sformatf("%s line %0d: reset of domain %0d", stim_file, i + 1, stream);
            return;
          end
          if (count < 4) begin
            failure = $sformatf("%s line %0d: reset held %0d cycles, the interface needs at least 4",
                                stim_file, i + 1, count);
            return;
          end
          reset_sum += longint'(count);
          cycle_sum += epoch_cycle_max;
          epoch_cycle_max = 0;
          reset_op_count++;
          if (int'(stream) == DOMAIN_CORE) begin
            core_reset_count++;
          end
          control_list.push_back(i);
        end
        OP_DRAIN: begin
          control_list.push_back(i);
        end
        OP_END: begin
          end_index = i;
        end
        default: begin
          failure = $sformatf("%s line %0d: unknown op 0x%02x", stim_file, i + 1, op);
          if (stim[i] == '0) begin
            failure = {failure, " (the file ends without an end word)"};
          end
          return;
        end
      endcase
    end
    if (end_index < 0) begin
      failure = $sformatf("%s: no end word in %0d words", stim_file, STIM_DEPTH);
      return;
    end
    cycle_sum += epoch_cycle_max;

    // Expected updates, chained per flow
    for (int f = 0; f < NUM_FLOWS; f++) begin
      expect_head[f] = -1;
      expect_tail[f] = -1;
    end
    barrier_count = 0;
    expect_total = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_word[i] == EXPECT_END) begin
        break;
      end
      if (i == EXPECT_DEPTH - 1) begin
        failure = $sformatf("%s: no end word in %0d words", expect_file, EXPECT_DEPTH);
        return;
      end
      if (expect_word[i] == EXPECT_BARRIER) begin
        barrier_count++;
        continue;
      end
      if (expect_word[i] == '0) begin
        failure = $sformatf("%s line %0d is 0 (a window of 0, or the file ends without an end word)",
                            expect_file, i + 1);
        return;
      end
      flow = int'(expect_word[i][31:21]);
      expect_next[i] = -1;
      expect_barrier[i] = barrier_count;
      if (expect_tail[flow] < 0) begin
        expect_head[flow] = i;
      end else begin
        expect_next[expect_tail[flow]] = i;
      end
      expect_tail[flow] = i;
      expect_total++;
    end
    // Barriers stand for every reset op or for the core resets alone
    if (barrier_count != reset_op_count && barrier_count != core_reset_count) begin
      failure = $sformatf("%s has %0d reset ops (%0d core) but %s has %0d barriers", stim_file, reset_op_count,
                          core_reset_count, expect_file, barrier_count);
      return;
    end
    all_barriers = barrier_count == reset_op_count;
    barrier_count = 0;
    foreach (control_list[k]) begin
      if (stim[control_list[k]][95:88] == OP_RESET) begin
        if (all_barriers || int'(stim[control_list[k]][87:80]) == DOMAIN_CORE) begin
          barrier_count++;
          reset_barrier.push_back(barrier_count);
        end else begin
          reset_barrier.push_back(0);
        end
      end
    end
    expect_remaining = expect_total;
    expect_dropped = 0;

    for (int e = 0; e <= reset_op_count; e++) begin
      epoch_start.push_back(-1);
    end
    update_block_index();
    watchdog_limit = 50000 + 2 * cycle_sum + 2 * hold_sum + 2000 * reset_op_count + 20 * reset_sum;

    $display("CASE %s: %0d sends, %0d replies, %0d register ops, %0d control ops, %0d expected updates",
             test_name, item_list[SND0].size() + item_list[SND1].size(),
             item_list[RPL0].size() + item_list[RPL1].size(), register_list.size(), control_list.size(),
             expect_total);
    failure = "";
  endtask

  initial begin : load
    string failure;
    load_case(failure);
    if (failure != "") begin
      $display("BENCH FAIL %s: %s", test_name, failure);
      finished = 1'b1;
      $finish;
    end else begin
      case_loaded = 1'b1;
    end
  end

  // Clocks
  // verilator lint_off ZERODLY
  initial begin : clocks_core
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end
  // verilator lint_on ZERODLY

  initial begin : clocks_bus
    forever begin
      #(BUS_PERIOD_NS / 2.0) bus_clk = 1'b1;
      #(BUS_PERIOD_NS / 2.0) bus_clk = 1'b0;
    end
  end

  initial begin : clocks_csr
    forever begin
      #(CSR_PERIOD_NS / 2.0) csr_clk = 1'b1;
      #(CSR_PERIOD_NS / 2.0) csr_clk = 1'b0;
    end
  end

  // Scheduling
  function automatic longint stim_cycle(int index);
    return longint'(stim[index][127:96]);
  endfunction

  // Items behind a control op in the file wait until it has acted, or for a reset or drain, finished
  function automatic void update_block_index();
    block_index = (control_ptr < control_list.size()) ? control_list[control_ptr] : end_index + 1;
  endfunction

  // An item may go once its cycle has come. Before cycle 0 of a new epoch, cycle-0 items may already be
  // presented after a core reset (the ports are closed until cycle 0) and register ops after any reset.
  function automatic bit cycle_reached(int index, bit is_register);
    if (!all_released || index > block_index) begin
      return 1'b0;
    end
    if (stim_epoch[index] < epoch) begin
      return 1'b1;
    end
    if (epoch_started) begin
      return stim_cycle(index) <= case_cycle_now;
    end
    return (early_present || is_register) && epoch_may_start && stim_cycle(index) == 0;
  endfunction

  function automatic bit earlier_items_done(int index);
    for (int s = 0; s < 4; s++) begin
      if (item_ptr[s] < item_list[s].size() && item_list[s][item_ptr[s]] < index) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit hold_active();
    return core_cycle < hold_until[0] || core_cycle < hold_until[1];
  endfunction

  task automatic try_epoch_start();
    if (!epoch_started && epoch_may_start && core_cycle >= epoch_first && in_ready[RPL0] && in_ready[SND0]) begin
      epoch_started = 1'b1;
      epoch_start[epoch] = core_cycle;
      note($sformatf("cycle 0 of epoch %0d is core_clk %0d", epoch, core_cycle));
    end
    case_cycle_now = epoch_started ? core_cycle - epoch_start[epoch] : -1;
  endtask

  function automatic void clear_reply_times();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      reply_times[f].delete();
    end
  endfunction

  // Updates of replies accepted before a core reset that were not seen by its release are lost.
  function automatic void drop_lost_updates(int barrier);
    for (int f = 0; f < NUM_FLOWS; f++) begin
      while (expect_head[f] >= 0 && expect_barrier[expect_head[f]] < barrier) begin
        expect_head[f] = expect_next[expect_head[f]];
        expect_remaining--;
        expect_dropped++;
      end
    end
  endfunction

  function automatic void complete_control();
    control_ptr++;
    control_state = CONTROL_IDLE;
    update_block_index();
  endfunction

  task automatic start_reset(int index);
    int domain;
    longint hold;
    domain = int'(stim[index][87:80]);
    hold = longint'(stim[index][79:64]);
    epoch++;
    epoch_started = 1'b0;
    epoch_may_start = 1'b0;
    early_present = 1'b0;
    case (domain)
      DOMAIN_CORE: begin
        hold_until[0] = 0;
        hold_until[1] = 0;
        core_rst_n = 1'b0;
        core_closed_from = core_cycle + 3;
        core_closed_to = NEVER;
        core_release_at = core_cycle + hold;
        control_state = CONTROL_CORE_RESET;
      end
      DOMAIN_BUS: begin
        bus_reset_done = 1'b0;
        bus_reset_request = hold;
        control_state = CONTROL_BUS_RESET;
      end
      DOMAIN_CSR: begin
        csr_reset_done = 1'b0;
        csr_reset_request = hold;
        control_state = CONTROL_CSR_RESET;
      end
      default: begin
      end
    endcase
    note($sformatf("%s reset op %0d asserted at core_clk %0d", domain_name[domain], epoch, core_cycle));
  endtask

  // Control ops act in file order
  task automatic run_control();
    int index;
    logic [7:0] op;
    int port;
    while (control_ptr < control_list.size()) begin
      index = control_list[control_ptr];
      op = stim[index][95:88];
      case (control_state)
        CONTROL_IDLE: begin
          if (!epoch_started || stim_cycle(index) > case_cycle_now || !earlier_items_done(index)) begin
            break;
          end
          if (op == OP_HOLD) begin
            port = int'(stim[index][80]);
            hold_until[port] = max2(hold_until[port], core_cycle + longint'(stim[index][79:64]));
            complete_control();
          end else if (op == OP_RESET) begin
            start_reset(index);
            break;
          end else begin
            control_state = CONTROL_DRAIN;
          end
        end
        CONTROL_CORE_RESET: begin
          if (core_cycle < core_release_at) begin
            break;
          end
          core_rst_n = 1'b1;
          core_closed_to = core_cycle + 3;
          note($sformatf("core reset op %0d released at core_clk %0d", epoch, core_cycle));
          drop_lost_updates(reset_barrier[epoch - 1]);
          clear_reply_times();
          epoch_may_start = 1'b1;
          epoch_first = core_cycle;
          early_present = 1'b1;
          complete_control();
        end
        CONTROL_BUS_RESET, CONTROL_CSR_RESET: begin
          if (!(control_state == CONTROL_BUS_RESET ? bus_reset_done : csr_reset_done)) begin
            break;
          end
          epoch_may_start = 1'b1;
          epoch_first = core_cycle + 1;
          complete_control();
        end
        CONTROL_DRAIN: begin
          if (drain_quiet < DRAIN_QUIET_CYCLES) begin
            break;
          end
          clear_reply_times();
          complete_control();
        end
      endcase
    end
  endtask

  // Core domain, driven just after each rising edge
  task automatic core_drive();
    int index;

    ready_early = in_ready;
    wup_valid_early = wup_valid;
    wup_data_early = wup_data;

    if (!core_started && core_cycle >= START_RESET_CYCLES) begin
      core_rst_n = 1'b1;
      core_closed_to = core_cycle + 3;
      core_started = 1'b1;
    end
    if (!all_released && core_started && bus_started && csr_started) begin
      all_released = 1'b1;
      epoch_may_start = 1'b1;
      epoch_first = core_cycle;
      early_present = 1'b1;
    end

    try_epoch_start();
    run_control();
    try_epoch_start();

    for (int p = 0; p < 2; p++) begin
      wup_ready[p] = core_cycle >= hold_until[p];
    end

    for (int s = 0; s < 4; s++) begin
      if (item_taken[s]) begin
        in_valid[s] = 1'b0;
        item_taken[s] = 1'b0;
      end
      if (!in_valid[s] && item_ptr[s] < item_list[s].size()) begin
        index = item_list[s][item_ptr[s]];
        if (cycle_reached(index, 1'b0)) begin
          in_valid[s] = 1'b1;
          in_data[s] = stim[index][63:0];
          item_shown[s] = core_cycle;
          item_wait[s] = 0;
        end
      end
      if (!in_valid[s]) begin
        in_data[s] = {$urandom, $urandom};
      end
    end

    if (!final_phase && all_released && control_ptr >= control_list.size() && register_ptr >= register_list.size()
        && !hold_active()) begin
      final_phase = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (item_ptr[s] < item_list[s].size()) begin
          final_phase = 1'b0;
        end
      end
      if (final_phase) begin
        last_update_cycle = core_cycle;
      end
    end
  endtask

  task automatic check_update(int port, logic [31:0] word, longint first_cycle);
    int flow;
    int index;
    int seen_epoch;
    longint seen_cycle;
    longint accepted;
    flow = int'(word[31:21]);
    index = expect_head[flow];
    last_update_cycle = core_cycle;

    if (index < 0) begin
      report_error($sformatf("%s, wup%0d: extra update %s (first valid %s), none expected", core_when(core_cycle),
                             port, update_text(word), core_when(first_cycle)));
      return;
    end
    if (expect_word[index][20:0] != word[20:0]) begin
      report_error($sformatf("%s, wup%0d, flow %0d: expected window 0x%06x (model cycle %0d), seen 0x%06x %s",
                             core_when(core_cycle), port, flow, expect_word[index][20:0],
                             expect_word[index][62:32], word[20:0],
                             $sformatf("(first valid %s)", core_when(first_cycle))));
    end else if (expect_word[index][63]) begin
      seen_epoch = epoch;
      while (seen_epoch > 0 && (epoch_start[seen_epoch] < 0 || epoch_start[seen_epoch] > first_cycle)) begin
        seen_epoch--;
      end
      seen_cycle = first_cycle - epoch_start[seen_epoch];
      exact_checked++;
      if (seen_cycle != longint'(expect_word[index][62:32])) begin
        report_error($sformatf("%s, wup%0d, %s: expected first valid in cycle %0d, seen in cycle %0d",
                               core_when(core_cycle), port, update_text(word), expect_word[index][62:32],
                               seen_cycle));
      end
    end
    expect_head[flow] = expect_next[index];
    expect_remaining--;
    updates_checked++;

    if (reply_times[flow].size() > 0) begin
      accepted = reply_times[flow].pop_front();
      latency_max = max2(latency_max, first_cycle - accepted);
      latency_samples++;
    end
  endtask

  // Core domain, sampled just before each rising edge
  task automatic core_sample();
    bit closed;
    bit powering_up;
    int kind;
    closed = core_cycle >= core_closed_from && core_cycle <= core_closed_to;

    // Flops hold their power-on values until the first edge with the reset low, so the window
    // updates are not judged before the reset has reached the ports.
    powering_up = !core_started && core_cycle < core_closed_from;

    if (core_cycle >= 3 && $isunknown({in_ready, wup_valid})) begin
      report_error($sformatf("core_clk %0d: unknown ready or valid (ready %b, wup valid %b)", core_cycle,
                             in_ready, wup_valid));
    end
    if (core_cycle >= 3 && (in_ready != ready_early || wup_valid != wup_valid_early
        || (wup_valid[0] && wup_data[0] != wup_data_early[0]) || (wup_valid[1] && wup_data[1] != wup_data_early[1])))
    begin
      report_error($sformatf("core_clk %0d: ready or wup output changed within the cycle after the bench drove",
                             core_cycle));
    end
    if (closed && (in_ready != '0 || wup_valid != '0)) begin
      report_error($sformatf("core_clk %0d: port open during core reset (ready %b, rpl1 first, wup valid %b)",
                             core_cycle, in_ready, wup_valid));
    end

    // Input streams
    for (int s = 0; s < 4; s++) begin
      if (in_valid[s] && in_ready[s]) begin
        if (!epoch_started) begin
          report_error($sformatf("%s: %s took a transfer before rpl0 and snd0 opened", core_when(core_cycle),
                                 stream_name[s]));
        end
        item_ptr[s]++;
        item_taken[s] = 1'b1;
        transfers_taken++;
        kind = (s >= RPL0) ? 1 : 0;
        if (epoch_started && case_cycle_now >= WINDOW_START_CYCLE) begin
          window_count[kind]++;
          window_last[kind] = case_cycle_now;
        end
        if (kind == 1) begin
          reply_times[in_data[s][63:53]].push_back(core_cycle);
        end
      end else if (in_valid[s] && !hold_active()) begin
        item_wait[s]++;
        if (item_wait[s] == STALL_CYCLES) begin
          report_error($sformatf("%s: %s stim line %0d (flow %0d) presented at core_clk %0d, not taken in %0d cycles",
                                 core_when(core_cycle), stream_name[s], item_list[s][item_ptr[s]] + 1,
                                 (s >= RPL0) ? in_data[s][63:53] : in_data[s][47:37], item_shown[s],
                                 STALL_CYCLES));
          finish_run();
        end
      end
    end

    // Window updates
    if (wup_valid == 2'b11 && wup_data[0][31:21] == wup_data[1][31:21] && !closed && !powering_up) begin
      report_error($sformatf("%s: wup0 and wup1 both valid with flow %0d", core_when(core_cycle),
                             wup_data[0][31:21]));
    end
    for (int p = 0; p < 2; p++) begin
      if (closed || powering_up) begin
        wup_pending[p] = 1'b0;
        continue;
      end
      if (wup_pending[p]) begin
        if (!wup_valid[p]) begin
          report_error($sformatf("%s: wup%0d valid fell before the transfer of %s", core_when(core_cycle), p,
                                 update_text(wup_held[p])));
        end else if (wup_data[p] != wup_held[p]) begin
          report_error($sformatf("%s: wup%0d data changed while ready was low, from %s to %s",
                                 core_when(core_cycle), p, update_text(wup_held[p]), update_text(wup_data[p])));
        end
      end
      if (wup_valid[p] && !wup_pending[p]) begin
        wup_first[p] = core_cycle;
      end
      if (wup_valid[p] && wup_ready[p]) begin
        check_update(p, wup_data[p], wup_first[p]);
        wup_pending[p] = 1'b0;
      end else begin
        wup_pending[p] = wup_valid[p];
        wup_held[p] = wup_data[p];
      end
    end

    // Drain and end of case
    drain_quiet = (wup_valid == '0 && (in_valid & in_ready) == '0 && !hold_active()) ? drain_quiet + 1 : 0;
    if (final_phase) begin
      if (expect_remaining == 0) begin
        end_quiet++;
        if (end_quiet >= END_QUIET_CYCLES) begin
          finish_run();
        end
      end else if (core_cycle - last_update_cycle > STALL_CYCLES) begin
        report_missing();
        finish_run();
      end
    end
    if (epoch_may_start && !epoch_started && core_cycle - epoch_first == OPEN_TIMEOUT_CYCLES) begin
      report_error($sformatf("core_clk %0d: rpl0 and snd0 still not ready %0d cycles after the reset was released",
                             core_cycle, OPEN_TIMEOUT_CYCLES));
      finish_run();
    end
    if (core_cycle > watchdog_limit) begin
      report_error($sformatf("watchdog at core_clk %0d: items done %0d %0d %0d %0d, register op %0d of %0d, %s",
                             core_cycle, item_ptr[0], item_ptr[1], item_ptr[2], item_ptr[3], register_ptr,
                             register_list.size(), $sformatf("control op %0d of %0d, %0d updates outstanding",
                                                             control_ptr, control_list.size(), expect_remaining)));
      finish_run();
    end
  endtask

  task automatic report_missing();
    int shown;
    int index;
    shown = 0;
    for (int f = 0; f < NUM_FLOWS && shown < 5; f++) begin
      index = expect_head[f];
      if (index >= 0) begin
        report_error($sformatf("missing update: flow %0d window 0x%06x, model cycle %0d after %0d barrier(s)",
                               f, expect_word[index][20:0], expect_word[index][62:32], expect_barrier[index]));
        shown++;
      end
    end
    report_error($sformatf("%0d of %0d expected updates never arrived", expect_remaining, expect_total));
  endtask

  // verilator lint_off ZERODLY
  initial begin : core_domain
    wait (case_loaded);
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      core_drive();
      #(core_period - CORE_DRIVE_NS - CORE_SAMPLE_MARGIN_NS);
      core_sample();
    end
  end
  // verilator lint_on ZERODLY

  // Receive bus
  initial begin : bus_domain
    logic [543:0] random_word;
    wait (case_loaded);
    forever begin
      @(posedge bus_clk);
      #(BUS_DRIVE_NS);
      if (!bus_started && bus_cycle >= START_RESET_CYCLES) begin
        bus_rst_n = 1'b1;
        bus_zero_to = bus_cycle + 4;
        bus_started = 1'b1;
      end
      if (bus_reset_request > 0) begin
        bus_rst_n = 1'b0;
        bus_zero_from = bus_cycle + 4;
        bus_zero_to = NEVER;
        bus_release_at = bus_cycle + bus_reset_request;
        bus_reset_request = 0;
        bus_reset_active = 1'b1;
      end else if (bus_reset_active && bus_cycle >= bus_release_at) begin
        bus_rst_n = 1'b1;
        bus_zero_to = bus_cycle + 4;
        bus_reset_active = 1'b0;
        note($sformatf("bus reset released at bus_clk %0d (core_clk %0d)", bus_cycle, core_cycle));
        bus_reset_done = 1'b1;
      end
      for (int w = 0; w < 17; w++) begin
        random_word[w * 32 +: 32] = $urandom;
      end
      bus_in = random_word[BUS_W-1:0];
      bus_history[bus_cycle[1:0]] = bus_in;

      #(BUS_SAMPLE_NS - BUS_DRIVE_NS);
      bus_cycles_checked++;
      if (bus_cycle >= bus_zero_from && bus_cycle <= bus_zero_to) begin
        if (bus_out != '0) begin
          report_error($sformatf("bus_clk %0d (core_clk %0d): bus_out not 0 during bus reset", bus_cycle,
                                 core_cycle));
        end
      end else if (bus_cycle >= 4 && bus_out !== bus_history[bus_cycle[1:0] - 2'd2]) begin
        report_error($sformatf("bus_clk %0d (core_clk %0d): bus_out differs from bus_in of bus_clk %0d in %0d bit(s)",
                               bus_cycle, core_cycle, bus_cycle - 2,
                               $countones(bus_out ^ bus_history[bus_cycle[1:0] - 2'd2])));
      end
    end
  end

  // Register port master
  task automatic csr_start_next();
    int index;
    if (register_ptr >= register_list.size() || !csr_rst_n || csr_last_ack) begin
      return;
    end
    index = register_list[register_ptr];
    if (!cycle_reached(index, 1'b1)) begin
      return;
    end
    csr_index = index;
    csr_req = 1'b1;
    csr_we = stim[index][95:88] == OP_WRITE;
    csr_addr = stim[index][73:64];
    csr_wdata = csr_we ? stim[index][31:0] : '0;
    csr_wait = 0;
    csr_data_failed = 1'b0;
    csr_state = CSR_REQUEST;
  endtask

  function automatic string csr_op_text();
    if (csr_we) begin
      return $sformatf("write 0x%03x (stim line %0d)", csr_addr, csr_index + 1);
    end
    return $sformatf("read 0x%03x (stim line %0d)", csr_addr, csr_index + 1);
  endfunction

  task automatic csr_check_data();
    logic [31:0] expected;
    expected = csr_we ? 32'h0 : stim[csr_index][31:0];
    if (!csr_we && csr_state == CSR_REQUEST) begin
      reads_checked++;
    end
    if (csr_rdata !== expected && !csr_data_failed) begin
      csr_data_failed = 1'b1;
      report_error($sformatf("csr_clk %0d (%s): %s returned csr_rdata 0x%08x, expected 0x%08x", csr_cycle,
                             core_when(core_cycle), csr_op_text(), csr_rdata, expected));
    end
  endtask

  initial begin : csr_domain
    bit in_reset;
    bit closed;
    wait (case_loaded);
    forever begin
      @(posedge csr_clk);
      #(CSR_DRIVE_NS);
      if (!csr_started && csr_cycle >= START_RESET_CYCLES) begin
        csr_rst_n = 1'b1;
        csr_closed_to = csr_cycle + 3;
        csr_started = 1'b1;
      end
      if (csr_reset_request > 0) begin
        csr_rst_n = 1'b0;
        csr_reset_from = csr_cycle;
        csr_closed_from = csr_cycle + 3;
        csr_closed_to = NEVER;
        csr_release_at = csr_cycle + csr_reset_request;
        csr_reset_request = 0;
        csr_reset_active = 1'b1;
        if (csr_state != CSR_IDLE) begin
          note($sformatf("csr_clk %0d: %s abandoned by the csr reset", csr_cycle, csr_op_text()));
          register_ptr++;
        end
        csr_req = 1'b0;
        csr_state = CSR_IDLE;
        csr_last_ack = 1'b0;
      end else if (csr_reset_active && csr_cycle >= csr_release_at) begin
        csr_rst_n = 1'b1;
        csr_closed_to = csr_cycle + 3;
        csr_reset_active = 1'b0;
        note($sformatf("csr reset released at csr_clk %0d (core_clk %0d)", csr_cycle, core_cycle));
        csr_reset_done = 1'b1;
      end

      // Four-phase handshake
      case (csr_state)
        CSR_REQUEST: begin
          if (csr_last_ack) begin
            csr_req = 1'b0;
            csr_state = CSR_RELEASE;
            csr_release_first = 1'b1;
          end
        end
        CSR_RELEASE: begin
          if (!csr_last_ack) begin
            register_ptr++;
            csr_state = CSR_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (csr_state == CSR_IDLE) begin
        csr_start_next();
      end
      if (csr_state == CSR_IDLE) begin
        csr_we = 1'b0;
        csr_addr = '0;
        csr_wdata = '0;
      end

      #(CSR_SAMPLE_NS - CSR_DRIVE_NS);
      in_reset = csr_cycle >= csr_reset_from && csr_cycle <= csr_closed_to;
      closed = csr_cycle >= csr_closed_from && csr_cycle <= csr_closed_to;
      if (csr_cycle >= 3 && $isunknown(csr_ack)) begin
        report_error($sformatf("csr_clk %0d: csr_ack unknown", csr_cycle));
      end
      if (closed && csr_ack) begin
        report_error($sformatf("csr_clk %0d: csr_ack high during csr reset", csr_cycle));
      end
      if (!in_reset) begin
        case (csr_state)
          CSR_IDLE: begin
            if (csr_ack) begin
              report_error($sformatf("csr_clk %0d: csr_ack high with no request", csr_cycle));
            end
          end
          CSR_REQUEST: begin
            if (csr_ack) begin
              csr_check_data();
            end
          end
          default: begin
            if (csr_release_first && !csr_ack) begin
              report_error($sformatf("csr_clk %0d: csr_ack fell before csr_req for %s", csr_cycle,
                                     csr_op_text()));
            end
            if (csr_ack) begin
              csr_check_data();
            end
          end
        endcase
        if (!csr_ack && csr_rdata !== '0) begin
          report_error($sformatf("csr_clk %0d: csr_rdata 0x%08x while csr_ack is low", csr_cycle, csr_rdata));
        end
      end
      csr_release_first = 1'b0;
      csr_last_ack = csr_ack;
      if (csr_state != CSR_IDLE) begin
        csr_wait++;
        if (csr_wait == CSR_TIMEOUT_CYCLES) begin
          report_error($sformatf("csr_clk %0d (%s): %s not finished after %0d csr_clk cycles", csr_cycle,
                                 core_when(core_cycle), csr_op_text(), CSR_TIMEOUT_CYCLES));
          finish_run();
        end
      end
    end
  end

endmodule
