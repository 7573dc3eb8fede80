Run 017: two builds of one commit, and the slice with chains ordered by leaf
===========================================================================

Two builds that differed
------------------------

Run 014 and run 016 built the top from the same flow and the same
synthesized netlist, and their routed layouts differed. Each stage's
database of both builds was reduced to a digest (every cell with its
master, place, orientation and status, every net with its pins and wire
length; ``flow/common/db_digest.tcl``) and compared with
``scripts/compare_builds.sh``:

::

    2_1_floorplan  157b2c4b5a6f 157b2c4b5a6f 32562 32562
    ...
    4_1_cts        cd508d242581 cd508d242581 38933 38933
    4_2_repair     adbffaac49da 90e337f719c1 44744 44744

    < I _49365_ XNOR2x2_ASAP7_75t_L 158868 247320 MY PLACED
    < I _49366_ OAI22x1_ASAP7_75t_SL 158976 247050 MX PLACED
    > I _49365_ XNOR2x2_ASAP7_75t_L 158868 247320 R0 PLACED
    > I _49366_ OAI22x1_ASAP7_75t_SL 158976 247050 R180 PLACED

Every stage up to the clock trees agreed. After the repair stage every cell
stood in the same place, and two cells differed in orientation. The only
step there that sets orientations is ``optimize_mirroring``. Run on one
database five times, at one thread and at eight, it gave the same result
each time, so the exact cause inside the step was not found. It was taken
out of the placement and repair stages of both levels, at the cost of its
wire-length gain (it mirrored about 16,000 cells of the top).

The slice's clock-tree stage was then rebuilt in a session of its own from
the same placed database and matched the build's digest exactly. ``make
repeat-top`` builds the top a second time to global route and compares
every stage, and ``make repeat-top-negative`` shows the comparison failing
on two different databases. Two complete top builds of one commit have
not been compared yet.

Scan chains ordered by clock leaf
---------------------------------

The chains were stitched by placement before the trees were built, so that
neighbours in a chain hung on different leaves, and the skew between
leaves became hold time on the shift path. The clock-tree stage of both
levels now orders each domain's chains by leaf (``flow/common/scan_order.tcl``):
the leaves by a nearest-neighbour walk over their centres, then the flops
of each leaf the same way, cut into chains of their former lengths, with
no chain ending on a synchronizer's first stage. The slice orders each
domain as a whole:

::

    chain  0  core_clk      942 flops  leaf changes  672 ->   70  wire   1486 ->   2215 um
    chain  6  p0_link_clk   598 flops  leaf changes  328 ->   45  wire   1096 ->   1339 um
    leaf changes in all chains: 4450 -> 650

The slice was routed from the clock-tree stage on (flow at ``4d52b64``;
the later window setting gives the slice the same database, checked by
digest), with hold repair on a 15 ps margin instead of 10 ps, so that the
slice keeps the hold margin that timing it flat in the top costs. The
router ended with 0 violations after 58 minutes.

Hold buffers of the slice at the repair stage, by the pin they delay and
its clock (run 011's figures are read from run 016's rebuild of the slice,
whose routed database is identical to run 011's):

.. list-table::
   :header-rows: 1

   * - class
     - run 011
     - run 017
   * - scan input, core clock
     - 2,700
     - 587
   * - scan input, link clocks
     - 3,216
     - 3,425
   * - functional data
     - 1,554
     - 2,355
   * - SRAM pin
     - 532
     - 552
   * - all, at repair
     - 8,002
     - 6,919
   * - all, routed
     - 8,213
     - 6,992

The core clock's shift paths lost four fifths of their buffers. The link
clocks' did not change, because their 100 ps of hold uncertainty in shift
mode, which the limits lock, needs about 100 ps on every link shift path
whatever the leaf. The higher margin added about 800 buffers on functional
paths.

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - run 011
     - run 017
   * - setup WNS at SS
     - +169.3 ps
     - +96.1 ps
   * - hold WNS at FF
     - +0.8 ps
     - +5.9 ps
   * - cells at global route
     - 36,116
     - 34,925
   * - cell area at global route
     - 5,470.6 um2
     - 5,349.4 um2
   * - utilization (``check-targets-slice``)
     - 57.7%
     - 57.1%
   * - core clock spread after the tree
     - 92.4 ps
     - 112.1 ps

Utilization still misses 56%. It needs about 230 um2 less, and a hold
buffer is about 0.1 um2. A third attempt, ``repair_timing -recover_power``
after setup repair (the slice has about 100 ps of setup to spare), was
tried at the repair stage in a session of its own. It resized 1,926 cells
and saved 14 um2 (0.07 points), because it swaps threshold voltages more
than it downsizes, so it was not kept. The link clocks' scan hold buffers,
about 340 um2, are what limits the figure.

Timing models
-------------

The slice's timing models (``6_timing_model.tcl``) now give each of the
401 data inputs a ``max_transition`` of 50 ps and, as its capacitance, the
whole net inside the slice at that corner, wire included. The model's arcs
are scalar and were taken at the edge of the SDC's driving cell, so the
limit keeps the top from driving slower edges into the slice than the
model has seen. OpenSTA takes no ``set_max_transition`` on pins, so the
limit lives in the model, where the top's repair and sign-off both read it.

Sign-off
--------

``signoff run signoff/rpm_slice.toml --record -j 4`` on this layout passed
27 checks and failed one:

::

    FAIL  clocks       21 of 22 items passed, 934 s
    port_skew/func/SS/core_clk: 0.061456 ns (at most 0.0588),
      u_port1.u_north.dn_data[70]$_DFF_P_/CLK at 0.4174, mean 0.3559; 2 of 636 port registers over
    SIGNOFF FAIL rpm_slice (not signed off): 27 passed; failed: clocks

Setup is +96.7 ps at SS and hold +5.9 ps at FF. The late port registers
hang on ``clkbuf_leaf_82_core_clk_regs`` behind the branch buffer
``clkbuf_4_14_0_core_clk_regs``, a BUFx12 that drives 41 fF of wire and
13 loads, 94 ps from its input to the leaf at SS. Run 011's tree, on the
placement with mirrored cells, had 92.4 ps of spread and passed. A swap of
that clock path to SLVT on the routed database would bring the two
registers within the limit, but it changes the slice's timing models, on
which the top was already being rebuilt (run 019), so it is listed in
``signoff/pending`` and left for the next rebuild of both levels.

Not checked
-----------

Two complete top builds of one commit (``make repeat-top``) were not run.
