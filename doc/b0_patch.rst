Stepping B0 patch
=================

Stepping B0 is made from A0's routed databases by rewiring spare cells. Each
level carries one change, so the slice database takes the Rx credit
threshold once and all four slice instances share it, and the top database
takes the periodic-first arbitration. No cell is added, moved or removed,
and the clock trees are left alone. This guide describes how the patches
are built, proved and checked, and what is still open.

Building the patch
------------------

You build both patches and their proofs with ``make b0-prove``, and the
checks against A0 with ``make b0-checks``. By default the steps start from
the flow's own A0 results in ``build/rpm_slice`` and ``build/flow_top``. To
start from other copies, set ``B0_A0_SLICE`` and ``B0_A0_TOP``.

.. list-table::
   :header-rows: 1

   * - step
     - target
     - result in ``build/b0``
   * - B0's RTL, patched from ``eco/``
     - ``b0-rtl``
     - ``src/``
   * - synthesis of B0's RTL with the flow's own ORFS settings
     - ``b0-synth``
     - ``synth/LEVEL/1_synth.v``
   * - cone comparison of A0's routed netlist with B0's
     - (part of ``b0-prove``)
     - ``compare/LEVEL/compare.txt``
   * - A0 nets that the patch reads, found by function
     - (part of ``b0-patch``)
     - ``LEVEL/sources.tcl``
   * - the patch in an OpenROAD session on A0's ``6_final.odb``
     - ``b0-patch``
     - ``LEVEL/6_1_patch.odb``, ``.v``, ``.def``, and the lists of spares,
       moved pins and nets to route
   * - equivalence of the patched netlist with B0's synthesized netlist
     - ``b0-prove``
     - ``prove/LEVEL.log``
   * - GDS of each patched level
     - ``b0-gds``
     - ``LEVEL/6_1_patch.gds``
   * - grant loop of A0 and B0 from placement parasitics
     - ``b0-grant-loop``
     - ``rpm_top/grant_loop_*.log``

Synthesis runs the ORFS synthesis step with the slice's and the top's own
configurations, so it uses the slang front end, the empty adder map, the
flow's ABC script and the flow's don't-use list. Only the RTL root differs.

Matching the cones
------------------

Both netlists are cut at registers, clock gates, macro pins and ports, and
every net is simulated from the same 4,096 random register states and
inputs, with ``scan_en`` and ``test_mode`` held low. Registers are matched
by name without Yosys's cell-type suffix. A register that synthesis left
unnamed is paired with its B0 counterpart by its next-state function. A
point whose next-state function differs is a changed point. Inside each
changed cone, a net of A0 that has a net of equal function in B0, in
either polarity, is matched. The logic that differs is the part of the cone
between the changed points and the last matched nets.

On the slice, only ``rx_credit`` of both ports differs, and the A0 logic
that differs is the beat compare on ``free_beats_next`` and the AND that
feeds the register. On the top, 66 registers differ (the grant, pointer and
eligibility registers), and the difference begins where the eligibility
registers enter the round-robin pick.

The patch scripts find no object by its cell or net name in A0. Registers
are found by their RTL names. The nets that a patch reads are found by
function: ``free_beats_next`` bits by their B0 nets, which keep their names,
and each port's ``head_class[p][1]`` by the slot multiplexer over
``class_q`` and ``grant_ptr``, either as one net, its complement, or two
disjoint nets whose OR it is. Each gate takes the nearest free spare that
can carry its function. A larger spare can carry a smaller function with
inputs joined (an AOI21 as a NOR2, an AO22 as an OR2 or an AND2).

The Rx credit patch
-------------------

A0's credit logic already requires at least 66 free beats, so the patch
ANDs a compare for 132 beats onto the net that feeds the register, ahead of
any hold buffers. The compare is bit 9 or 8 of ``free_beats_next``, or bit 7
with any of bits 6 to 2. It takes seven gates a port.

The arbiter patch
-----------------

Every logic pin on an eligibility register's output moves to the port's
contending signal, inverted like the register output, and the scan input
behind it stays on the register. The contending signal is the port's
eligibility ANDed with its class bit or with no periodic port being
eligible. Its gate is an OAI21 where A0 has the class bit as a net, and an
AO21 (an AO22 with two inputs joined) on the register output where the bit
is split in two. The OR over the eight ports' periodic-eligible terms takes
NOR2 and NAND2 levels, and NOR2 with an inverter for a two-term OR, because
the AO22 cells near the arbiter are needed for the contending gates.

Checks against A0
-----------------

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - bad input, which must fail
   * - ``b0-xor``
     - no GDS layer below M1 differs, with the shape count of every layer
     - ``b0-xor-negative``: the slice GDS with one logic cell moved
   * - ``b0-spares``
     - the spares of each change and where they stand, at most 30 gates,
       each within 15 um of a cell that the change reconnects, and no cell
       added, removed, moved or resized
     - ``b0-spares-negative``: the slice patch with spare gates added up to 31
   * - ``b0-clocks``
     - the clock cells, their masters and places, and the pins of every
       clock net traced from the clock ports
     - ``b0-clocks-negative``: the slice patch with one clock buffer moved
       by two sites

The proof in ``b0-prove`` is also given A0's unpatched netlists, and must
fail on them.

Results on the copies of A0
---------------------------

These figures come from copies of A0's routed databases taken while A0 was
being rebuilt. They must be made again on A0's final databases.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, Rx credit
     - top, arbiter
   * - spare gates (limit 30)
     - 14
     - 29
   * - pins of existing cells moved
     - 2
     - 30 on 21 cells
   * - farthest spare from a reconnected cell
     - 4.4 um
     - 13.9 um
   * - points proved equal to B0 (changed, and behind the patch)
     - 2
     - 84
   * - points equal in simulation
     - 8,289
     - 9,741
   * - XOR shapes below M1
     - 0
     - 0
   * - clock cells and clock pins unchanged
     - 979 and 7,838
     - 1,924 and 8,494
   * - grant loop slack at SS, placement parasitics
     -
     - +11.3 ps against A0's +336.6 ps

The patches are not routed, so every metal layer of the B0 GDS still equals
A0's, and the XOR shows no difference on any layer.

What is still open
------------------

- The patched nets are not routed. The shared ECO route procedures do not
  exist yet, and ``make b0-route`` stops with a message until they do.
- The arbiter patch puts up to seven gate levels between an eligibility
  register and the pick, and the class multiplexer lies ahead of it. From
  placement parasitics the grant loop keeps 11.3 ps of 336.6 ps, so the
  change costs more than the 250 ps reserve, and B0's routed timing may
  miss.
- The proof compares the cones in functional mode with registers cut and
  matched by name. Scan shift, and the random 4,096-pattern match of every
  untouched point, are not proved formally. Sign-off's equivalence, timing,
  DRC and LVS of B0 are not run yet.
