# rpm_slice flow settings

# Floorplan
set target_utilization 0.56
set aspect_ratio 2.0
set core_margin 1.08
set width_grid 0.432
set height_grid 0.54
# Cell area added after the scan netlist by the clock tree, hold buffers and
# timing repair. The closing notes saw 8 to 24% on ASAP7, so the middle is used.
set repair_growth 0.15

# Macros
set macro_port_regex {port_?([01])}
set macro_halo 2.16
set fifo_south_offset 10.8
set macro_y_grid 2.16
# Stand the Rx buffers one grid step above the Tx buffers. The RAM's
# lowest pin lies 48 nm above its edge, closer than the M4 spacing to the
# obstruction of a RAM abutting below (two routing violations when they
# touched).
set buffer_gap 2.16

# Taps
set tap_distance 25

# Pins
set north_pin_layers {M3 M5}
set south_pin_layers {M5}
set pin_corner_keepout 2.0
set pin_depth 0.2

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.5
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 1.5

# Placement
set place_density 0.64
set place_padding 1
set tie_separation 1.0
set setup_margin 10
set repair_utilization 70
set min_routing_layer M2
set max_routing_layer M6

# Spares
set spare_ratio 0.03
set spare_pitch 14.0
set spare_radius 15.0
set spare_spread 3.0
set spare_mix {NAND2x1 NOR2x1 INVx1 SDFHx1 AOI21x1 OAI21x1 AO22x1 NAND2x1 SDFHx1 NOR2x1 INVx1 AO22x1}
set spare_vt L
set spare_dense_patterns {*u_rx_link.rx_credit* *u_rx_link.alloc_*}
set spare_dense_clusters 2

# Scan
set core_chains 6
set max_chain_length 1000
set sync_first_stage_pattern {*_sync.stage1*}
set scan_port_buffer BUFx2_ASAP7_75t_L
# Flops with an asynchronous clear stay out of the chains, since no scan
# flop of the kit has one: the reset synchronizers and the registered
# copies of the core reset that assert with them
set async_reset_flop_patterns {*_reset_sync.* core_reset_n*}
# Order each domain's chains by clock leaf as a whole after the tree
set scan_order_window 0

# Clock tree
set min_clock_layer M4
set clock_wire_layer M5
set macro_clock_pins {clk rclk wclk}
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 12
set clock_buffer_reach 20

# Repair after the clock tree. The link clocks' 100 ps of hold
# uncertainty needs about 100 ps on every link path, so the kit's delay
# cells are freed for hold repair alone. The margin is 15 ps, because hold
# inside the slice read up to 4.2 ps worse timed flat in the top than
# alone, and 10 ps left only 0.7 ps at FF after extraction.
set hold_margin 15
# Slew and capacitance repair aims this far (%) inside the limits, since
# the routed wires came out longer than the estimates and left slew misses
set slew_margin 20
# Sign-off's limit of the clock slew at register and macro clock pins,
# judged at TT for ASAP7, and the routed ECO's margin below it. The ECO's
# extraction read the same 60.69 ps as sign-off at run 036's worst pin; an
# SLVT leaf buffer brought it to 57.3 ps, short of a 3 ps margin.
set clock_pin_slew_limit 60
set clock_pin_slew_margin 2
set cap_margin 10
set hold_buffer_percent 30
# Port registers clocked later than this share of the period (%) after
# their clock's mean get faster clock buffers. Sign-off allows 5%.
set port_skew_target_pct 4
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Views. The top's repair holds the slew at each slice input to this
# limit (ps), about three times the edge of the SDC's driving cell, at
# which the model's arcs were taken.
set slice_input_slew_limit 50

# Routing
set route_adjustment 0.25
set image_width 800
set route_iterations 64

# Fill
# Fill in each Vt flavour, since a filler must match the implant of its
# neighbours
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Router iterations of a held route round (flow/b0/held_2_route.tcl).
# Violations left after them give their held nets back to the router for
# the next round; on the B0 slice's second round 24 violations cleared in
# about 20 iterations.
set held_route_iterations 24
