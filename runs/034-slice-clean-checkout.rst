Run 034: the slice from a clean checkout, compared with run 020
===============================================================

A checkout of ``173d10a`` in a folder of its own, with an empty build
folder, built the slice with ``make route-slice views-slice`` at the
flow's four threads (17:00 to 19:33, beside the top's route at twelve
threads). The slice's RTL and flow are those of run 020 (flow at
``7ad7375``), which the checkout's build folder still held.

::

    make compare-slice-builds SECOND_SLICE_BUILD=<clean checkout>/build/rpm_slice

.. list-table::
   :header-rows: 1

   * - outputs
     - result
   * - every stage's database, ``1_synth`` to ``6_final`` (16)
     - equal byte for byte
   * - ``6_final.def``, ``6_final.v``, ``rpm_slice.lef``
     - equal byte for byte
   * - ``rpm_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - equal byte for byte
   * - ``6_final.gds``
     - equal apart from the dates of its 169 library and structure records
   * - ``6_final.spef``
     - equal apart from its ``*DATE`` line

24 of 24 outputs agree (``scripts/compare_outputs.py``, whose tests in
``tests/test_compare_outputs.py`` show it failing on a moved shape, a
changed parasitic, a changed byte, a missing file and a broken GDS). The
router took the same five iterations as in run 020's record (9,258, 943,
634, 25 and 0 violations), in 1 h 49 min. So the slice repeats from a clean checkout
at a fixed thread count, and run 020's figures stand for this commit's
slice.

B0's slice
----------

The same checkout then ran ``make b0-slice`` (B0's synthesis, the patch,
its proof, the held route, GDS, views and B0's checks; 19:40 to 20:35).
Its routed files equal those of run 030, as ``make handoff`` had copied
them to ``build/handoff/b0/rpm_slice`` at ``278e983``: GDS (without dates),
LEF, SPEF, netlist and the SS, TT and FF models, 7 of 7
(``scripts/compare_outputs.py``). They also equal, in all 11 outputs from
``6_1_patch.odb`` to the models, the B0 slice that this checkout's build
folder rebuilt at ``94bd236``, whose held route takes a rule of one routed
net beside a held net's place with that place (run 033); on the slice no
such rule arose, and the wires came out the same.

The top has not yet been built twice at one commit to the end; ``make
compare-top-builds`` compares a second top build in the same way.
