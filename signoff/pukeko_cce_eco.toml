# Pukeko-CCE top level of the ECO revision, with its slices as hardened blocks
include = "signoff/pukeko_cce.limits.toml"
design = "design_eco.json"
patience = 4

# An early run can take the views of a trial slice: -D slice_views=FOLDER
[vars]
slice_views = "build/cce_slice_eco"

[files]
synth = "build/pukeko_cce/synth.v"
odb = "build/pukeko_cce_eco/final.odb"
gds = "build/pukeko_cce_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pukeko_cce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pukeko_cce.shift.sdc"]

# Port budgets of our own, where the specification gives none. The scan ports are timed in
# functional mode too, and in shift every port gets 40% of the 10 ns period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "cce_slice"
lef = "$slice_views/cce_slice.lef"
gds = "$slice_views/cce_slice.gds"
lib = { slow = "$slice_views/cce_slice_slow.lib", typical = "$slice_views/cce_slice_typical.lib", fast = "$slice_views/cce_slice_fast.lib" }
report = "build/signoff/cce_slice_eco/report.json"

# The kit's regfile model has other ports than its views, so both SRAMs simulate from our models.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Resets in functional mode: each pin enters its own three-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n", "csr_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to every clock, synchronized on both edges in their own domain"

# In test mode the resets bypass their synchronizers.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "bus_rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset from its pin, and the tester drives the pins in step with the shift clocks, which the shift mode times"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_q"]
to = ["u_csr_port.u_request_sync.stage1*"]
reason = "the request level enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.core_ack_q"]
to = ["u_csr_port.u_ack_sync.stage1*"]
reason = "the acknowledge level returns to csr_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.hold_we_q", "u_csr_port.hold_addr_q", "u_csr_port.class_write_data"]
reason = "write flag, address and write data are held while the request is up, and the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_hold_q*"]
reason = "the read data is held until the request falls, and csr_clk loads it after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the top's own chains after synthesis"

# A bench has twelve runs at most. The design file gives one of them to the directed case of the
# immediate decrease, and the ring case, whose stimulus and expected updates are those of the base
# revision, runs here as a second bench of the same testbench.
[[extra_bench]]
top = "pukeko_cce_tb"
files = ["build/eco/src/tb/pukeko_cce_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ring +cases=build/eco/src/tests/cases"]

[power]
workload = "test=workload,cases=cases"

# No [frozen] table here. The ECO changes only the slice, whose configuration carries the frozen
# check, and this revision keeps the base top's database as it is, so it has no start distinct
# from its final layout. make check-top-eco-frozen compares the two tops instead.

# The recorded mutant draw puts no mutant on the new compare, so its edge is planted here
[[fault]]
patch = "eco/faults/immediate_at_twice_target.patch"
build = "make eco-sources"
fails = "bench"
