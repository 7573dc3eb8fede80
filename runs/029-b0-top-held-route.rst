Run 029: B0's arbiter patch on run 025's top, held route
=======================================================

With run 027 stopped, run 025's layout is the top's final one, so B0's
top was patched on it (``make b0-route-top``, flow at ``3b9356b``): B0's
RTL synthesized again, the changed cones compared with run 025's netlist,
and the arbiter change built from the top's spares::

    b0: 1162 free spare gates
    b0: b0_arbiter uses 29 spare gates
    b0: 30 pins of existing cells moved
    b0: 55 nets to route

The held route (eight threads, 48 router iterations a round):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router violations by iteration
     - check
   * - 1
     - 55 of the patch
     - 407 82 51 34 22 22 2 1 1 0
     - 82 violations in the box, 31 touch a routed net (20 corner spacing, 10 end-of-line, 1 short on M4 between the held net ``net5753`` and ``b0_arb6_contending_low``), 22 held nets given back
   * - 2
     - 55 and 22 given back
     - 432 93 80 51 51 27 ... 6 (9 iterations) 9 9 (30 iterations)
     - not reached: stopped at the session's end

The check found a short that the router did not report, so the router
also misses shorts against special wiring in some cases, not only corner
spacing. As on the top's slew ECO (run 027), giving long held nets back
makes the next round's route harder than the first. B0's top has no
routed layout, GDS, checks or sign-off.
