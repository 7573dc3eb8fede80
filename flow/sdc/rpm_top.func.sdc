# rpm_top functional mode

# Times in ps and loads in fF, the units of the ASAP7 Liberty.
set core_period 1176
set link_period 3200

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period [expr {2 * $core_period}] [get_ports axil_clk]
for {set port 0} {$port < 8} {incr port} {
    create_clock -name link_clk$port -period $link_period [get_ports p${port}_link_clk]
}
set_clock_uncertainty -setup 35 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty 100 [get_clocks link_clk*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan enable low, because functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, because it is set only while the tester runs.
set_case_analysis 0 [get_ports test_mode]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Link ports, each on its own link clock
set link_budget 1280
for {set port 0} {$port < 8} {incr port} {
    set link [at_mean_arrival link_clk$port]
    set inputs [get_ports "p${port}_rx_data* p${port}_rx_valid p${port}_rx_sop p${port}_rx_eop p${port}_tx_ready"]
    set outputs [get_ports "p${port}_rx_ready p${port}_rx_credit p${port}_tx_data* p${port}_tx_valid p${port}_tx_sop p${port}_tx_eop"]
    set_input_delay {*}$link -max $link_budget $inputs
    set_input_delay {*}$link -min 0 $inputs
    set_output_delay {*}$link -max $link_budget $outputs
    set_output_delay {*}$link -min 0 $outputs
}

# Engine streams
set engine_budget 590
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core -max $engine_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $engine_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4-Lite register port, on the register clock
set register_budget 1060
set register [at_mean_arrival axil_clk]
set inputs [get_ports -filter "direction == input" s_axil_*]
set outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$register -max $register_budget $inputs
set_input_delay {*}$register -min 0 $inputs
set_output_delay {*}$register -max $register_budget $outputs
set_output_delay {*}$register -min 0 $outputs

# Scan ports: eight chains of each slice (six core, one per link clock),
# then seven core chains and one register chain of the top. The top's
# wires to a slice take 100 ps of the slice's half period.
for {set chain 0} {$chain < 40} {incr chain} {
    set local [expr {$chain % 8}]
    if {$chain >= 32} {
        set clock [expr {$local < 7 ? "core_clk" : "axil_clk"}]
        set budget [expr {$core_period / 2}]
    } elseif {$local < 6} {
        set clock core_clk
        set budget [expr {$core_period / 2 - 100}]
    } else {
        set clock link_clk[expr {2 * ($chain / 8) + $local - 6}]
        set budget [expr {$link_period / 2 - 100}]
    }
    set timing [at_mean_arrival $clock]
    set_input_delay {*}$timing -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$timing -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$timing -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$timing -min 0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets
set max_crossing $core_period

# Bound the raw core and register resets to the clears of both flops of
# their synchronizers to one core period, with no removal check. Both
# are asynchronous at the pins.
set reset_clears [get_pins {*_reset_sync.stage1*/RESETN *_reset_sync.rst_n*/RESETN}]
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n}] -to $reset_clears
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}] -to $reset_clears

# Bound the raw link resets to the slices alike. Each slice synchronizes
# its own in both of its domains.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports p*_link_rst_n]
set_false_path -hold -from [get_ports p*_link_rst_n]
