# Palomara-RPM block top: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 16,000 cells
cells = 32000

# the register clock is the core clock divided by two, edge-aligned
related_clocks = [["core_clk", "axil_clk"]]

[limits]
# the block's 3% per rail, shared equally between slice and top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 1.5 }

[timing]
# reset synchronizer inputs: one core period
max_delay_ns = 1.176

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "link_clk*"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.1, 0.1]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "link_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.1, 0.1]

# port budgets in functional mode
[[timing.port]]
name = "p*_rx_*"
modes = ["func"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "p*_tx_*"
modes = ["func"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput, from the sustained workload run of the bench
[[goal]]
figure = "bench_up_gbps"
min = 78.0

[[goal]]
figure = "bench_down_gbps"
min = 78.0

[[goal]]
figure = "bench_switch_up_gbps"
min = 107.7

[[goal]]
figure = "bench_switch_down_gbps"
min = 107.7

# outline at RTL freeze: 436.032 x 273.780 um, four slices in one row and the top strip
[[goal]]
figure = "die_area_um2"
max = 119377.0
