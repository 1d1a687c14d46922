# Flow-state slice, hardened once and placed eight times by the top
include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice.json"

[files]
synth = "build/cce_slice/synth.v"
odb = "build/cce_slice/final.odb"
gds = "build/cce_slice/final.gds"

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

[power]
workload = "test=workload"
