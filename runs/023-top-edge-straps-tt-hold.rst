Run 023: the top with an M8 pair on its top edge and hold repaired at TT
=========================================================================

The top was built again on run 020's slice views (``make route-top``, 12
threads), from the power grid on at ``2bfeeef`` and from the repair after
the tree on at ``b091998``. Run 021 was stopped in its detailed route for
it. Beside it, B0's slice patch was routed at three threads.

What changed
------------

- **M8 straps at a 10.6 um pitch** (``m8_strap``). At 10.8 um the last of
  25 pairs ended at y = 266.3 um, 6.4 um below the core's top edge, and run
  019's VSS drop peaked in the rows above it (1.84% at
  ``delaybuf_115_core_clk``, y = 272.7 um), which reached M8 only over the
  sparse M7 straps. At 10.6 um there are 26 pairs and the last lies at
  267.3 to 272.1 um. A separate pair along the edge was tried first:
  pdngen dropped its ground strap 0.72 um from the regular pair's power
  strap, and placed the power strap only.
- **Stage hashes.** The stage hash took a setting's name up to its first
  digit, so ``$m8_strap`` hashed as ``m`` and a new pitch reran nothing:
  the first start of this run went straight to detailed routing and was
  stopped. The pattern now takes digits and braces. Of the slice's stage
  hashes, only ``2_4_pdn`` changed under the new pattern; run 020's build
  had the same settings, so its hash files were brought up to date with
  their dates kept.
- **Hold at TT.** Sign-off checks hold at TT and FF; the flow repaired at
  SS and FF. On this run's tree the worst hold before repair was -152.1
  ps at TT against -140.1 ps at FF, and run 019 missed hold by 24.8 ps at
  TT. The repair stages (``4_2``, ``5_1``) and the routed ECOs (``5_3``,
  ``5_4``) now load SS, TT and FF, and the routed ECO's hold step slows
  the data path of a miss at TT or FF.

Before routing
--------------

::

    core_clk    6427 flops, insertion 571.7 to 719.8 ps, mean 658.5, spread 148.1
    axil_clk     120 flops, insertion 668.6 to 681.5 ps, mean 673.1, spread 12.9

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 023
   * - setup WNS at SS after global route's repair
     - -6.5 ps (TNS -16.0)
     - -0.5 ps (TNS -0.9)
   * - hold WNS after global route's repair
     - +10.0 ps at FF (TT not timed)
     - +10.2 ps SS, +12.1 ps TT, +10.0 ps FF
   * - hold buffers at global route
     - 4,735
     - 4,925 (scan 1,661, functional 2,758, SRAM 222, slice pin 284)
   * - cells at global route
     - 42,368
     - 42,548, 6,384.1 um2
   * - global route overflow
     - 0
     - 0 (510,318 um)
   * - grant loop at global route
     - +198.5 ps
     - +198.5 ps

Detailed route
--------------

Ten iterations at 12 threads, 4 h 22 min (the slice's B0 route ran beside
it at three), ending clean:

::

    iteration 0: 21,288 violations      iteration 5: 35
    iteration 1:  4,107                 iteration 6: 35
    iteration 2:  3,229                 iteration 7: 1
    iteration 3:    275                 iteration 8: 1
    iteration 4:     30                 iteration 9: 0

Iterations 5 and 6 ran nearly on one thread (cpu time about equal to
elapsed, 15 and 39 minutes) on 35 violations, spacing and shorts on M2 to
M5.

Routed ECO (``5_3_eco``, extracted, SS, TT and FF)
--------------------------------------------------

::

    routed     SS   setup  -2.2 (TNS -2.2)  hold 19.1
    routed     TT   setup 187.1             hold 12.9
    routed     FF   setup 266.2             hold  3.7
    round 1: 18 setup misses at SS, 11 slew drivers, 105 cells swapped, 0 swaps undone for hold at TT or FF
    hold round 1: 0 hold misses at TT or FF, 0 cells slowed, 0 undone for setup at SS
    eco        SS   setup  13.2             hold 19.1
    eco        TT   setup 187.0             hold 12.9
    eco        FF   setup 266.1             hold  3.7
    grant loop slack 198.2 ps at SS at routed, 265.6 ps after the swaps, against the 250 ps reserve

No hold miss was left at TT or FF after routing, against run 019's -24.8 ps
at TT and -23.5 ps at FF in sign-off. Eleven slew misses at SS remain, which
a threshold-voltage swap cannot mend:

::

    u_dn_switch.g_slice[0].u_slice_gate.u_icg/SE  320.0  340.2  -20.2
    u_slice2/sw_p0_dn_data[21]                     50.0   53.6   -3.6
    ... nine more slice inputs from 50.5 to 53.3 ps against 50 ps

They need buffers on the routed top, that is the ECO round with rerouting
(``5_4_eco``), which costs about a first detailed route.

Final report (``6_report``, SS and FF)
--------------------------------------

::

    final      SS   setup   9.9 (TNS 0)  hold 19.1
    final      FF   setup 262.0           hold  3.7
    core_clk    6427 flops, insertion 564.0 to 720.5 ps, mean 652.1, spread 156.4
    axil_clk     120 flops, insertion 640.8 to 653.6 ps, mean 644.0, spread 12.8
    final: 42548 cells (1942 clock tree, 4925 hold buffers, 4551 other buffers, 1267 spares), 10 macros, 6384.1 um2 of cells
    grant loop slack 265.6 ps at SS at final, against the 250 ps reserve

The core clock's spread is 156.4 ps routed, 6.4 ps over the plan's 150 ps
target (148.1 ps after the tree).

Flat timing (``make flat-timing``, fails)
----------------------------------------

::

    mode   view                          setup WNS  setup TNS  hold WNS   hold TNS
    func   rpm_top, slice models               9.9        0.0       3.7        0.0
    shift  rpm_top, slice models            1058.9        0.0       3.7        0.0
    Worst slack across each slice boundary, model then flat (ps)
    mode   instance         into setup         into hold
    func   u_slice0     121.8    107.5     22.6     -9.3
    func   u_slice1     171.0    150.8     33.6      2.0
    func   u_slice2     113.2     88.0     37.7      7.5
    func   u_slice3      20.7     -4.0     23.0     -9.9
    FAIL: func rpm_top flat setup WNS -4.0 ps at SS
    FAIL: func rpm_top flat hold WNS -9.9 ps at FF
    FAIL: shift rpm_top flat hold WNS -9.9 ps at FF

The input port paths now pass flat as well (func hold into the ports
+12.6 ps, against -26.4 ps flat in run 019). What fails are paths into the
slices, where the models read 14 to 32 ps better than flat, in setup as in
hold. That is the gap that run 024 traced to the models leaving out the
slice's derates (up to 32.1 ps an arc); this run was built on models
without them.

Static drop (from sign-off's ``ir`` logs of this layout)
-------------------------------------------------------

::

    VSS  Percentage drop  : 1.52 %   (run 019: 1.84 %)
    VDD  Percentage drop  : 1.43 %   (run 019: 1.50 %)
    worst VSS points: delaybuf_100_core_clk  (219.078, 272.700)  9.6 mV
                      spare_c172_sdfhx1_3    (217.809, 272.700)  9.5 mV
                      delaybuf_101_core_clk  (220.266, 272.700)  9.4 mV
                      delaybuf_102_core_clk  (216.540, 272.700)  9.3 mV

The M8 pair on the top edge took the VSS drop from 1.84% to 1.52%, still
0.02 points over the 1.5% share. The six points above 8.5 mV all lie in
the top row between x = 216 and 221 um, where the tree builder stacked the
core clock's BUFx16f delay buffers by the clock's entry; their current, not
the grid's reach, now sets the peak. Spreading those buffers along the edge
is the next step.

Sign-off
--------

``signoff run signoff/rpm_top.toml --record -j 10`` (1 h 5 min): 25
passed, DRC, LVS, routing, hold, setup, equivalence, gate simulation and
mutants among them. ``slack`` failed only on the pending hold row, which
nothing failed any more and which was then removed. Open, on their
pending rows:

::

    fail slew/func/SS: 11 pins over; worst u_slice2/sw_p0_dn_data[21] 0.0536 ns (at most 0.05)
    fail slew/func/FF: worst u_dn_switch.g_slice[0].u_slice_gate.u_icg/SE 0.3402 ns (at most 0.32)
    fail drop/VSS: 1.5246 % (at most 1.5), 9.61 mV at delaybuf_100_core_clk (219.078, 272.7)
    fail slew/func/TT: 87.387 ps (at most 60), u_dn_switch.header_tag[5]$_DFF_P_/CLK; 1 of 6547 pins over

Project checks
--------------

- ``make check-targets-top``: 10 passed, 0 failed (spares 2.78% within
  12.9 um, all 113 spare flops on leaves and in whole chains, grant loop
  +265.6 ps, completion to grant 5 cycles, SLVT 9.12%).
- ``make clock-report-top``: PASS, every clock reaches its sinks within
  the slew limit.
- ``make scan-shift-top``: passes on this layout.
- ``make images-top``: the placed and routed pictures in ``runs/img`` are
  this run's.

Not run yet
-----------

The top's views and hand-off were not
written from this layout.
