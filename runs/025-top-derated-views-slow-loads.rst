Run 025: the top on derated slice views, with slow loads buffered at global route
===================================================================================

The slice's timing views were written again from run 020's layout with the
derate step of run 024 (``make views-slice``, one corner a session), and
the top was built on them from global placement on (``make route-top``, 12
threads, flow at ``afb77e9``). The slice's layout and its sign-off (run
020) are unchanged. Beside it, B0's slice patch was routed at three threads
(see the B0 section below).

Slice views with the derates
----------------------------

Each corner's ``6_timing_model`` log::

    SS: model derates: 798 setup and hold arcs, 1596 figures moved, at most 60.1 ps; 8 under set_max_delay moved by the difference alone
    TT: model derates: 798 setup and hold arcs, 1596 figures moved, at most 41.9 ps; 8 under set_max_delay moved by the difference alone
    FF: model derates: 798 setup and hold arcs, 1596 figures moved, at most 32.1 ps; 8 under set_max_delay moved by the difference alone

The top's global placement reads the SS view, so the top ran again from
``3_1_gpl``.

What changed in the top's flow, and why
---------------------------------------

Each change answers a miss of run 023's sign-off, read on run 023's
database before this run:

- **Far clock sinks** (``4_1_cts``, ``clock_sink_reach`` 60 um). The
  register ``u_dn_switch.header_tag[5]`` at (295.4, 233.3) um hung on a
  leaf of ``u_dn_switch.center_clk`` whose buffer stood at (189.6, 238.4)
  um, 110 um away, as the tree builder left it (the same in ``4_1_cts``,
  ``4_2_repair`` and ``4_3_clock``); its clock pin saw 87.4 ps of slew at
  TT against 60 ps. A sink farther than 60 um from its leaf buffer now
  goes to the nearest leaf of the same tree (the first driver up the net
  that is not a tree buffer, so a register stays behind its own clock
  gate) when that leaf is at most half as far. On run 023's tree this
  moved that one register; on this run's tree no sink was that far.
- **The core clock's delay buffers** (``4_1_cts``, ``delay_buffer_edge``
  6 um, ``delay_buffer_padding`` 20 sites). Run 023's VSS drop peaked at
  ``delaybuf_100_core_clk`` (219.1, 272.7) um, where seven BUFx16f delay
  buffers, which switch every cycle, stood side by side in the top row
  (213.6 to 222.1 um). They are now moved 6 um below the core's top edge
  and padded before legalization. On run 023's tree the legalizer put five
  of seven back into the top row, but 3.4 to 4.7 um apart instead of
  1.2 um.
- **Slow loads** (``5_1_grt``, ``buffer_slow_loads`` in ``corners.tcl``).
  Ten slice inputs (up to 53.6 ps against the views' 50 ps) and the
  ``SE`` pin of ``u_dn_switch.g_slice[0].u_slice_gate.u_icg`` (340.2 ps
  against 320 ps at FF, 50 um from a BUFx24 whose own output slew was
  33 ps) routed over their limits at about 1.34 times what global
  routing's repair had allowed them (20% margin). OpenSTA takes no slew
  limit on a pin (``set_max_transition`` on a pin stops with STA-0100),
  so repair cannot aim at these nets alone. After global route's last
  repair, each slice input whose estimated slew exceeds 36 ps, and each
  load on the ``scan_en`` and ``test_mode`` buffer trees over 230 ps, gets
  a buffer at its loads' centre (the loads over the limit on one net share
  one). On run 023's extracted parasitics, with the sign-off limits (50
  and 320 ps), the step finds exactly sign-off's eleven pins.

Before routing
--------------

::

    core_clk    6427 flops, insertion 570.9 to 759.4 ps, mean 658.3, spread 188.5
    axil_clk     119 flops, insertion 671.1 to 686.0 ps, mean 674.3, spread 14.9

The core clock's spread is 188.5 ps after the tree (run 023: 148.1 ps,
plan 150 ps). Four registers lie after 725 ps, three on
``clknet_leaf_44_core_clk_regs`` and one on ``clknet_leaf_25_core_clk_regs``,
all within 25 um of their leaf buffer; the latest is the spare flop
``spare_c178_sdfhx1_3``, whose leaf buffer (BUFx8) takes 99.2 ps. That
leaf also carries the read and write clock pins of two SRAMs
(``u_tag_table.u_header`` and ``u_up_staging.u_buffer_hi``, 25 fF each,
105 of its 112 fF), which ``4_1_cts`` hangs on the nearest register leaf;
``4_3_clock`` later gives each SRAM a clock buffer of its own, so this is
not yet the routed spread. The tree builder gave this run 123 delay
buffers (run 023: 118), before any of the steps above acted, so the tree
itself differs from run 023's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
     - run 025
   * - after the tree, SS setup / hold WNS
     - -44.5 / -174.8 ps
     - -31.8 / -230.8 ps
   * - after repair (``4_2``), setup WNS at SS
     - -43.4 ps
     - -72.0 ps (TNS -439.7)
   * - after repair (``4_2``), hold WNS SS / TT / FF
     - -13.8 / -23.3 / -27.7 ps
     - +10.1 / +12.9 / +9.6 ps
   * - grant loop after repair (``4_2``)
     - 221.8 ps
     - 217.4 ps
   * - global route, extra iterations to no overflow
     - 11
     - 9
   * - after global route's repair, setup WNS at SS
     - -0.5 ps (TNS -0.9)
     - -7.4 ps (TNS -16.4)
   * - after global route's repair, hold WNS SS / TT / FF
     - +10.2 / +12.1 / +10.0 ps
     - +10.2 / +13.4 / +3.9 ps
   * - slow loads buffered at global route
     - (no such step)
     - 332 slice inputs, 11 test-tree nets
   * - hold buffers at global route
     - 4,925 (scan 1,661, functional 2,758, SRAM 222, slice pin 284)
     - 5,018 (scan 1,648, functional 3,013, SRAM 212, slice pin 145)
   * - cells at global route
     - 42,548, 6,384.1 um2
     - 43,048, 6,443.9 um2
   * - grant loop at global route
     - 198.5 ps
     - 228.3 ps

The slow-load step buffered 332 slice inputs, far more than the ten that
missed in run 023: at global route the estimate of many slice inputs lies
between 36 and 40 ps, which the 20% margin allowed. FF hold fell from about
+10 to +3.9 ps after it, since it comes after the last hold repair; it
stays positive.

Routing and the routed ECO
--------------------------

Detailed routing ran from 19:33 to 23:59 on 12 threads (4 h 26 min; run
023: 4 h 22 min), eight iterations, ending with no violation::

    violations by iteration: 20009 4216 3154 254 92 20 20 0

The routed Vt-swap ECO (``5_3_eco``) on the flow's extraction::

    routed     SS           -23.6      -55.3        7.3        0.0
    routed     TT           174.5        0.0       12.8        0.0
    routed     FF           264.4        0.0        5.1        0.0
    round 1: 33 setup misses at SS, 3 slew drivers, 203 cells swapped, 20 swaps undone for hold at TT or FF
    round 2: 0 setup misses at SS, 3 slew drivers, 1 cells swapped, 0 swaps undone for hold at TT or FF
    eco        SS            10.2        0.0        7.3        0.0
    eco        TT           186.3        0.0       12.8        0.0
    eco        FF           271.7        0.0        5.1        0.0

The final report (``6_report``, SS and FF)::

    final      SS            17.6        0.0        7.3        0.0
    final      FF           282.5        0.0        5.1        0.0
    core_clk    6427 flops, insertion 567.4 to 720.0 ps, mean 649.8, spread 152.5
    axil_clk     119 flops, insertion 638.8 to 658.0 ps, mean 643.0, spread 19.2
    grant loop into the grant              348.8 ps

.. list-table::
   :header-rows: 1

   * - figure (flow's report)
     - run 023
     - run 025
   * - setup WNS at SS, final
     - +9.9 ps
     - +17.6 ps
   * - hold WNS after the routed ECO, SS / TT / FF
     - +12.9 ps at TT, +3.7 ps at FF
     - +7.3 / +12.8 / +5.1 ps
   * - grant loop after the routed ECO
     - 265.6 ps
     - 348.8 ps
   * - core clock spread, final (plan 150 ps)
     - 156.4 ps
     - 152.5 ps
   * - slice inputs over 50 ps at SS
     - 10 (up to 53.6 ps)
     - 1 (``u_slice3/sw_p1_dn_data[101]``, 50.9 ps)
   * - scan-enable tree pins over 320 ps
     - 1 (340.2 ps at FF, sign-off)
     - 33 (up to 335.4 ps, ``u_dn_staging.g_port[4]`` beats registers' ``SE``)
   * - cells, area
     - 42,548, 6,384.1 um2
     - 43,048, 6,443.9 um2

The slice inputs over their limit fell from ten to one, but the
scan-enable tree came out worse: its routed slews exceed the global
route's estimate by more than the 1.34 that the 230 ps threshold assumed.
The misses sit on the staging buffers' ``beats_q`` registers and on the
repair buffer ``wire9171`` that feeds some of them. In run 023 that tree
was a chain of repair buffers each driving 50 to 70 loads over long
wires (the ``SE`` miss's driver chain); whether this run's tree has the
same form was not read. Sign-off was not run on this
layout: it takes over an hour and did not fit before the session ended.
So the clock pin slew at TT and the VSS drop are not known for this run.

Flat timing
-----------

``make flat-timing`` on this layout (routed, extracted parasitics, setup at
SS and hold at FF) passes in both modes::

    mode   view                          setup WNS  setup TNS  hold WNS   hold TNS
    func   rpm_slice alone                    97.3        0.0       7.0        0.0
    func   rpm_top, slice models              17.6        0.0       5.2        0.0
    func   rpm_top flat                       17.6        0.0       0.2        0.0
    shift  rpm_slice alone                   449.6        0.0       6.3        0.0
    shift  rpm_top, slice models            1055.6        0.0       6.8        0.0
    shift  rpm_top flat                      449.6        0.0       0.2        0.0
    PASS: slice, model, flat timing meets setup at SS and hold at FF in func, shift

Run 023 missed by -4.0 ps setup and -9.9 ps hold. Into the slices the
derated models now read setup within 10 to 17 ps of flat (pessimistic on
the model side for ``u_slice0`` to ``u_slice3``: 86.2 against 103.2 ps,
for example), but hold still 16 to 19 ps better than flat (``u_slice3``:
19.4 against 0.2 ps), so the models do not yet bound hold, and the flat
margin is 0.2 ps.

B0's slice route beside it
--------------------------

The slice's patch route ran again from the patched database with the nets
of the five pins that had stopped the earlier attempts (DRT-1231) unrouted
from the start (``reports/eco_blocked_pins``), and no second route in one
session (see ``doc/b0_patch.rst``).

Sign-off
--------

``signoff run signoff/rpm_top.toml --record -j 10`` on this layout, at
``644f735`` (1 h 9 min; drc alone 17 min of it)::

    SIGNOFF FAIL rpm_top (not signed off): 26 passed; failed: ir, clocks; open: electrical

``ir`` and ``clocks`` failed only on their pending rows, since nothing
under them fails any more: run 023's misses are closed on this layout.

.. list-table::
   :header-rows: 1

   * - item
     - run 023
     - run 025
   * - clock pin slew at TT (limit 60 ps)
     - 87.4 ps (``u_dn_switch.header_tag[5]``)
     - 39.1 ps (``spare_c36_sdfhx1_3/CLK``), 0 of 6,546 over
   * - drop VDD / VSS (limit 1.5%)
     - 1.43% / 1.52%
     - 1.31% / 1.30%, both at ``u_slice0`` (55.5, 108.0) um
   * - setup WNS func SS
     - +9.9 ps
     - +17.6 ps
   * - hold WNS func SS / TT / FF
     -
     - +7.3 / +12.8 / +5.1 ps (FF: ``scan_in[30]`` to ``u_slice3/scan_in[6]``)
   * - port skew core_clk SS (limit 58.8 ps)
     -
     - 38.5 ps
   * - slew (electrical), func and shift
     - 11 pins over at SS
     - SS: 1 (``u_slice3/sw_p1_dn_data[101]`` 50.9 ps); FF: 33 (``SE`` of ``u_dn_staging.g_port[4]`` beats registers up to 335.4 ps)
   * - routing, DRC, LVS
     - pass
     - pass (0 violations, 258 rules)

The two pending rows for clock slew and VSS drop are removed. The slew
misses stand under ``rpm_top:electrical:slew/*``: the scan-enable pins miss
at FF, not at SS, which the slow-load step at global route, timing SS
alone, could not see. Read on this layout (``6_final``, SS), the ``SE``
miss's net ``net9179`` has 59 loads on one BUFx24 (``load_slew9179``) over
22 um of pin spread, behind a chain of five BUFx24 repair buffers each
with 53 to 70 loads; ``net7881`` (43 loads, 53.6 um) is the other. The
slew there is the wire's resistance against the loads' capacitance, which
a larger driver does not change. Run 027 answers it with a routed ECO.
