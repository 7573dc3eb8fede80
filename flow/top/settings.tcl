# rpm_top flow settings

# Floorplan
set slice_channel 4.0
set band_height 5.0
set strip_height 60.0
set core_rows 4
set track_step 0.576
set row_height 0.270

# Macros
set downstream_pattern *dn_staging*
set tag_pattern *tag_table*
set upstream_pattern *up_staging*
set sram_halo 1.08
set sram_back_gap 1.152
set sram_pair_gap 20.736
# SRAM rows snap to 2.16 um, a multiple of both the row height (0.27) and
# the M4 pitch (0.048), so that every M4 pin of the SRAM lies on an M4
# track. Off that grid the pins lie 30 nm off track and the detailed
# router cannot reach some of them (DRT-0255, run 013).
set sram_y_grid 2.16
set tap_distance 25
set row_min_width 5.0

# Pins
set pin_layer M5
set pin_length 0.240
set pin_pitch 0.288
set control_span 24.0

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 2.16 1.50}
set m6_strap {0.288 0.096 4.32 1.504}
set m7_strap {0.544 0.544 10.8 4.0}
set m8_strap {1.6 1.6 10.6 2.0}
set m9_strap {1.6 1.6 10.8 2.0}
set slice_grid_halo 0.5

# Scan
set first_top_chain 32
set core_chains 7
set max_chain_length 1000
set sync_first_stage_pattern {*_sync.stage1*}
set scan_port_buffer BUFx2_ASAP7_75t_L
# Flops with an asynchronous clear stay out of the chains, since no scan
# flop of the kit has one: the reset synchronizers and the registered
# copies of the core reset that assert with them
set async_reset_flop_patterns {*_reset_sync.* slice_rst_n* rst_n*}
# Order the chains by clock leaf within windows of 64 flops of their
# placement order. Ordering whole domains cut the leaf changes from 4,526
# to 990 but added 11 mm of scan wire in the strip, and global routing
# then did not converge; windows of 64 leave 1,947 changes for 3.6 mm.
set scan_order_window 64

# Placement and reports
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set place_padding 1
set tie_separation 1.0
set setup_margin 10
set repair_utilization 70
set arbiter_pattern *arbiter*
set grant_loop_reserve 250
set grant_registers {*u_arbiter.grant_* *u_arbiter.eligible_q* *u_arbiter.after_last* *u_arbiter.pending_* *u_dn_staging.head_class*}
set credit_registers {*u_arbiter.request_credit* *u_arbiter.beat_credit* *u_arbiter.charge_*}
set tag_registers {*u_arbiter.candidate_* *u_arbiter.pool* *u_arbiter.pick_* *u_arbiter.use_slot* *u_arbiter.free_count*}

# Spares. The arbiter's round-robin pick (the pointer, the eligibility
# register and the granted port) gets clusters of its own, because the
# periodic-first change lands there. Each of them carries the whole mix
# (two gates of most kinds), since the change takes about a dozen NOR2 and
# nine AO22 gates, where a grid cluster holds one of each (run 032 reached
# five clusters, up to 12.5 um from the logic).
set spare_ratio 0.03
set spare_pitch 14.0
set spare_radius 15.0
set spare_spread 3.0
set spare_mix {NAND2x1 NOR2x1 INVx1 SDFHx1 AOI21x1 OAI21x1 AO22x1 NAND2x1 SDFHx1 NOR2x1 INVx1 AO22x1}
set spare_vt L
set spare_dense_patterns {*u_arbiter.after_last* *u_arbiter.eligible_q* *u_arbiter.grant_port*}
set spare_dense_clusters 6
set spare_dense_size 12

# Clock tree
set min_clock_layer M4
set clock_wire_layer M5
set macro_clock_pins {clk rclk wclk}
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 12
set clock_buffer_reach 20
# A register farther than this (um) from its leaf buffer goes to the
# nearest leaf of its own tree, when that leaf is at most half as far. The
# tree builder left one register 110 um from its leaf, whose clock pin then
# saw 87.4 ps of slew at TT against 60 ps (run 023), and four registers 32
# um from theirs, 91.6 ps at TT at global route (run 039).
set clock_sink_reach 25
# The core clock's delay buffers, which switch every cycle, are kept this
# far (um) below the core's top edge and padded by this many sites on each
# side. Run 023 stacked seven BUFx16f in the top row, where its VSS drop
# peaked at 1.52% against 1.5%.
set delay_buffer_edge 6
set delay_buffer_padding 20
# Each SRAM's own clock buffer, added before detailed routing. Its two
# clock pins take 50 fF, and a BUFx12 gave them 71.3 ps at TT at global
# route (run 039).
set sram_clock_buffer BUFx16f_ASAP7_75t_L
# Mean core_clk insertion inside the routed slice at SS, which its models
# carry in their arcs
set slice_insertion 364
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 20
set clock_delay_limit 60

# Repair after the clock tree, with the delay cells freed for hold alone.
# The resizer counts the slices and SRAMs into the core's utilization
# (about 83% at placement), so its limit is raised above that. The cells
# themselves take about a quarter of the strip and the band.
set tree_repair_utilization 90
set hold_margin 10
# Input ports get this much more hold margin (ps). Their hold against the
# clocks' mean arrival lost 33 ps from global route to sign-off at FF, and
# missed by 24.8 ps at TT, which the flow does not time (run 019). A margin
# of 40 ps put three HB4 cells on engine inputs, 380 ps at SS, and left
# setup at -110 ps, so the routed ECO round mends the rest on extracted
# parasitics.
set port_hold_margin 15
# Slew and capacitance repair aims this far (%) inside the limits, since
# the routed wires came out longer than the estimates and left slew misses
set slew_margin 20
set cap_margin 10
# Loads buffered at global route when their estimated slew exceeds these
# (ps), on two kinds of net whose routed slew exceeded the estimate by far
# more than the margin (run 023): the slice inputs (50 ps in the slice's
# views; 53.6 ps routed) and the scan-enable tree (320 ps at the cells;
# 340.2 ps at a clock gate's SE, whose driver's own slew was 33 ps). Both
# came out up to about 1.34 times the estimate, so these times 1.34 stay
# inside 50 and 320 ps.
set slice_pin_buffer_slew 36
set slice_pin_buffer BUFx4f_ASAP7_75t_R
set scan_enable_buffer_slew 230
set scan_enable_buffer BUFx8_ASAP7_75t_R
set hold_buffer_percent 30
# Hold cells of the LVT flavour alone. The resizer chose RVT ones, whose
# delay at SS is about twice that at FF, and put two or three HB4xp67_R on
# engine inputs (run 038: 394 ps at SS for about 60 ps needed at FF), since
# each port register and the register at the mean arrival that its budget
# counts from are on separate trees from the clock port, so that the
# derates act on the whole insertion. The LVT cells give about 40 ps at FF
# for 72 at SS, and finer steps.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Staging slot registers, clocked through their allocation clock gates,
# and the grant-loop registers that their short paths reach. Run 035
# read the slots 86.7 ps before those registers at FF, and hold repair
# then delayed the loop itself at the registers' inputs.
set slot_register_patterns {*u_dn_staging.g_port*.g_slot*.class_q* *u_dn_staging.g_port*.g_slot*.tag_q*}
set slot_endpoint_patterns {*u_dn_staging.head_class* *u_arbiter.grant_engine_tag*}
set slot_delay_cell HB4xp67_ASAP7_75t_L
set slot_delay_rounds 3

# Routing. With the chains ordered by leaf, global routing at an
# adjustment of 0.25 no longer converged (over 50 extra iterations, clock
# rules dropped), while 0.20 converged in 11. M7 carries under 1% of the
# demand, so the overflow lies in the channels, not in the layer budget.
set route_adjustment 0.20
set route_iterations 64

# Fill in each Vt flavour, since a filler must match the implant of its
# neighbours
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pictures
set image_width 1200

# Setup ECO on the routed top: rounds of Vt swaps on the paths that miss
# setup at SS, and the hold slack at FF below which a swap is undone (ps)
set eco_rounds 6
# Rounds of the same ECO one corner a session (5_3_corner.tcl), as
# sign-off times the corners
set corner_rounds 4
# Hold margin (ps) at FF, in that ECO, of a path from a slice's output,
# read by the slice's timing model. Flat timing read those paths 6.5 to
# 10.9 ps worse than the models at FF (run 041: u_slice1, 9.2 ps by the
# model and -1.7 ps flat).
set slice_out_hold_margin 15
# Sign-off's limit of the clock slew at register and macro clock pins,
# judged at TT for ASAP7, and the routed ECO's margin below it
set clock_pin_slew_limit 60
set clock_pin_slew_margin 2
set eco_hold_guard 5
# Sign-off's port skew limit (% of the period, at every corner) and the
# routed ECO's margin below it (ps)
set port_skew_target_pct 5
set port_skew_margin 3

# Slew ECO on the routed database (5_5_slew, slew_eco.tcl). The limits are
# the slice views' 50 ps on their inputs, the SRAM views' 227 ps and the
# cell libraries' 320 ps, each with its margin (%). A net with a load
# within the margin of its limit at any corner on the routed parasitics
# has all its loads split into clusters of at most this many, each behind
# a buffer. Run 025's routed scan-enable nets of 43 to 70 loads, each on
# one BUFx24, reached 335 ps. A slice input is buffered only over its
# limit: run 041's buffers ahead of eight slice inputs at 47.4 to 49.3 ps,
# moved up to 29 um to clear their pins, left three of them at 54.2 to
# 74.4 ps, and sign-off had passed all eight unbuffered (run 040).
set slew_eco_limits {rpm_slice 50 0 fake* 227 6 * 320 6}
set slew_eco_cluster 12
set slew_eco_buffer BUFx4f_ASAP7_75t_R
# A new buffer whose pins lie under other nets' wires is moved to the
# nearest place within this radius (um) where they are clear
set slew_eco_clear_radius 20

# Router iterations of a held route round (flow/b0/held_2_route.tcl).
# Violations left after them give their held nets back to the router for
# the next round. On the top's slew ECO (run 027), the second round still
# had one short between two given-back nets after 24 iterations.
set held_route_iterations 48
