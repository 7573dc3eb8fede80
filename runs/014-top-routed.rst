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
