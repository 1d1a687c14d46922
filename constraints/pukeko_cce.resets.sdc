# Pukeko-CCE reset pins in functional timing

# Each reset pin is asynchronous to every clock and enters its own three-stage synchronizer, which
# takes both edges. We bound the path to the first stage to 1 ns so that the synchronizer keeps
# most of a cycle to settle, and drop the hold check because the pin has no phase relation to the
# clock.
set core_reset_stage [get_cells -hierarchical *u_core_reset*stage1*]
set bus_reset_stage [get_cells -hierarchical *u_bus_reset*stage1*]
set csr_reset_stage [get_cells -hierarchical *u_csr_reset*stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage
set_max_delay 1000 -ignore_clock_latency -from [get_ports bus_rst_n] -to $bus_reset_stage
set_false_path -hold -from [get_ports bus_rst_n] -to $bus_reset_stage
set_max_delay 1000 -ignore_clock_latency -from [get_ports csr_rst_n] -to $csr_reset_stage
set_false_path -hold -from [get_ports csr_rst_n] -to $csr_reset_stage
