kind = "block"
kit = "asap7"
cells = 51000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.27

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[timing.port]]
name = "dout_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.442]
output_ns = [0.0, 0.442]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.751]
output_ns = [0.0, 0.751]

[[goal]]
figure = "bench_limb_cycles"
max = 16418

[[goal]]
figure = "die_area_um2"
min = 12508.0
max = 12508.3
