# Pukeko-CCE top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "bus_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Send and reply streams: valid and data in, ready out
[[timing.port]]
name = ["snd0_*", "snd1_*", "rpl0_*", "rpl1_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Window-update streams: the scheduler is across the die
[[timing.port]]
name = ["wup0_*", "wup1_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Receive bus pass-through
[[timing.port]]
name = ["bus_in", "bus_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name = ["csr_req", "csr_we", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_replies_per_cycle"
min = 2.0

[[goal]]
figure = "bench_sends_per_cycle"
min = 2.0

[[goal]]
figure = "bench_idle_reply_latency_cycles"
max = 18

# Die outline from the slice outline: two columns beside the spine, channels and bands (about 153,500 um2 with
# slices at 53%)
[[goal]]
figure = "die_area_um2"
max = 155000
