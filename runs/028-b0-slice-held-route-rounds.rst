Run 028: the B0 slice's held route in rounds, with the router's own rule check
==============================================================================

Run 026's B0 slice failed sign-off on six corner-spacing violations on M2
and M3 between the patch's new wires and held wires (nets ``_09859_``,
``_16500_``, ``_22391_``, ``net1401``, ``net5559``). The held route makes
every other net special wiring, and the detailed router does not judge
corner spacing between a regular wire and special wiring, so it reported
none. This run adds a fourth step to each round of the held route
(``flow/b0/held_4_check.tcl``, recipe ``held_route`` in ``flow/b0.mk``):
the router's own rule check (``drt::check_drc``) on the spliced database,
where every net is regular again, over the box of the routed nets' shapes
and 2 um around it. Each held net in a violation with a routed net is
given back to the router with A0's wire as its first route, and the round
runs again (``make b0-route-slice``, three threads, at ``b4b5993``'s flow
before the thread setting was split by level).

The check fails on a bad input
------------------------------

On run 026's routed database (round 1 of this run routes the same), the
check reports exactly sign-off's six places and stops::

    b0: check: Corner Spacing net1401 b0_rx0_none_4_3 bbox = (20.3630, 77.5800) - (20.3660, 77.5980) on Layer M2
    b0: check: Corner Spacing net5559 b0_rx0_none_6_5 bbox = (21.1600, 77.0040) - (21.1630, 77.0220) on Layer M2
    b0: check: Corner Spacing _22391_ u_port0.u_rx_link.free_beats_next\[3\] bbox = (25.8040, 84.2940) - (25.8070, 84.3120) on Layer M2
    b0: check: Corner Spacing _16500_ b0_rx1_none_9_8 bbox = (93.2320, 77.8860) - (93.2350, 77.9040) on Layer M2
    b0: check: Corner Spacing _09859_ b0_rx1_none_9_8 bbox = (93.1550, 77.8500) - (93.1580, 77.8680) on Layer M2
    b0: check: Corner Spacing _16500_ b0_rx1_none_9_8 bbox = (93.2220, 77.8960) - (93.2400, 77.8990) on Layer M3
    b0: check: 31 violations, 6 touch a routed net, 0 among routed nets alone

The other 25 violations in the box lie between A0's own wires, which A0's
sign-off passed; the router's check is stricter there than sign-off's
deck, so only violations that touch a routed net count. On A0's whole
slice the same check lists 341 violations (229 end-of-line keep-out, 58
metal spacing, 26 corner spacing, 22 end-of-line spacing, 6 minimum
width), all between A0's wires.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router violations by iteration
     - check
   * - 1
     - 38 of the patch
     - 14 5 4 0
     - 6 places, 5 held nets given back
   * - 2
     - 38 and 5 given back
     - 17 6 5 3 3 3 3 3 3 3 0
     - 1 place (``_14226_`` and ``u_port0.u_rx_link.free_beats_next[8]``, M2), given back
   * - 3
     - 38 and 6 given back
     - 17 6 5 3 3 3 3 3 3 3 0
     - no violation touches a routed net

Three rounds took 23 minutes (02:13 to 02:36). Two other answers were
tried on round 1's result and left: the five nets given back without
their wires (``_16500_`` took a new path and broke the rule with five
other held nets: 7 places in the next round), and an obstruction over
each place, 18 nm wider on each side, which left the router 4 shorts it
did not clear in 20 iterations (stopped).

B0 checks and sign-off
----------------------

``make b0-views-slice b0-gds-slice b0-checks-slice``: the XOR against A0
shows no layer below M1 differing (M1 30, M2 185, V1 124, V2 263, M3 158,
V3 78, M4 37 XOR shapes); spares: 0 cells added, removed, moved or
resized, 14 spare gates, 2 existing cells reconnected; clocks: 979 clock
cells in place and 7,838 clock pins unchanged. Each check's bad input
(a moved cell, a 31st gate, a moved clock buffer) fails as before.

``signoff run signoff/rpm_slice_b0.toml --record -j 4`` (42 min)::

    SIGNOFF PASS rpm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 026
     - run 028
   * - routing (rules, shorts)
     - 6 corner-spacing violations
     - 0, 0
   * - DRC deck (258 rules)
     - 6 corner-spacing violations
     - pass
   * - frozen (placement, base layers, clock tree, pins, outline)
     - pass
     - pass, 0 changes
   * - setup WNS func SS
     - +97.3 ps
     - +97.3 ps
   * - hold WNS func SS / TT / FF
     - +7.0 ps at FF
     - +21.8 / +18.2 / +7.0 ps
   * - clock pin slew at TT
     -
     - 57.3 ps (limit 60)
   * - drop VDD / VSS
     -
     - 1.35% / 1.22%
   * - coverage and mutants (slice bench, five runs)
     - failed on ``link_resets``
     - pass
