Run 026: B0's slice patch routed with every other net held, and its sign-off
=============================================================================

B0's Rx credit patch (14 spare gates in run 020's final slice, 38 nets) was
routed by the held route (``make b0-route-slice``, three threads, flow at
``1504818``), streamed, given views, checked against A0 (``make
b0-slice``), and signed off with ``signoff/rpm_slice_b0.toml`` (flow and
configuration at ``7e03661``).

Why the route changed
---------------------

The ECO round with rerouting (``flow/common/eco_route.tcl``) reroutes every
net of the block. On this patch its detailed router took about 50 minutes
an iteration at three threads. It stopped twice with DRT-1231 on pins of
nets that the patch does not touch, and retried in the same session. The
violations at the start of each attempt rose by about 670 (713, 1,383,
2,053); the third attempt fixed about 670 at its fourth iteration and then
left 1,340 unchanged for 61 iterations, all of them Metal Spacing on M1
and M2 between clock nets and the supply rails (its DRC report). A fourth
run, in a new session with the five blocked pins' nets unrouted from the
start, stood at 667 violations after an iteration, as the first attempt
had, and was stopped for the held route.

The held route (``flow/b0/held_*.tcl``, see the B0 guide) makes every
other routed net special wiring of its own shapes, routes the 38 nets
alone in a session read from DEF, and copies their wires into the patched
database opcode by opcode (``flow/b0/wire_copy.tcl``; a dump, load and
dump of 300 of A0's nets gave the same file, patches included)::

    b0: 38 nets of the patch, 24 wires removed
    b0: 35130 nets held as special wiring, 585645 shapes
    b0: 41 regular nets to route, 38 listed by the patch
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    b0: held route violations: 0
    b0: 38 wires written
    b0: 24 of A0's wires on the patch's nets removed
    b0: 38 wires of the held route copied in

It took 3 minutes 20 seconds. The three regular nets outside the patch
have one pin each.

Checks against A0
-----------------

``make b0-checks-slice`` on the routed B0 slice, each with its bad input
failing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - XOR of the GDS, layers below M1
     - 0 shapes differ on every base layer (PASS)
   * - XOR of the GDS, metal layers that differ (XOR shapes)
     - M1 29, M2 181, V1 126, V2 261, M3 154, V3 76, M4 37; V4 to M6 equal
   * - spare use
     - 14 spare gates of 30; 0 cells added, removed, moved or resized; 2
       existing cells reconnected (PASS)
   * - clock tree
     - 979 clock cells in place and 7,838 clock pins unchanged (PASS)
   * - proof of the patched netlist against B0's (``b0-prove``)
     - proved; A0's own netlist fails on ``u_port1.u_rx_link.rx_credit``

Sign-off
--------

The first sign-off run failed its slice bench: the patch had left the
slice bench's credit check at A0's one-packet threshold (``traffic``:
rx_credit low for 24 link cycles with 124 beats free). The patch now
moves the slice bench to two packets, and B0's configuration runs the
same five slice-bench runs as A0's (``link_resets`` and ``rx_credit``
were missing).

The second run (``signoff run signoff/rpm_slice_b0.toml --record -j 3``)
had not ended when this record was written; of what it had printed by
then (2,741 s):

- passed: lock, size, structure, design, frozen (7 of 7: placement, base
  layers, clock tree, pins and outline kept against A0), equiv, lvs,
  placement, crossings, parasitics, electrical, slack (36 of 36), corners,
  grid, power, bench (16 of 16), ir, macros, rtl, exceptions, clocks,
  constrained, sdc;
- failed: routing, 6 corner-spacing violations, 5 on M2 and 1 on M3,
  between the patch's nets and held nets at two places: ``_09859_`` and
  ``_16500_`` against ``b0_rx1_none_9_8`` near (93.2, 77.9) um, and
  ``_22391_`` against ``u_port0.u_rx_link.free_beats_next[3]`` near
  (25.8, 84.3) um. The held route's detailed router reported none, so it
  does not judge corner spacing between a new wire and a held net's
  special shapes;
- errors: coverage and mutants, since the slice bench's ``link_resets``
  run does not end on B0's RTL (its watchdog stops it at 201,000 ns after
  the links come up). On A0's RTL it passes. Why the two-packet threshold
  keeps that run from ending has not been traced yet.

Both are open for B0; neither changes A0.

Tried against the corner-spacing misses
---------------------------------------

The router does not judge corner spacing between a new wire and special
wiring. A second held route kept every routed net whose wires come within
2 um of a patch net's pins regular (1,285 nets besides the patch's 38), so
that the router would judge and move them; it stood at 90, 64, 67, 63 and
63 violations after its first five iterations at three threads and was
stopped after about 50 minutes. It is not in the flow. A narrower set, for
example the nets beside the six places that sign-off names, or one ECO
round confined to those places, is the next thing to try.

A later sign-off of the bench alone (``--only coverage``) on B0 passed
5 of 5, after the patch moved the slice bench's link-reset episode to
145 beats free (``0772362``): on B0's RTL its earlier fill of 177 beats
held rx_credit low, so its answer packet was never sent.

