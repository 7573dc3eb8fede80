Run 042: the top's routed ECO with a port-skew step, signed off
=================================================================

Run 040's routed top (``5_2_route.odb``, flow at ``ed3ca66``) was taken
again from its routed ECO, on run 039's slice views, with the flow at
``3c3af04``. Nothing before the routed ECO was built again.

How sign-off reads port skew
----------------------------

Run 041's sign-off failed on one item::

    fail port_skew/func/SS/core_clk: 0.060172 ns (at most 0.0588), u_up_staging.m_axis_tuser[5]$_SDFF_PN0_/CLK at 0.5235, mean 0.5837; 8 of 334 port registers over

A session on run 041's final database with sign-off's SS parasitics read
that register's late clock arrival at 565.1 ps and the port registers'
mean late arrival at 606.7 ps (41.6 ps apart), and its early arrival at
481.9 ps. Sign-off's figures are the middle of the two: (481.9 + 565.1) / 2
= 523.5 ps for the register, and 583.7 ps for the mean of that middle over
all 6,454 flops of the core clock (583.66 ps in the session). The eight
registers hang on two leaf buffers (``clkbuf_4_10_0`` and
``clkbuf_4_11_0`` of ``u_up_staging.output_clk``, ``BUFx12_ASAP7_75t_L``,
6 and 8 flops) below the up-staging's output clock gate. In the same
session, those two leaves in their RVT flavour left no port register more
than 56.2 ps from the mean.

The port-skew step
------------------

``3c3af04`` adds a step to the routed ECO, one corner a session like its
other steps (``flow/top/5_3_corner.tcl``, ``ECO_STEP=skew``, SS alone):
each port register more than the limit less 3 ps (55.8 ps) from its
clock's mean, read as sign-off reads it, gets the nearest clock buffer
above it that has another flavour proposed at the next slower flavour
(before the mean) or the next faster one (after it). It runs in rounds
ahead of the setup and hold rounds, which then judge the paths with the
new clocks. The report step prints each corner's port skew. Its log::

    SS skew: u_up_staging.m_axis_tdata[28]$_DFF_P_ -60.1 ps from the mean of core_clk: clkbuf_4_11_0_u_up_staging.output_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R
    SS skew: u_up_staging.m_axis_tdata[35]$_DFF_P_ -56.0 ps from the mean of core_clk: clkbuf_4_9_0_u_up_staging.output_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R
    SS skew: u_up_staging.m_axis_tdata[56]$_DFF_P_ -59.2 ps from the mean of core_clk: clkbuf_4_10_0_u_up_staging.output_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R
    SS skew: 19 port registers beyond the limit less 3 ps, 3 clock buffers proposed
    skew round 1: 3 proposed swaps accepted
    SS skew: 0 port registers beyond the limit less 3 ps, 0 clock buffers proposed

The corner and slow rounds then ran as in run 041's trial of ``dbebbe8``
(44 cells faster at SS; 79 and then 44 slower at FF, on hold paths below
5 ps and on paths from a slice's outputs below 15 ps; none taken back),
210 swaps in all::

    routed eco SS            10.2        0.0       15.6        0.0
    SS port skew of core_clk: -55.7 ps at u_up_staging.m_axis_tdata[51]$_DFF_P_, mean 583.6 ps, limit 58.8 ps
    routed eco TT           180.1        0.0        9.8        0.0
    TT port skew of core_clk: -46.2 ps at u_up_staging.m_axis_tdata[51]$_DFF_P_, mean 437.1 ps, limit 58.8 ps
    routed eco FF           267.4        0.0        5.7        0.0
    FF port skew of core_clk: -42.2 ps at u_up_staging.m_axis_tuser[5]$_SDFF_PN0_, mean 354.1 ps, limit 58.8 ps

The stage ran on a copy of the build folder with the committed scripts
(four threads; the stage's sessions are timing sessions, whose results do
not depend on the thread count), and its database, parasitics, swap and
frozen lists and log were copied into the build after ``make`` had written
the stage's new input hash. The slew ECO and everything after it ran
under ``make route-top``: the same four nets and 18 buffers as run 041,
held route in three rounds (266, 253 and 244 rule markers, of which 22, 9
and 0 touch a routed net). The final report, SS and FF loaded::

    final      SS            16.2        0.0       15.6        0.0
    final      FF           270.0        0.0        5.7        0.0
    grant loop slack 276.2 ps at SS at final, against the 250 ps reserve
    core_clk    6450 flops, insertion 566.8 to 697.3 ps, mean 627.7, spread 130.5

The routed picture (``make images-top``) came out byte for byte as run
041's: flavour swaps keep every footprint.

Flat timing
-----------

``make flat-timing`` on the final database passes::

    func   rpm_top, slice models              10.5        0.0       5.7        0.0
    func   rpm_top flat                       10.5        0.0       1.0        0.0
    shift  rpm_top flat                      479.3        0.0       1.0        0.0
    func   u_slice1     113.2    119.9    400.2    394.5     27.8      4.8     13.1      2.4      5.2      9.0
    PASS: slice, model, flat timing meets setup at SS and hold at FF in func, shift

The paths from ``u_slice1``'s outputs that missed by 1.7 ps now hold
2.4 ps flat (13.1 ps on the models). The worst hold flat is +1.0 ps, into
``u_slice0`` (24.3 ps on the models), as in run 041.

Sign-off
--------

``make signoff-run-top`` (views one corner a session, then ``signoff run
signoff/rpm_top.toml --record -j 8``)::

    PASS  clocks       16 of 16 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port skew of the core clock: 55.7 ps at SS, 46.2 ps at TT, 42.2 ps at FF
(limit 58.8 ps). Setup +10.2 ps at SS; hold +15.6 ps (SS), +10.1 ps (TT),
+5.7 ps (FF); clock pin slew 40.5 ps at TT; static drop 1.31% (8.26 mV) on
VDD and 1.30% on VSS; 231.9 mW at SS on the workload; slice input slew at
most 49.3 ps against the views' 50 ps.

``make scan-shift-top`` on the final netlist: PASS, 40 chains of 116 to
946 flops, 128 pattern bits each.

B0's slice again
----------------

The checkout was new, so every committed script was newer than the build,
and B0's date rules synthesized, patched and routed B0's slice again on
run 039's A0 slice (the held route's scripts had changed too:
``keepout_covered`` takes the place of a loop that stood twice). Three
rounds, as before; B0's checks pass; ``signoff run
signoff/rpm_slice_b0.toml --record``: SIGNOFF PASS, 29 passed, with
figures equal to run 041's in ``runs/signoff.csv``. From ``ce7801d`` and
``4ece3c4`` B0's synthesis, patch and held route, the slew ECO's held
route and both levels' views follow content stamps, so a new checkout no
longer builds them again. The slice's SS model, written again by the old
date rule during this run, equals the one before it byte for byte.

The first ``make b0-top`` of this run was stopped: touching the slice's
LEF, to date it after its new stamp, made the top's ``1_synth.odb`` rule
(which follows the LEF by date) call the flow's synthesis again. The
stage hash of the floorplan, computed by hand as the rule does, equals the
stored one, so the top's synthesized database is unchanged.

B0's top
--------

``make b0-top`` on this run's A0 top: ``b0_arbiter`` from 23 spare gates
(46 nets to route), ``prove: PASS, 100 points of the patched netlist
equal B0's synthesized netlist``, and A0's own netlist fails the same
proof, as it must. The held route took seven rounds (57 minutes at eight
threads), each with its rule check of the whole top::

    b0: check: 98 violations, 45 touch a routed net, 0 among routed nets alone
    b0: route: 4 violations, 4 touch a routed net, 0 among routed nets alone
    b0: check: 72 violations, 19 touch a routed net, 0 among routed nets alone
    b0: route: 3 violations, 3 touch a routed net, 0 among routed nets alone
    b0: check: 55 violations, 2 touch a routed net, 0 among routed nets alone
    b0: check: 54 violations, 1 touch a routed net, 0 among routed nets alone
    b0: check: 53 violations, 0 touch a routed net, 0 among routed nets alone

Rounds 2 and 4 stopped in the router (three held nets given back each
time, six in all), and the others on keep-outs. B0's checks::

    xor: PASS, no layer below M1 differs
    spares: b0_arbiter uses 23 spare gates, at most 30 allowed
    clocks: PASS, 1949 clock cells in place and 8545 clock pins unchanged

``make signoff-run-top-b0`` (``signoff run signoff/rpm_top_b0.toml
--record -j 8``)::

    FAIL  slack        47 of 48 items passed
          fail setup/func/SS: -0.053171 ns (at least 0), u_dn_staging.head_class[5]$_SDFF_PN0_/QN to u_arbiter.grant_beats[1]$_DFF_P_/D; 4 of 15393 endpoints miss, by 0.1042 ns in all
    SIGNOFF FAIL rpm_top_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

Every other group passes, hold +5.7 ps at FF among them. ``make
b0-grant-loop`` on both tops' final parasitics::

    grant loop slack 276.2 ps at SS at A0, against the 250 ps reserve
    grant loop slack -34.4 ps at SS at B0, against the 250 ps reserve

Its worst path runs from ``u_arbiter.eligible_q[2]`` through five spare
gates, ``spare_c58_nor2x1_1`` (port 2's periodic term, 11.1 um from its
anchor), ``spare_c88_nor2x1_1`` (20 um away), ``spare_c138_nand2x1_0``,
``spare_c135_ao22x1_11`` (the OR of the halves, eight loads) and
``spare_c138_ao22x1_6`` (port 1's contending term), which take 314 ps
from the register's output to the last spare's (741.1 to 1055.4 ps), and
then A0's grant logic to ``u_arbiter.grant_beats[1]``. Run 033's B0 patch
cost the loop 167 ps (349.4 to 182.4 ps). The patch takes for each gate
the nearest free spare to that gate's anchor, so its 23 gates spread over
seven clusters across 27 um. Not mended in this run: a choice of spares
by the delay of the whole path, and the arbiter's own clusters kept for
this change, each need a new held route (57 minutes) and sign-off (45
minutes).

A trial on scratch copies, not committed, timed the loop on placement
estimates (``estimate_parasitics -placement``, SS alone, A0's slice
views) for three databases: A0's final top +350.1 ps (routed: +276.2),
this run's unrouted patch +107.7 ps (routed: -34.4), and a patch whose
eight periodic terms were reserved jointly, the closest register and spare
first, with two copies of the OR of the halves, each for the four
contending gates nearest it (24 spares) +134.6 ps. The joint choice gains
about 27 ps on the estimates; the held route cost this run's patch about
68 ps more than routing cost A0 against the same estimates. Neither alone
covers the 53.2 ps.

Hand-off
--------

``make handoff-slice handoff-top handoff-b0-slice handoff-b0-top`` copied
both levels of both steppings with their ``SHA256SUMS``; B0's top is
among them but is not signed off.
