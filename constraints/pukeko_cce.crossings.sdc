# Pukeko-CCE register-port crossings between csr_clk and core_clk, the same in every mode

# Request
# The request level enters core_clk through a two-flop synchronizer. We bound the path to the
# first stage to 1 ns so that the synchronizer keeps most of a core cycle to settle, and drop the
# hold check because the two clocks have no phase relation.
set request_stage [get_cells -hierarchical *u_request_sync*stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks csr_clk] -to $request_stage
set_false_path -hold -from [get_clocks csr_clk] -to $request_stage

# Acknowledge
# The acknowledge level goes back into csr_clk through a two-flop synchronizer, bounded and freed
# of hold for the same reasons as the request.
set acknowledge_stage [get_cells -hierarchical *u_ack_sync*stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage

# Held request
# The write flag, address and write data wait in csr_clk hold registers that do not change while
# the request is up, and the core uses them only after the synchronized request. A bound of 1 ns,
# under one core cycle, lets them settle before the request has passed both stages. Hold is
# dropped since the registers are stable whenever the core samples them. Synthesis names the
# write-data register after the class table's write-data port.
set held_request [get_cells -hierarchical {*u_csr_port*hold_we_q* *u_csr_port*hold_addr_q* *u_csr_port*class_write_data*}]
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Read data
# The core's read register stays put until the request falls, and csr_clk loads it only after
# the synchronized acknowledge. It gets the same bound, and no hold check for the same reason as
# the held request.
set read_hold [get_cells -hierarchical *u_csr_port*read_hold_q*]
set_max_delay 1000 -ignore_clock_latency -from $read_hold -to [get_clocks csr_clk]
set_false_path -hold -from $read_hold -to [get_clocks csr_clk]
