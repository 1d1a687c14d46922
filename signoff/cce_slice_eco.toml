# Flow-state slice of the ECO revision, with the immediate decrease
include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice_eco.json"

[files]
synth = "build/cce_slice_eco/synth.v"
odb = "build/cce_slice_eco/final.odb"
gds = "build/cce_slice_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice.shift.sdc"]

# Port budgets of our own. Every slice port meets a register of the spine's row across a short
# wire, so each side of the boundary gets 40% of the period (444 ps in func).
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The kit's regfile model has other ports than its views, so both SRAMs simulate from our models.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and the port keeps the pin order of every level"

# A bench has twelve runs at most. The design file gives one of them to the directed case of the
# immediate decrease, and the ring case, whose stimulus and expected updates are those of the base
# revision, runs here as a second bench of the same testbench.
[[extra_bench]]
top = "pukeko_cce_tb"
files = [
  "build/eco/src/rtl/common/cce_reset_sync.sv",
  "build/eco/src/rtl/common/cce_sync.sv",
  "build/eco/src/rtl/top/cce_skid_buffer.sv",
  "build/eco/src/rtl/top/cce_input_stage.sv",
  "build/eco/src/rtl/top/cce_class_table.sv",
  "build/eco/src/rtl/top/cce_row_tap.sv",
  "build/eco/src/rtl/top/cce_dispatch_trunk.sv",
  "build/eco/src/rtl/top/cce_merge_queue.sv",
  "build/eco/src/rtl/top/cce_merge.sv",
  "build/eco/src/rtl/top/cce_csr_port.sv",
  "build/eco/src/rtl/top/cce_stream_counters.sv",
  "build/eco/src/rtl/top/cce_bus_stage.sv",
  "build/eco/src/rtl/top/pukeko_cce.sv",
  "build/eco/src/tb/pukeko_cce_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=ring +cases=build/eco/src/tests/cases"]

[power]
workload = "test=workload,cases=cases"

# The revision is a patch on the routed base slice. Its outline, pins, clock tree and every base
# cell's place stay; the two new registers join existing clock leaves.
[frozen]
start = "build/cce_slice/final.odb"
keep = ["pins", "outline", "clock_tree", "placement"]
except = ["u_recurrence/u_window/immediate_i3$_DFF_P_", "u_recurrence/u_window/take_full_i4$_DFF_P_"]
reason = "the immediate decrease adds these two registers, as the revised RTL has them"

# Cells that the ECO may add or move
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 200

# The recorded mutant draw puts no mutant on the new compare, so its edge is planted here
[[fault]]
patch = "eco/faults/immediate_at_twice_target.patch"
build = "make eco-sources"
fails = "bench"
