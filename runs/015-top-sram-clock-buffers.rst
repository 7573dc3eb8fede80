Run 015: own clock buffers for the top's SRAMs
==============================================

Run 014 left the top with 67 register clock pins over the 60 ps clock
slew limit at TT (worst 171.6 ps at ``spare_c174_sdfhx1_3/CLK``) and two
spare flops too late for the core clock's port skew. Reading the routed
nets at TT showed the cause. The clock tree stage hangs each SRAM's clock
pins on the nearest register leaf, and each pin is 25 fF, so five BUFx8
leaves drove 60 to 120 fF:

::

    Net clknet_leaf_43_core_clk_regs
     Pin capacitance: 106.0-107.9
     Wire capacitance: 10.4-10.4
     u_tag_table.u_header.u_macro/rclk input (fakeregfile_128x64) 25.0
     u_tag_table.u_header.u_macro/wclk input (fakeregfile_128x64) 25.0
     u_up_staging.u_buffer_hi.u_macro/rclk input (fakeregfile_128x64) 25.0
     u_up_staging.u_buffer_hi.u_macro/wclk input (fakeregfile_128x64) 25.0

The seven other pins over the limit hung on
``clknet_4_4_0_u_up_staging.output_clk``, whose BUFx12 stood 27 um from
its registers beside the tree builder's dummy load, with 21.9 fF of wire.

Mending the routed database failed
----------------------------------

A first stage on the routed database added the six SRAM buffers, moved the
far leaf and rerouted the 17 touched nets. The router's ECO pass reached
2,120 violations at 80% of its first iteration and then stopped on a net
that had not been touched:

::

    rerouting 17 nets
        Completing 80% with 2120 violations.
    [ERROR DRT-1231] Pin u_regfile.g_port\[2\].g_counter\[5\].g_byte\[1\].byte_q\[7\]$_DFF_P_/SE does not have access point

A repair on the extracted database (``repair_design``, ``repair_timing``
for setup and hold) was tried in a session of its own on run 014's routed
top. It needed only 2 slew buffers, 2 resized cells and 2 hold buffers,
but it could not be routed for the same reason, so neither stage was
kept.

The fix
-------

The new stage ``4_3_clock``, between the repair after the trees and
global routing, gives each SRAM a BUFx12 of its own, fed from the net that
feeds its old leaf buffer, and moves each register leaf whose registers'
centre lies more than 20 um from it to that centre, with its dummy loads.
It added 6 buffers and moved 9 leaves (the five ``output_clk`` leaves, a
spare clock leaf and three ``center_clk`` leaves). The global route stage
then repairs what this shifts, and the rest of the flow is unchanged.

The SRAMs' clock arrival at global route moved from +38.6 to +119.1 ps
above the flops' mean to +22.0 to +56.1 ps.

Figures
-------

The flow at ``7c99d43``, 8 threads, slice views of run 014:

.. list-table::
   :header-rows: 1

   * - stage
     - run 014, setup WNS / TNS at SS
     - run 015, setup WNS / TNS at SS
     - run 015, hold SS / FF
     - run 015, grant loop
   * - global route and its repair
     - -199.2 / -1,647.2 ps
     - -43.8 / -877.9 ps
     - +8.0 / +6.6 ps
     - +209.3 ps
   * - detailed route, extracted
     - -221.4 / -1,358.3 ps
     - -23.2 / -223.9 ps
     - +18.7 / +6.9 ps
     - +213.8 ps
   * - ECO (Vt swaps)
     - -53.3 / -53.3 ps (273 swaps)
     - +11.5 / 0 ps (168 swaps)
     - +18.7 / +6.9 ps
     - +289.6 ps
   * - final report (``6_report``)
     - -49.6 / -49.6 ps
     - +10.9 / 0 ps
     - +15.9 / +6.9 ps
     - +289.6 ps

Detailed routing took 1 h 56 min again and ended with no violation after
eight iterations (20,894, 3,699, 2,502, 159, 55, 7, 7, 0), with 518,092
vias. The final top has 42,311 cells (1,929 clock tree, 6,414 hold
buffers, 1,274 spares), 6,239.8 um2.

What is left
------------

The Vt swaps leave 11 nets over the 320 ps slew limit at SS in the
flow's own extraction (worst 466.6 ps at ``_47312_/B``, against 10 and
372.1 ps in run 014), all with their drivers at SLVT. They need sizing or
buffering, which only the global route stage can give them now, since the
router cannot mend the routed database.

Sign-off
--------

``make signoff-run-top`` at ``5120ffe`` (flow as at ``7c99d43``), both
modes:

::

    SIGNOFF FAIL rpm_top (not signed off): 26 passed; failed: slack, clocks; open: electrical
    fail pending/setup/func/SS: nothing fails under the pending row rpm_top:slack:setup/func/SS: remove the row
    fail pending/port_skew/*: nothing fails under the pending row rpm_top:clocks:port_skew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row rpm_top:clocks:slew/*: remove the row
    fail slew/func/SS: 25 pins over; worst _47312_/B 0.4666 ns (at most 0.32), _54887_/A2 0.4178 ns (at most 0.32)

Slack and clocks fail only on the rows of run 014's misses, which this
layout no longer has. The rows are taken out of ``signoff/pending``, and
the full run has not been repeated since. The one miss left is slew:

.. list-table::
   :header-rows: 1

   * - check
     - run 014
     - run 015
   * - setup at SS
     - -54.2 ps, 1 endpoint
     - +11.1 ps
   * - hold at FF, both modes
     - +3.2 ps
     - +6.9 ps
   * - clock pin slew at TT
     - 171.6 ps, 67 pins over 60 ps
     - 43.0 ps, none over
   * - core_clk port skew at SS
     - 101.8 ps, 2 of 334 over 58.8 ps
     - 30.2 ps, none over
   * - slew at SS
     - 10 pins, worst 372.1 ps
     - 25 pins, worst 466.6 ps (7 at TT, 6 at FF)
   * - IR drop
     - 1.42%
     - 1.47%
   * - mutants
     - 93.3%
     - 96.7% (29 of 30, with the new ``link_cases`` case)

drc, lvs (0 opens of 43,593 nets, 0 shorts), routing, ir, power,
gatesim, equiv, crossings, structure, levels and mutants pass. The project's
own checks on this layout: ``make check-targets-top`` passes all ten
(SLVT 8.84%, spares 2.81% within 12.9 um, channels 4.176 um, grant loop
+289.6 ps), and ``make scan-shift-top`` shifts 128 pattern bits through
all 40 chains intact.

``make flat-timing`` fails, as a miss: setup in func at SS is -312.0 ps
flat against +11.2 ps on the slice models, all into ``u_slice2`` and
``u_slice3``, and hold at FF is -4.8 ps (func) and -3.3 ps (shift). The
worst paths end on the slices' ``timeout`` registers through their
``cfg_timeout`` inputs, which the top drives from one buffer to three
slices. Read flat, that net (70 fF from a BUFx3 in run 014) reaches 867 ps
of slew at the far slice's first cell, and the top's own sign-off does not
see it, because the slice models set no slew limit on their inputs and the
top's SDC sets none on the slice pins. A slew limit there lets the repair
buffer these nets, and rebuilds the top from its floorplan.
