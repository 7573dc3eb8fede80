# Palomara-RPM port slice, stepping B0: sign-off configuration
include = "signoff/rpm_slice.limits.toml"
design = "build/b0/design/rpm_slice.json"

[files]
synth = "build/b0/synth/rpm_slice/1_synth.v"
odb = "build/b0/rpm_slice/6_final.odb"
gds = "build/b0/rpm_slice/6_final.gds"

# B0 rewires spares of A0's routed slice in metal alone
[frozen]
start = "build/rpm_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "stepping B0 is a metal-only respin: spare cells are rewired, and no cell or filler is added, moved or removed"

[[mode]]
name = "func"
sdc = ["flow/sdc/rpm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rpm_slice.shift.sdc"]

# SRAMs; their Liberty has a typical view only
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# The top's SRAMs, for the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The slice bench drives the slice at its own pins, where the top-level bench
# cannot see idle upstream outputs or time a link reset against one port's
# answer closely enough
[[extra_bench]]
top = "rpm_slice_tb"
files = ["build/b0/src/tb/slice/rpm_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=timeouts", "+test=link_race", "+test=link_resets", "+test=rx_credit"]
timescale = "1ns/1ps"

# Port budgets, split from the top's in the constraints guide, alike in
# both modes
[[timing.port]]
name = "p*_rx_*"
input_ns = [0.0, 1.32]
output_ns = [0.0, 1.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "p*_tx_*"
input_ns = [0.0, 1.32]
output_ns = [0.0, 1.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sw_p*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_timeout*"
input_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports: half a core period while idle, 3.5 ns while shifting
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clocks, raw resets and test mode: drive only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"

# Crossings, each through rpm_sync2 or rpm_reset_sync
[[crossing]]
scheme = "reset"
from = ["p0_link_rst_n", "p1_link_rst_n"]
modes = ["func"]
reason = "raw link reset, asynchronous at the pin, synchronized in the link and the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["*.src_gray"]
reason = "Gray-coded FIFO pointers and returned-space counts, one bit changing per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_link_reset.in_reset", "*.u_link_reset.parked", "*.u_core_reset.in_reset"]
reason = "rate FIFO reset handshake states, each held until the other half has seen it; the core half's state carries the stretched core reset"

[[crossing]]
scheme = "qualified"
from = ["*.flags"]
reason = "end-of-packet and one-word flags, read only below the synchronized write pointer"

# Test ports of the plan that the slice does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition takes the plan's test ports, but the slice's clock gates and synchronizers are held in shift by scan_en alone, so test_mode has no load in the slice"

# Scan is swapped in and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by placement"

# Code that no input at the block's ports reaches
[[coverage.exclude]]
module = "rpm_outstanding"
text = ["default: begin"]
reason = "the entry state takes only the six codes that its transitions assign, so the default arm of its case is never entered"

[[coverage.exclude]]
module = "rpm_tx_strip"
text = ["if (dropping) begin"]
reason = "the top's downstream staging ends every request at the beat its length gives and marks that beat last, so the slice never receives beats past a request's end"
