Stepping B0 patch
=================

Stepping B0 is made from A0's routed databases by rewiring spare cells. Each
level carries one change, so the slice database takes the Rx credit
threshold once and all four slice instances share it, and the top database
takes the periodic-first arbitration. No cell is added, moved or removed,
and the clock trees are left alone. This guide describes how the patches
are built, proved, routed and checked, and what is still open.

Building the patch
------------------

You build one level's whole chain, from synthesis to the checks against
A0, with ``make b0-slice`` or ``make b0-top``. By default the steps start
from the flow's own A0 results in ``build/rpm_slice`` and
``build/flow_top``. To start from other copies, set ``B0_A0_SLICE`` and
``B0_A0_TOP`` to their absolute paths, so that no A0 stage is rebuilt.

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
   * - the patch routed with every other net held
     - ``b0-route``
     - ``LEVEL/6_final.odb``, ``.def``, ``.v``, ``.spef``, and
       ``LEVEL/held/*.log``
   * - GDS of each routed level, the top with B0's slice
     - ``b0-gds``
     - ``LEVEL/6_final.gds``
   * - the slice's abstract and its timing models at SS, TT and FF
     - ``b0-views-slice``
     - ``rpm_slice/rpm_slice.lef``, ``rpm_slice/rpm_slice_*.lib``
   * - design descriptions that name B0's sources, for sign-off
     - ``b0-design``
     - ``design/LEVEL.json``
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
are found by their RTL names. The nets that a patch reads are registers'
outputs or are found by function: ``free_beats_next`` bits by their B0
nets, which keep their names, and each port's ``head_class[p][1]`` as the
output of the staging's class register of that port
(``u_dn_staging.head_class``), whose QN gives the bit's complement. Each
gate takes the nearest free spare that can carry its function. A larger
spare can carry a smaller function with inputs joined (an AOI21 as a NOR2,
an AO22 as an OR2, an AND2 or an AO21).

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
eligible. Both registers offer only their complement (QN), so with
``e_n`` and ``c_n`` for them (``flow/b0/b0_arbiter.tcl``):

.. list-table::
   :header-rows: 1

   * - level
     - signal
     - gates
   * - 1
     - periodic eligible, ``NOR2(e_n, c_n)``
     - 8 NOR2
   * - 2
     - none of a pair of ports, ``NOR2``; the ports are paired by the
       distance between their logic, nearest first
     - 4 NOR2
   * - 3
     - any of four ports, ``NAND2``
     - 2 NAND2
   * - 4
     - any periodic eligible port, an OR2 (an AO22 with inputs joined)
     - 1 AO22
   * - 5
     - contending, inverted: ``c_n & any | e_n`` (an AO22 with both B
       inputs on ``e_n``)
     - 8 AO22

That is 23 gates, five levels from registers. The contending gates are
taken first, nearest the pins they drive; each gate of the OR tree then
takes the spare nearest the middle of the gates it joins, the OR2 among
the eight contending gates that it drives. On the rebuilt top after its
clock tree that placement kept +182.4 ps of A0's +374.6 ps grant loop at
SS on placement parasitics, where one centre for the whole tree kept
+103.2 ps (run 033). The first form of the patch (runs
029 and 032) read the class through A0's slot multiplexer, which reached
it 0.43 ns after the clock at SS, and took up to seven levels, among them
inverters for the polarity of the class nets that A0 happened to have; B0's
top then missed setup by -413.2 ps. A0 now registers the class at the
staging's output, and its arbiter spare clusters carry two gates of most
kinds (``spare_dense_clusters``, ``spare_dense_size``).

Routing the patch
-----------------

The patch is made on A0's ``6_final.odb``, which is filled, and leaves the
wires of the nets it changed as A0 had them. ``make b0-route`` routes it
with every other net held, in rounds of four OpenROAD sessions per level
(``flow/b0/held_*.tcl``, with ``flow/b0/wire_copy.tcl``; the recipe is
``held_route`` in ``flow/b0.mk``):

#. On the patched database, the wires of every net that the patch lists
   are removed, and every other routed net becomes special wiring of its
   own shapes, which the router routes around and never moves; the nets
   that an earlier round gave back stay regular with A0's wires. From the
   second round on, the routed nets start from the wires of the last
   round that routed clean, and each keep-out that an earlier check wrote
   (``held/keepouts.txt``) is added to its held net's special wiring. A
   net outside the patch that has pins but no wire stops the step. The
   result is written as DEF.
#. A session reads that DEF with the level's LEF files, takes the wires
   off the nets that have one, routes globally (global routing skips a net
   that has a wire, and the detailed router needs guides for every net it
   routes), puts the wires back as the detailed router's first route, and
   routes in detail only the nets that are still regular, at most
   ``held_route_iterations`` (24 on the slice, 48 on the top) router
   iterations. It writes each new wire opcode by opcode (``wire_dump``).
   If violations are left, each held net in one with a routed net is
   given back, and the round ends.
#. A session reads the patched database again, removes A0's wires from
   the routed nets and builds their new wires from that file
   (``wire_load``), checks antennas, and writes the database, DEF and
   netlist, then extracts the parasitics with the flow's rules. No cell
   or filler is touched, and every other wire stays A0's.
#. The router's own rule check (``drt::check_drc``) runs on that database,
   where every net is regular again, over the box of the routed nets'
   shapes and 2 um around it. The router judges corner spacing and
   end-of-line keep-out against regular wires only, so step 2 can pass a
   routed wire too close to a held wire's corner: run 026's sign-off found
   six such places, and this check finds the same six on run 026's
   database. Each such place gets a keep-out on the held net: the place's
   box grown by the layer's corner spacing (0.02 um on M2 and M3, 0.04 um
   above), which the next round adds to the held net's special wiring in
   its held DEF only, so that the routed wire moves away and the held net
   keeps A0's wire. A place that an earlier keep-out of the same net
   already covers gives that net back. A violation among routed nets
   alone, or with a supply net, stops the route, as does a round past
   ``B0_HELD_ROUNDS`` (8); but a rule of one routed net alone (a minimum
   width) whose box touches a place where that net meets a held net goes
   with that place, since the keep-out moves the wire there (run 033: the
   top's slew ECO stopped on such a minimum width on M3, beside the
   corner spacing of a held net). The check runs in about 30 seconds on the
   slice.

Giving each held net in such a place back to the router, the first form of
step 4, converged on the slice in three rounds (run 028) but not on the
top (runs 027 and 029): given back with A0's wire, a net had no guides and
the router could not move it, and each round routed the patch from nothing
and met new held corners. With keep-outs and each round starting from the
last, the slice took three rounds, the top's slew ECO three and B0's top
seven (runs 030 to 032). A keep-out on M2 can stand where the router has
no other way to a cell's pin; the round then runs its full iteration count
before that net is given back.

Two other answers to the six places were tried on the slice and left:
giving the held nets back without their wires let a long net
(``_16500_``) take a new path that broke the rule with five other held
nets in the next round, and an obstruction over each place, 18 nm wider
on each side, left the router four violations that it did not clear in 20
iterations.

The ECO round with rerouting (``flow/common/eco_route.tcl``) was used here
first. Its detailed router visits every net of the block again: on the
slice it took about 50 minutes an iteration at three threads, stopped
twice on pins without access point (DRT-1231) on nets that the patch does
not touch, and each retry in the same session started about 670
violations higher than the one before (713, 1,383, 2,053; 1,340 left after
65 iterations of the third). The held route of the same patch took 3 minutes 20 seconds
and ended with no violation after four iterations (14, 5, 4, 0).

The router uses three threads on the slice and eight on the top
(``B0_ROUTE_THREADS_rpm_slice``, ``B0_ROUTE_THREADS_rpm_top``), and every other B0
session two. The slice's abstract and timing models are then written by
the slice's own scripts from the routed B0 level and A0's views SDC, one
corner a session, as for A0. The top's GDS takes B0's slice GDS and LEF.

Checks against A0
-----------------

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - bad input, which must fail
   * - ``b0-xor-LEVEL``
     - no GDS layer below M1 differs, with the shape count of every layer
     - ``b0-xor-negative``: the routed slice GDS with one logic cell moved
   * - ``b0-spares-LEVEL``
     - the spares of each change and where they stand, at most 30 gates,
       each within 15 um of a cell that the change reconnects, and no cell
       or filler added, removed, moved or resized
     - ``b0-spares-negative``: the slice patch with spare gates added up
       to 31, and ``b0-fill-negative``: the routed slice DEF with one
       filler moved by a site
   * - ``b0-clocks-LEVEL``
     - the clock cells, their masters and places, and the pins of every
       clock net traced from the clock ports
     - ``b0-clocks-negative``: the slice patch with one clock buffer moved
       by two sites

Each check reads the routed B0 files of its level, ``LEVEL/6_final.*``.
``make b0-checks-slice`` and ``make b0-checks-top`` run one level's checks
and bad inputs. The proof in ``b0-prove`` is also given A0's unpatched
netlists, and must fail on them.

Signing off B0
--------------

``signoff/rpm_slice_b0.toml`` and ``signoff/rpm_top_b0.toml`` include A0's
limits files unchanged. Each names B0's routed database and GDS, the
netlist synthesized from B0's RTL as ``files.synth``, and a design
description from ``make b0-design``, which names B0's patched sources and
bench. The top takes B0's slice views. Each also has a ``[frozen]`` table
whose start is A0's final database of the level. It keeps the ports, pin
shapes and order, the outline, the placement of every start cell, the
layers below M1 with the fill, and the clock tree. The netlist and the
logic are left out, since the change rewires both.

You run the slice's sign-off from the project's root after ``make
b0-slice``::

   signoff run signoff/rpm_slice_b0.toml --out build/signoff/rpm_slice_b0 -j 4


Results on the copies of A0
---------------------------

The top's figures come from a copy of A0's routed top taken while A0 was
being rebuilt, and must be made again on A0's final top. The slice's come
from run 020's final slice (run 026), except the XOR row, which run 026's
routed patch replaces: no base layer differs, and M1 (29 XOR shapes), M2
(181), V1 (126), V2 (261), M3 (154), V3 (76) and M4 (37) do.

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

On the copy of A0's top, whose patch was not routed, every metal layer of
B0's GDS still equalled A0's.

What is still open
------------------

- Both patches are routed and checked: the slice's (run 030) gives
  SIGNOFF PASS; the top's (run 032, on run 031's top) passes the XOR,
  spare and clock-tree checks.
- The arbiter patch puts up to seven gate levels between an eligibility
  register and the pick, and the class multiplexer lies ahead of it. From
  placement parasitics the grant loop kept 11.3 ps of 336.6 ps; routed,
  B0's top misses setup at SS by -413.2 ps on 81 arbiter endpoints (run
  032), so the change costs more than the 250 ps reserve and B0's top is
  not signed off. A patch of fewer levels, or arbiter spares nearer the
  class logic in A0, has not been tried.
- The proof compares the cones in functional mode with registers cut and
  matched by name. Scan shift, and the random 4,096-pattern match of every
  untouched point, are not proved formally.
