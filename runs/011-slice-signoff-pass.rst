Run 011: the slice signed off
=============================

The slice was rebuilt from a clean build folder (``make route-slice
views-slice``). It came out as before: 0 router violations, +169.3 ps of
setup at SS and +0.8 ps of hold at FF in the flow's final report. The
first ``signoff run`` on it then failed three layout checks that run 009
had passed:

::

    FAIL  routing      5 of 18 items passed
            fail rules/Corner_Spacing/M3: 1656 in .../routing/violations.txt
    FAIL  drc          2 of 7 items passed
            fail rule/M3.S.6: 600 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS

Cause and fix
-------------

The slew ECO of the previous session (5_3_eco) extracted parasitics to
find the slew misses and then wrote the same database. Extraction drops the
router's patches, so the final database and its GDS lost them. The stage
now writes its swaps to a list, and a second session (5_3_apply) applies
them to the routed database, which was never extracted. The swap is the
same (``_37767_``, NAND2x1 from RVT to LVT), the SPEF is identical, and so
are the timing models, so the top needed no new run.

Verdict at ``47e5c8c``
----------------------

``SIGNOFF PASS rpm_slice: 27 passed; not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func / shift)
     - +169.3 / +493.0 ps
   * - hold slack, FF
     - +0.7 ps
   * - power at SS
     - 46.7 mW, 40.8 mW of it in the SRAMs
   * - static IR drop
     - 1.35% (8.5 mV)
   * - clock skew / latency
     - 86.5 / 338.0 ps
   * - coverage, lines / branches
     - 100% / 99.7%
   * - mutants, all / control
     - 86.7% / 95%
   * - router and DRC violations
     - 0 / 0

The project's own checks on the same database: the scan shift passes on
all 8 chains (592 to 943 flops) and fails on a broken chain; the target
check passes every target except utilization (57.7% against 56%); the
clock report reads core_clk 317.7 to 410.1 ps with clock pins at 77.6 ps
against 320 ps. Flat timing across the hierarchy was not run, since the top
is not routed.
