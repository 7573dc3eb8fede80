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
were missing). The second run's result follows.
