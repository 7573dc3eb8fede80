# rpm_slice functional mode

# Times in ps and loads in fF, the units of the ASAP7 Liberty.
set core_period 1176
set link_period 3200

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk0 -period $link_period [get_ports p0_link_clk]
create_clock -name link_clk1 -period $link_period [get_ports p1_link_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty 100 [get_clocks {link_clk0 link_clk1}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Hold scan enable low, because functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, because it is set only while the tester runs.
set_case_analysis 0 [get_ports test_mode]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Link ports, each on its own link clock
set link_budget 1320
foreach port {0 1} {
    set link [at_mean_arrival link_clk$port]
    set inputs [get_ports "p${port}_rx_data* p${port}_rx_valid p${port}_rx_sop p${port}_rx_eop p${port}_tx_ready"]
    set outputs [get_ports "p${port}_rx_ready p${port}_rx_credit p${port}_tx_data* p${port}_tx_valid p${port}_tx_sop p${port}_tx_eop"]
    set_input_delay {*}$link -max $link_budget $inputs
    set_input_delay {*}$link -min 0 $inputs
    set_output_delay {*}$link -max $link_budget $outputs
    set_output_delay {*}$link -min 0 $outputs
}

# Switch ports, configuration and the registered core reset
set switch_budget 588
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {sw_p* cfg_timeout* core_rst_n}]
set outputs [get_ports -filter "direction == output" sw_p*]
set_input_delay {*}$core -max $switch_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $switch_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Scan ports: chains 0 to 5 on the core clock, 6 and 7 on the link clocks
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < 6} {
        set clock core_clk
        set budget [expr {$core_period / 2}]
    } else {
        set clock link_clk[expr {$chain - 6}]
        set budget [expr {$link_period / 2}]
    }
    set timing [at_mean_arrival $clock]
    set_input_delay {*}$timing -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$timing -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$timing -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$timing -min 0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
set max_crossing $core_period
set sync_inputs [get_pins *_sync.stage1*/D]

# Bound the Gray pointers and counts, handshake states and the stretched
# core reset on their way into the link domains to one core period, with no
# hold check, because each ends at the first stage of a synchronizer.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

foreach port {0 1} {
    # Bound the link domain's Gray pointers, counts and handshake states on
    # their way into the core domain alike.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks link_clk$port] -to $sync_inputs
    set_false_path -hold -from [get_clocks link_clk$port] -to $sync_inputs

    # Bound the raw link reset to the clears of both flops of its
    # synchronizers in both domains alike, with no removal check. It is
    # asynchronous at the pin.
    set reset_clears [get_pins {*_reset_sync.stage1*/RESETN *_reset_sync.rst_n*/RESETN}]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_ports p${port}_link_rst_n] -to $reset_clears
    set_false_path -hold -from [get_ports p${port}_link_rst_n] -to $reset_clears
}

# Bound the end-of-packet and one-word flags of each rate FIFO to one core
# period, with no hold check. They are written a synchronizer delay before
# the other domain reads them, behind the Gray write pointer.
set flag_registers [get_cells *.flags*]
set flag_readers [get_cells {*.rd_eop$* *.rd_one$*}]
set_max_delay $max_crossing -ignore_clock_latency -from $flag_registers -to $flag_readers
set_false_path -hold -from $flag_registers -to $flag_readers
