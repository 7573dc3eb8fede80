Run 040: a second slice build, and the top's detailed route
===========================================================

Second slice build
------------------

``make route-slice views-slice`` ran from a clean checkout of ``e30356a``
in a build folder of its own, beside the top's route, and
``make compare-slice-builds`` compared it with run 039's slice::

    5_1_grt.odb              0b14c11ad649 518c35e567a8 DIFFERENT
    5_2_route.odb            585754e3ceb8 585754e3ceb8 same
    compare: 23 of 24 files equal

Every stage's database, the DEF, netlist, SPEF, GDS, LEF and the three
timing models are equal byte for byte, but for the global route's
database. Its DEF and its route guides, written from both, are equal, and
so is every stage after it. Run 039's copy was written in the session
before, from the same inputs by hash, and what else in it differs was not
found. The comparison fails on it, as it must.

The top's detailed route
------------------------

``make route-top`` at ``ed3ca66`` (twelve threads) finished global route
as in run 039, started the detailed route at 16:08 and ended it at 19:10
with no violation, after 22 iterations::

    violations by iteration: 17169 4764 3719 876 587 502 357 279 206 201 127 51 16 16 1 1 1 1 1 1 1 0

The first iteration took 40 minutes, the second 30 and the later ones 5 to
7; run 025's route of earlier RTL ended after eight.

The routed ECO (``5_3_eco``) read the extracted top at three corners, then
swapped 40 cells to faster flavours (59 swapped, 19 undone for hold at TT
or FF). Its clock pin step found no pin over 58 ps at TT on the extracted
wires, where global route's estimate had read 92.2 ps before the clock
mends of ``ed3ca66``::

    routed     SS           -15.8      -45.0        5.9        0.0
    routed     TT           167.6        0.0        6.2        0.0
    routed     FF           267.5        0.0        2.0        0.0
    clock pin slew round 1: 0 pins over 58.0 ps at TT
    eco        SS            12.1        0.0        5.9        0.0
    eco        TT           186.4        0.0        6.2        0.0
    eco        FF           276.9        0.0        2.0        0.0
    grant loop slack 276.3 ps at SS at eco, against the 250 ps reserve

The figures are the flow's, on its own extraction, with the slices by
their models.

Slew ECO
--------

The slew ECO (``5_5_slew``) added 26 buffers on 38 nets and routed them by
the held route, which failed in its second round::

    b0: held route violations: 0
    b0: check: 540 violations, 28 touch a routed net, 0 among routed nets alone
    b0: held route violations: 0
    b0: check: 518 violations, 6 touch a routed net, 4 among routed nets alone
    held route: FAIL in build/flow_top/5_5_slew, round 2

The router itself reported no violation in either round. The check, which
runs the router's rule check around the routed nets, found an end-of-line
spacing on M4 at ``slew_eco_net_515267`` (four markers) among the routed
nets alone, which keep-outs on held nets cannot clear, so the stage stops
there by design. Its cause is not yet found.

The final database was then written from the routed ECO's database alone
(``make TOP_SLEW_ECO=0``), so that the top's final report and picture could
be read. That database lacks the slew ECO, and run 035's sign-off found a
slew miss that the ECO is there to mend.

Final database without the slew ECO
-----------------------------------

``6_report`` on that database, SS and FF loaded::

    final      SS           -14.2      -24.5        5.9        0.0
    final      FF           255.8        0.0        2.0        0.0
    grant loop slack 276.3 ps at SS at final, against the 250 ps reserve

Read with SS alone, as sign-off reads each corner, four engine inputs miss
setup, worst ``u_dn_staging.main_data[31]`` at -20.1 ps. The routed ECO had
read +12.1 ps with SS, TT and FF loaded in one session. The input budgets
count from the register nearest the mean arrival at every loaded corner,
and the ECO's reading of these paths is not sign-off's; the ECO must judge
the engine inputs with one corner loaded. The final report also lists 18
slew misses at SS, on scan-enable pins of the staging slots and the arbiter
(up to 341.5 ps against 320 ps), which are the loads the slew ECO buffers.

So this database would not pass sign-off, and sign-off was not run on it.
The picture ``runs/img/rpm_top_routed.png`` shows it.

