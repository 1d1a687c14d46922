# Flow-state slice: the specification's limits for one hardened copy.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Slice outline at 53% starting utilization with its five SRAMs, sized from the RTL that orders sends against
# waiting replies of their flow (about 16,730 um2; the bound leaves half a point of utilization)
[[goal]]
figure = "die_area_um2"
max = 16900
