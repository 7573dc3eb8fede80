Run 009: first sign-off run of the routed slice
===============================================

The slice was taken from its placed database through the clock trees,
repair at SS and FF, global and detailed routing, fill and the KLayout
stream (flow at ``c633004``), and its views were written one corner a
session (``make views-slice``). ``signoff run signoff/rpm_slice.toml`` then
ran every check once on the routed result.

Verdict
-------

``SIGNOFF FAIL rpm_slice (not signed off): 23 passed; failed: gatesim,
structure, crossings, electrical, record``. Timing, DRC, LVS, antenna,
equivalence, coverage, mutants, the power grid and static IR passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +169.3 ps
   * - hold slack, FF
     - +0.7 ps
   * - detailed-route violations
     - 0
   * - cells at synthesis (sign-off's count)
     - 25,492
   * - cell area
     - 5,475.1 um2
   * - power
     - 46.7 mW

Misses
------

* ``gatesim``: every run failed at 1 ns with ``Assertion failed in
  rpm_tb.dut.u_up_switch`` on the synthesized and the final netlist. The
  gate-level runs start every register of the surrounding top RTL at random
  or at all ones, so the top's own assertions judged state before the reset
  had reached it. The bench now holds assertions off for the first 32 core
  cycles of its initial reset; the gate-level runs have not been repeated
  with that change yet.
* ``structure``: ``test_mode`` is an unread input of the slice. The slice's
  clock gates take ``scan_en``, and ``test_mode`` reaches the slice only so
  that its port list matches the plan. Not yet fixed or listed.
* ``crossings``: the shift-mode entry for the raw link resets matches
  nothing, because sign-off does not search the shift mode. The entry is
  to be removed.
* ``electrical``: 12 pins over the 320 ps slew limit at SS, worst
  ``place1326/A`` at 331.7 ps. They need an ECO stage on the routed
  database.
* ``record``: the run was not made with ``--record``.
