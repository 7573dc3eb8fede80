Run 027: the routed slew ECO on run 025's top
=============================================

Run 025's sign-off left slew open on 34 pins: ``u_slice3/sw_p1_dn_data[101]``
at 50.9 ps against the slice view's 50 ps at SS, and 33 scan-enable pins at
FF up to 335.4 ps against 320 ps. Read on run 025's ``6_final`` with its
SPEF, the scan-enable misses sit on two nets: ``net9179`` (59 loads, 22 um
of pin spread) on the BUFx24 ``load_slew9179``, and ``net7881`` (43 loads,
53.6 um) on the BUFx6f ``place7881``; above ``net9179`` stands a chain of
five BUFx24 repair buffers with 53 to 70 loads each. The slew at the far
loads is the wire's resistance against the loads' and the wire's
capacitance, which a larger driver does not change, and the global-route
step that buffered slow test-tree loads (run 025) timed SS alone.

The stage ``5_5_slew`` (``flow/top/5_5_slew.tcl``, ``slew_eco.tcl``) runs
on ``5_3_eco.odb`` with its extracted parasitics at SS, TT and FF:

- every net with a load within 6% of its limit (slice inputs 50 ps, SRAM
  inputs 227 ps, cells 320 ps; tie-driven and clock nets left out) has
  all its loads split into clusters of at most 12 by halving its box,
  each behind a BUFx4f at the cluster's centre: 11 nets, 21 buffers
  (``net9179``: 8 clusters, ``net7881``: 4, and one buffer for each of
  six slice inputs, one SRAM input and one cell input);
- the buffers are legalized with every other cell locked (``eco_place``
  in ``flow/common/eco_route.tcl``), then each buffer whose signal pins
  lie under another net's M1 or M2 shape is moved to the nearest free site
  within 20 um where they are clear (20 of 21, by 2.3 to 18.8 um);
- the 32 touched nets are routed by the held route of B0 (``held_route``
  in ``flow/b0.mk``), with every other wire held, in rounds that end on the
  router's own rule check.

First attempt, without the pin clearance
----------------------------------------

With the buffers where the legalizer put them, the held route's first
round ended at 4 violations after 24 iterations, all shorts on M2 between
a held wire and a new buffer's pin. Giving those held nets back to the
router brought others: in the third round the 39-load net ``net7880``,
given back, was left with shorts to two other given-back nets and a
spacing violation to the VDD strap (10 violations), and the round
stopped. The pin clearance answers that cause.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router violations by iteration
     - check
   * - 1
     - 32 of the ECO
     - 352 52 33 9 7 7 0
     - 22 violations with held nets (17 corner spacing), 18 held nets given back
   * - 2
     - 32 and 18 given back
     - 375 67 51 24 24 20 ... 1 0 (20 iterations; at 24 iterations, one short between two given-back nets was left, so the top's held route takes 48)
     - 7 corner-spacing places, 7 held nets given back
   * - 3
     - 32 and 25 given back
     - 393 84 67 40 40 38 38 37 ... 11 1 (13 iterations at 1) 5 0 (29 iterations)
     - 5 places (4 corner spacing on M3, 1 on M4), 5 held nets given back, one of them the clock net ``clknet_2_0_0_u_dn_switch.center_clk``
   * - 4
     - 32 and 30 given back
     - 394 89 69 46 46 42 (7 iterations) 4 4 2 2 2 2 2 4 (7) 50 42 42 41 (6) 72 53 39 39 39 30 30 30
     - not reached: stopped after 41 iterations, the router's count rising again

Each round takes about 45 minutes on the top at 12 threads (the held DEF
of 44,000 nets, the route, the splice with extraction, and the check).
The places fall from 22 to 7 to 5: each given-back net's new wire can
come near another held wire's corner, as on the slice (run 028), but the
top's nets are longer and its wiring denser.

Rounds 2 and 3 were run by hand from round 1's files with the scripts of
the flow and ``held_route_iterations`` at 48, which is what ``make`` runs:
round 1 ends within 24 iterations either way.

Where this stands
-----------------

The held route does not converge on the top: the rule-check places fell
from 22 to 7 to 5, but the fourth round's router reached 2 violations at
its 15th iteration and then rose again to 30 to 72 with 30 held nets given
back, and was stopped. ``5_5_slew.odb`` does not exist. The stage now
runs on request (``TOP_SLEW_ECO=1``), and ``6_final`` reads ``5_3_eco``
as in run 025, whose layout stays the top's final one, with its 34 slew
pins open.

Not tried, for the next attempt: the cause-level fix at global route
(the slow-load step timing every corner and splitting a slow net's loads
into clusters, as this stage does, so that no routed ECO is needed, at the
cost of a new route of about 4.5 hours); limiting the held nets given back
to short ones and moving the routed net's buffer instead; and the ECO
round with rerouting of every net (``TOP_ECO_ROUTE=1``), about as long as
a first route.
