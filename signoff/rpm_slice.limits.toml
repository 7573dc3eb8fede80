# Palomara-RPM port slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the slice estimate of 22,000 cells
cells = 44000

[limits]
# the block's 3% per rail, shared equally between slice and top
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.5 }

[timing]
# Gray pointers and reset synchronizer inputs: one core period
max_delay_ns = 1.176

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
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
name = "link_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.1, 0.1]

# outline at RTL freeze: 104.112 x 208.440 um, from the 56% utilization target
[[goal]]
figure = "die_area_um2"
max = 21701.2
