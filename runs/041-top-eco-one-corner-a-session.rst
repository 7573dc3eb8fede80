Run 041: the top's routed ECOs judged as sign-off judges them
==============================================================

Run 040's routed top (``5_2_route.odb``, flow at ``ed3ca66``) was taken
again from its routed ECO, on run 039's slice views. Nothing before the
routed ECO was built again.

Routed ECO, one corner a session
--------------------------------

Sign-off times each corner in a session of its own, and the engine
inputs' budgets count from the register nearest the mean clock arrival of
the corners loaded. Sign-off's slack group, run alone on run 040's final
database at the start of this run, found setup at SS short at four
engine inputs and nothing else::

    fail setup/func/SS: -0.020117 ns (at least 0), s_axis_tdata[31] to u_dn_staging.main_data[31]$_DFFE_PP_/D; 4 of 15393 endpoints miss

That path counts from ``u_dn_switch.g_entry[8].port_q[0]`` at 629 ps, the
register nearest the mean at SS alone, while its capture register, on the
core register tree, is at 547 ps early; three LVT hold cells on the input
take 319 ps of the path's 472 ps at SS.

``5_3_eco`` (``4cba8a3``) now runs its three-corner swaps as before, then
rounds of one corner a session (``flow/top/5_3_corner.tcl``): SS alone
proposes the next faster flavour for every data driver on each path
within 10 ps of setup, and TT alone and FF alone each take proposals back,
a hold cell first, from any hold path below 5 ps. Its log::

    SS propose: 8 paths within 10 ps of setup, 44 cells proposed
    TT check: 0 hold paths below 5 ps, none on a proposed cell, after 0 proposed cells frozen
    FF check: 5 hold paths below 5 ps, none on a proposed cell, after 0 proposed cells frozen
    corner round 1: 44 proposed swaps accepted
    SS propose: 0 paths within 10 ps of setup, 0 cells proposed
    routed eco SS            10.2        0.0        5.9        0.0
    routed eco TT           178.8        0.0        6.2        0.0
    routed eco FF           266.9        0.0        2.0        0.0

84 cells are swapped in all (40 by the three-corner step). Each session
takes about 1.5 minutes.

Slew ECO
--------

The first slew ECO of this run (``a96fb01``) buffered the same 12 nets as
run 040 with 26 buffers. Its held route met run 040's end-of-line place
on ``slew_eco_net_515267`` in round 2; the check now gave keep-outs to the
two held nets beside the stub (``net6426``, ``net14304``), and round 3's
check found no violation touching a routed net. (Round 3's check was first
killed by the kernel for memory, at 39 GB, while B0's slice sign-off ran
beside it; it was run again by hand on round 3's wires with the same
scripts and settings, and passed.)

Sign-off's electrical and slack groups on that final database::

    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 3 pins over; worst u_slice1/sw_p1_dn_data[96] 0.07444 ns (at most 0.05), u_slice2/sw_p0_dn_data[60] 0.06898 ns (at most 0.05)
    PASS  slack        48 of 48 items passed
    figures: period_ns=1.176 setup_slack_ns=0.010224 hold_slack_ns=0.001961

Every scan-enable pin now passed, but eight of the twelve nets were slice
inputs at 47.4 to 49.3 ps (within 6% of the views' 50 ps), and three of
their buffers, moved up to 29 um to clear their pins, left the slice pins
at 54.2 to 74.4 ps. Sign-off had passed all eight unbuffered on run 040's
final database. From ``fd478a8`` each limit has its own margin, 0% for a
slice input, and the slew ECO buffered four nets (18 buffers); its held
route took three rounds::

    b0: check: 266 violations, 22 touch a routed net, 0 among routed nets alone
    b0: check: 253 violations, 9 touch a routed net, 0 among routed nets alone
    b0: check: 244 violations, 0 touch a routed net, 0 among routed nets alone
    b0: check: no violation touches a routed net

B0's slice
----------

``flow/b0/wire_copy.tcl`` is among the held route's inputs, so ``make
b0-slice`` built B0's slice again on run 039's A0 slice: 14 spare gates,
proof PASS, held route in three rounds as in run 039 (a short given back in
round 2), B0's checks passed. ``signoff run signoff/rpm_slice_b0.toml
--record`` gave SIGNOFF PASS, 29 passed, setup +84.2 ps, hold +5.2 ps.

Flat timing, and hold from the slices' outputs
----------------------------------------------

``make flat-timing`` on that final database (SS and FF, func and shift,
the slices flat from their netlists and SPEF) failed on hold at FF::

    mode   view                          setup WNS  setup TNS  hold WNS   hold TNS
    func   rpm_top, slice models              10.4        0.0       2.0        0.0
    func   rpm_top flat                       10.4        0.0      -1.7       -5.8
    shift  rpm_top flat                      479.3        0.0       1.0        0.0
    mode   instance         into setup         out setup         into hold          out hold     internal hold
    func   u_slice1     113.2    119.8    400.2    394.5     27.8      4.8      9.2     -1.7      5.2      9.0

The three misses run from ``u_slice1``'s switch outputs
(``u_port1.u_north.sw_up_data[41]`` and its neighbours) through one
``AO22x1_ASAP7_75t_SL`` into ``u_up_switch.g_slice[1].data_q``. The slice
models read those paths 6.5 to 10.9 ps better than flat timing does, on
all four slices' outputs.

``44ea847`` added a slow step to the routed ECO: FF alone proposes the next
slower flavour for the data drivers of each hold path below 5 ps, or below
15 ps where it starts at a slice's output, and SS alone takes a proposal
back from any path within the setup margin or the grant loop's reserve.
Its log::

    FF slow: 5 hold paths below 5 ps, or below 15 ps from a slice output, 13 cells proposed
    SS setup: 0 paths within 10 ps, none on a proposed cell, after 0 proposed cells frozen
    routed eco SS            10.2        0.0        5.9        0.0
    routed eco TT           178.8        0.0        9.8        0.0
    routed eco FF           266.9        0.0        5.7        0.0

The slew ECO and its held route then ran as before (same four nets, 18
buffers, three rounds). The final report, SS and FF loaded::

    final      SS            16.2        0.0        5.6        0.0
    final      FF           270.0        0.0        5.7        0.0
    grant loop slack 276.2 ps at SS at final, against the 250 ps reserve

Flat timing on this database read the same -1.7 ps: the step had slowed
only the five paths below 5 ps. Its test for a path from a slice looked at
the path's first output pin, which is a clock buffer's, since the path's
pins begin with its clock tree; it found no path from a slice. The test is
mended to look for a slice's output pin anywhere on the path; that
version (``dbebbe8``) has run only on a copy, to the routed ECO (below).

Sign-off of the final database
------------------------------

Views (``make views-top``), then ``make signoff-run-top`` (``signoff run
signoff/rpm_top.toml --record -j 8``) on that final database, flow at
``44ea847``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.060172 ns (at most 0.0588), u_up_staging.m_axis_tuser[5]$_SDFF_PN0_/CLK at 0.5235, mean 0.5837; 8 of 334 port registers over
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL rpm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +10.2 ps at SS; hold +5.6 ps (SS), +10.1 ps (TT),
+5.7 ps (FF); clock pin slew 40.5 ps at TT; static drop 1.31% (8.26 mV)
on VDD and 1.30% on VSS; 231.9 mW at SS on the workload; no DRC marker
outside the rules that stock blocks break; routing, LVS, equivalence,
bench, coverage, mutants and gate simulation pass.

The one miss is the port skew at SS: eight output registers of the
up-staging (``m_axis_tuser`` among them) have their clock 60.2 ps before
the core clock's mean arrival, against 58.8 ps (5% of the period); at TT
and FF the same register is 50.8 and 45.4 ps early, within the limit. The
top's routed ECO has no port-skew step (the slice's ECO has one, for late
registers only). Not mended in this run.

``make scan-shift-top`` on the final netlist passed: 40 chains of 116 to
946 flops, 128 pattern bits each.

The mended slice-output step on a copy
--------------------------------------

The routed ECO with the mended test (and a cell slowed in one round may
slow again in the next, unless it was swapped faster) ran on a copy of the
routed database, to the routed ECO only, first as a trial and then as
committed in ``dbebbe8`` (its loops shared by procedures), with the same
counts in every round::

    FF slow: 71 hold paths below 5 ps, or below 15 ps from a slice output, 79 cells proposed
    slow round 1: 79 proposed swaps accepted
    FF slow: 44 hold paths below 5 ps, or below 15 ps from a slice output, 44 cells proposed
    slow round 2: 44 proposed swaps accepted
    FF slow: 7 hold paths below 5 ps, or below 15 ps from a slice output, 0 cells proposed
    routed eco SS            10.2        0.0       15.6        0.0
    routed eco TT           178.8        0.0        9.8        0.0
    routed eco FF           266.9        0.0        5.7        0.0

The worst path of flat timing, into ``u_up_switch.g_slice[1].data_q[41]``,
reads 13.9 ps at FF on the slice models there (9.2 ps before). Seven paths
from the slices stay under 15 ps, at 13.2 to 15.0 ps, with every driver at
its slowest flavour. Flat timing, the slew ECO and sign-off have not run on
it.

B0's top
--------

``b0_arbiter`` patched into this run's A0 top from 23 spare gates (46 nets
to route), and proved: ``prove: PASS, 100 points of the patched netlist
equal B0's synthesized netlist``; A0's own netlist fails the same proof, as
it must. Its held route did not run in this session: the held route's rule
check took 39 GB on the top's slew ECO, which does not fit beside a top
sign-off, and the patch waits for the mended A0 top anyway.
