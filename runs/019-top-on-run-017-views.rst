Run 019: the top on the slice's new views, with chains ordered by leaf
======================================================================

The top was rebuilt from placement on run 017's slice views, whose data
inputs carry a 50 ps slew limit and their whole net capacitance, with its
chains ordered by leaf in windows of 64 flops, no mirroring, slew and
capacitance margins of 20% and 10% in repair, and global routing at an
adjustment of 0.20 (flow at ``032c336``; ``make route-top``, 8 threads).
Global routing converged after 10 extra iterations. The router took 1 h
56 min and 8 iterations to 0 violations:

::

    [INFO DRT-0199]   Number of violations = 19962.
    [INFO DRT-0199]   Number of violations = 3808.
    [INFO DRT-0199]   Number of violations = 2788.
    [INFO DRT-0199]   Number of violations = 144.
    ...
    [INFO DRT-0199]   Number of violations = 0.

What the slice's slew limit did
-------------------------------

The top's repair now buffers every net into a slice to 50 ps, which took
about 1,400 more buffers (4,584 against 2,818 at global route in the trial
on the old views). Flat timing (``make flat-timing``) now agrees with the
slice models on setup:

.. list-table::
   :header-rows: 1

   * - func, SS setup
     - run 015
     - run 019
   * - top on the slice models
     - +11.2 ps
     - +14.7 ps
   * - top flat
     - -312.0 ps
     - +14.7 ps

The broadcast ``cfg_timeout`` nets, which reached 867 ps of slew at the far
slice in run 015, no longer limit any path.

Sign-off
--------

``signoff run signoff/rpm_top.toml --record -j 8`` passed 24 checks, drc,
lvs, routing, power, equiv, gatesim and mutants among them, and failed
four:

::

    fail hold/func/TT: -0.024798 ns (at least 0), s_axis_tuser[1] to u_dn_staging.main_user[1]$_DFFE_PP_/D; 2 of 15350 endpoints miss
    fail hold/func/FF: -0.023512 ns (at least 0), s_axis_tuser[1] to u_dn_staging.main_user[1]$_DFFE_PP_/D; 7 of 15350 endpoints miss
    fail slew/func/SS: 17 pins over; worst u_dn_staging.g_port[0].g_slot[1].u_allocate_gate.u_icg/SE 0.3457 ns (at most 0.32)
    fail slew/func/TT: 117.05 ps (at most 60), u_dn_switch.header_tag[5]$_DFF_P_/CLK; 1 of 6546 pins over
    fail drop/VSS: 1.8376 % (at most 1.5), 11.6 mV at delaybuf_115_core_clk (219.078, 272.7)
    fail rpm_slice: build/signoff/rpm_slice/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 019
   * - setup WNS at SS
     - +11.1 ps
     - +14.7 ps
   * - hold WNS at FF
     - +6.9 ps
     - -23.5 ps (7 endpoints)
   * - slew misses at SS
     - 25 (worst 466.6 ps)
     - 17 (worst 345.7 ps)
   * - clock pin slew at TT
     - 43.0 ps
     - 117.1 ps (1 pin)
   * - static drop
     - 1.47%
     - 1.84% (VSS)
   * - grant loop after the ECO
     - +289.6 ps
     - +300.2 ps
   * - hold buffers, routed
     - 6,414
     - 4,844
   * - scan-input hold buffers, routed
     - 3,670
     - 1,627
   * - cells, routed
     - 42,311
     - 42,497
   * - core clock registers, flow's final report
     - 546.9 to 711.6 ps (164.8)
     - 605.7 to 750.0 ps (144.3)

The hold misses are on input ports of the engine stream into the
downstream staging registers. Hold at global route was +10.0 ps at FF,
and the routed wire took the rest, so these endpoints need hold buffers on
the routed database. The slew misses are the SE pins of clock gates and
staging registers on the ``scan_en`` tree, and four slice inputs at up to
55.0 ps against their 50 ps. Repair at global route with a 20% margin saw
none of them, so the routed ``scan_en`` nets are longer than their
estimate. Both classes are the work of an ECO round with rerouting on the
routed top, which is being proven on run 015's database and was not
applied here. The drop rose with the 1,400 slice-input buffers and peaks
at a core-clock delay buffer by the top edge. All are listed in
``signoff/pending``.

The project's checks
--------------------

- ``make scan-shift-top`` passes: 40 chains of 120 to 943 flops shifted
  128 pattern bits, with the chains in their new order (285 s).
- ``make check-targets-top`` passes 9 of 10 and fails spare clock leaves:
  ``spare_c119_sdfhx1_3`` hangs on ``clknet_3_6_0_core_clk_regs``, a net
  that also drives tree buffers, so one spare flop is off a leaf.
- ``make flat-timing`` fails on hold: func -26.4 ps at FF on the same input
  port paths (-23.7 ps on the models), shift -13.1 ps, and link inputs
  into the slices -6.7 ps flat against +23.7 ps on the models. Port budgets
  now count from the top's own reference pins in the flat view as well.
- Placed instances by class (``make instance-classes``): the slice 35,036,
  the top 42,685 besides its four slices, the block with four slices 182,829 against the estimate
  of 104,000, with 38 SRAMs; 32,812 of the block's instances are hold
  buffers.

Not run
-------

The top's views and hand-off files were not written again from this
layout, so ``build/flow_top/rpm_top*.lib`` and the LEF still come from run
014. ``make signoff`` from a clean checkout was not run at this commit.
