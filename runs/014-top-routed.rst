Run 014: the top routed, with a Vt-swap ECO
===========================================

The top was rebuilt from synthesis on the final slice views with the SRAM
row on the 2.16 um grid (``make route-top``, flow at ``4ff2adb``), then
taken through a scripted ECO on the routed database (``5_3_eco``, flow at
``db30147``) to GDS. The slice views come from the slice rebuilt in this
run's build folder, which gave the same figures as run 011 (SS setup
+169.3 ps, FF hold +0.8 ps) and passes ``signoff`` again (27 checks).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS, SS / FF
     - grant loop at SS
   * - clock trees (core_clk flops 546.8 to 723.7 ps at SS)
     - -420.3 / -46,201.6 ps (one corner)
     - -752.2 ps
     - +363.2 ps
   * - repair after the trees
     - -60.9 / -64.0 ps
     - +12.7 / +8.4 ps
     - +238.7 ps
   * - global route and its repair (extra iterations, no overflow)
     - -199.2 / -1,647.2 ps
     - +17.6 / +2.4 ps
     - +202.4 ps
   * - detailed route, extracted
     - -221.4 / -1,358.3 ps
     - +4.8 / +2.7 ps
     - +198.2 ps
   * - ECO, 273 Vt swaps
     - -53.3 / -53.3 ps
     - +4.8 / +2.7 ps
     - +303.9 ps
   * - final report (``6_report``)
     - -49.6 / -49.6 ps
     - +9.8 / +3.2 ps
     - +303.9 ps

Global route used 16.3% of the resources (M2 25.5%, M3 16.8%, M4 21.4%,
M5 8.5%, M6 18.4%, M7 1.1%) with no overflow. The congestion map
(``runs/img/rpm_top_congestion.png``) leaves out the gcells over the
slices, whose abstracts block every layer up to M6: over the strip and the
channels the median gcell is at 54.1%, the 90th percentile at 88.9%, and
none is over 100%. The busiest gcells lie in front of the SRAMs' pin edges
and along the strip's south edge over the middle two slices (R9).

Detailed routing took 1 h 56 min at 8 threads and ended with no violation
after eight iterations (20,652, 3,759, 2,714, 170, 15, 12, 12, 0), with
443,175 um of wire and 519,605 vias. The final top has 42,554 cells
(1,923 clock tree, 6,658 hold buffers, 1,274 spares), 6,263.9 um2.

The ECO
-------

After extraction, setup at SS missed on 64 endpoints, and the grant loop
had 198.2 ps against its 250 ps reserve. The worst misses were inputs from
the engine stream, whose 590 ps budget leaves 586 ps of the period, through
hold buffers (HB4xp67) that drive long wires:

::

    s_axis_tdata[11] (in)      7.7 ps
    hold5886/Y (HB4xp67_R)   154.7 ps
    input3968/Y (BUFx2_L)     44.5 ps
    hold5887/Y (HB4xp67_R)   256.0 ps   19.7 fF, 343.7 ps slew
    _48008_/Y (AO21x1_R)     117.0 ps   -> u_dn_staging.main_data[11]

The ECO swaps each cell of a path within 10 ps of a miss, each cell of a
grant-loop path within 10 ps of its reserve, and each driver of a slew
miss to the next faster Vt of its footprint, and undoes any swap that
takes a hold path at FF below 5 ps; none had to be undone. 273 swaps took
setup from -221.4 to -53.3 ps with one endpoint left, the grant loop to
+303.9 ps, and the slew misses from 133 (worst 457.9 ps) to 10 (worst
372.1 ps at ``u_dn_switch.g_slice[0].u_slice_gate.u_icg/ENA``). The
routing is unchanged, since the flavours share their layout.

The endpoint left is ``u_dn_staging.main_data[24]``, from
``s_axis_tvalid``: every cell on it is already SLVT, and a NOR2x1 driving
10.7 fF takes 186 ps of it. Closing it needs a sizing ECO with rerouting,
which this run does not have.

Sign-off
--------

``make signoff-run-top`` at ``3cbf8b5``, both modes, after the slice's own
run had passed again in this build:

::

    SIGNOFF FAIL rpm_top (not signed off): 25 passed; failed: structure, slack, clocks, electrical
    fail setup/func/SS: -0.054189 ns (at least 0), s_axis_tvalid to u_dn_staging.main_data[24]$_DFFE_PP_/D; 1 of 15360 endpoints miss
    fail slew/func/SS: 10 pins over; worst u_dn_switch.g_slice[0].u_slice_gate.u_icg/ENA 0.3721 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.10178 ns (at most 0.0588), spare_c174_sdfhx1_3/CLK at 0.6888, mean 0.587; 2 of 334 port registers over
    fail slew/func/TT: 171.64 ps (at most 60), spare_c174_sdfhx1_3/CLK; 67 of 6546 pins over
    fail constant_output: 2 constant outputs not listed under [[allow]]: s_axil_bresp[0], s_axil_rresp[0]
    fail unread_input: 4 unread inputs not listed under [[allow]]: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]

drc (258 rules), lvs (0 opens of 43,836 nets, 0 shorts), routing, ir,
power, parasitics, corners, gatesim, equiv, crossings, levels and mutants
(93.3% of 30, 100% of 20 in control) pass. Hold is +3.2 ps at FF and
+5.4 ps at SS. The drop is 1.36% on VDD and 1.42% on VSS (8.9 mV, limit
1.5%), fed at the 40 M9 pin shapes, on 231.7 mW at SS: more than the four
slices' 4 x 46.7 mW, so the slices' current is counted (R10).

The register file answers OKAY or SLVERR only and decodes its registers
from address bits 11 to 2, so the structure failures are by design; they
are now listed under ``[[allow]]`` with those reasons, and ``signoff run
--only structure`` passes with them. The other misses stand in
``signoff/pending``. The full run has not been repeated with the
``[[allow]]`` entries.

The project's own checks on the same layout:

- ``make check-targets-top``: all pass (channels 4.176 um, SLVT 8.85%,
  spares 2.79% within 12.9 um, all 112 spare flops on leaves and in chains,
  signals on M2 to M7, completion to grant 5 cycles, grant loop +303.9 ps).
- ``make scan-shift-top``: 40 chains of 119 to 943 flops, through the four
  slices, shift 128 pattern bits intact.
- ``make clock-report-top``: core_clk at the top's registers 551.4 to
  739.1 ps at SS (spread 187.7 ps), at the slices' registers 513.2 to
  634.7 ps (92.4 ps within each), 225.9 ps over all 29,099 sinks.
- ``make flat-timing`` fails, as a miss: flat across the hierarchy, setup
  in func at SS is -137.1 ps, on paths into ``u_slice3`` whose slice model
  gives +129.2 ps, and hold at FF is -11.2 ps (func) and -8.3 ps (shift);
  the slice alone has +2.4 ps of hold, and -1.8 ps inside ``u_slice0``
  when timed flat. The slice models therefore overstate the slack into the
  slices by up to 266 ps, which the top's own figures do not show.
