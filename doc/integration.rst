Palomara-RPM integration notes
==============================

Palomara-RPM reaches the chip as one hard macro, ``rpm_top``, of 436.032 x
273.780 um in ASAP7, timed at 850 MHz. It holds four placed copies of the
port slice ``rpm_slice`` (``u_slice0`` to ``u_slice3`` from west to east,
all in R0, at x = 3.456, 111.744, 220.032 and 328.320 um and y = 5.130 um)
and, above them, a 60 um strip with the switch, the arbiter, the tag table,
the staging buffers and the register file. The south edge carries the eight
link ports and faces the PHY row. The north edge carries the engine streams,
the AXI4-Lite port, the core clock and the test controls.

Layouts in the hand-off
-----------------------

The hand-off (section Hand-off files) holds the slice of each stepping and
A0's top (run 042). B0's top is written by ``make handoff`` too, but it is
not signed off (below), so it is not handed off. Every measured figure in these
notes names its run. The block is signed off only when one run of ``make signoff``
from a clean checkout gives SIGNOFF PASS at every level and the project's
own checks pass.

.. list-table::
   :header-rows: 1

   * - stepping
     - level
     - run
     - sign-off
   * - A0
     - ``rpm_slice``
     - 039 (036 with a clock leaf buffer swapped)
     - SIGNOFF PASS, 28 passed
   * - A0
     - ``rpm_top``
     - 042 (run 040's detailed route with run 042's routed ECOs)
     - SIGNOFF PASS, 29 passed
   * - B0
     - ``rpm_slice``
     - 042 (routed again on run 039's A0 slice)
     - SIGNOFF PASS, 29 passed
   * - B0
     - ``rpm_top``
     - 042 (routed on run 042's A0 top)
     - SIGNOFF FAIL: setup -53.2 ps at SS on four grant-loop endpoints

Run 039's slice is run 036's layout with one clock leaf buffer in its SLVT
flavour, so the slice's figures that the swap cannot change name run 036.

Run 042's top is run 040's detailed route with run 042's routed ECOs,
extracted and signed off, and its figures below are read from it. Flat
timing across the hierarchy passes on it (setup +10.5 ps at SS, hold
+1.0 ps at FF flat, run 042). The last routed tops of earlier RTL (runs
031 and 033, and B0's top of run 035) predate the reset mends and are
withdrawn. ``make signoff`` from a clean checkout has not run on these
layouts.

The SRAMs have a typical Liberty view only, derated by 10%, and the top is
timed on the slice's timing models. Every timing figure below rests on
them and is an estimate: the slack, the models' arcs, the clock-tree-path
values, the port skew and the flat timing. The pin capacitances, the static
drops and the scan and spare figures do not rest on the SRAM views. The
drops take each SRAM at the fixed power given under Power.

Pins
----

Every signal pin is on M5 and 0.024 um wide, 0.24 um deep on the south edge
and 0.084 um deep on the north edge (``core_clk`` 0.24 um). Bits ascend from
west to east. The positions below are pin centres as the top's floorplan
stage places them.
The abstract obstructs M1 to M9 over the whole block apart from 1.08 um at
its west and east edges, so no chip wiring can cross it.

The positions come from the top's floorplan stage, which places the pins
by script. They were last read from a routed top's LEF in run 015 and have
not been read from a layout of the current RTL.

Link ports, south edge
~~~~~~~~~~~~~~~~~~~~~~

Each port has 75 pins at a 0.672 um pitch, each straight below the slice pin
that it feeds, with one buffer in the 5 um band between them. From west to
east they are ``pN_link_clk``, ``pN_link_rst_n``, ``pN_rx_credit``,
``pN_rx_data[0]`` to ``[31]``, ``pN_rx_eop``, ``pN_rx_ready``,
``pN_rx_sop``, ``pN_rx_valid``, ``pN_tx_data[0]`` to ``[31]``,
``pN_tx_eop``, ``pN_tx_ready``, ``pN_tx_sop`` and ``pN_tx_valid``.

====  ====================  ============
port  x span (um)           slice
====  ====================  ============
0     5.436 to 55.164       ``u_slice0``
1     55.836 to 105.564     ``u_slice0``
2     113.724 to 163.452    ``u_slice1``
3     164.124 to 213.852    ``u_slice1``
4     222.012 to 271.740    ``u_slice2``
5     272.412 to 322.140    ``u_slice2``
6     330.300 to 380.028    ``u_slice3``
7     380.700 to 430.428    ``u_slice3``
====  ====================  ============

North edge
~~~~~~~~~~

The AXI4-Lite and engine groups stand at a 0.096 um pitch, their ports in
alphabetical order and each bus from bit 0. The scan pins of a slice's
chains stand above the middle of that slice, ``scan_in`` first.

=================================================  ====  ==================  ===================
group                                              pins  x span (um)         clock
=================================================  ====  ==================  ===================
``s_axil_*``, then ``axil_clk``, ``axil_rst_n``    108   26.220 to 36.492    ``axil_clk``
scan chains 0 to 7                                 16    55.116 to 57.420    per chain
scan chains 8 to 15                                16    163.404 to 165.708  per chain
``s_axis_*`` (engine downstream)                   157   187.020 to 201.996  ``core_clk``
``core_rst_n``, ``scan_out[32:39]``, ``core_clk``  10    217.548 to 218.412  per chain
``test_mode``, ``scan_in[32:39]``, ``scan_en``     10    229.356 to 230.220  per chain
``m_axis_*`` (engine upstream)                     161   245.772 to 261.132  ``core_clk``
scan chains 16 to 23                               16    271.692 to 273.996  per chain
scan chains 24 to 31                               16    379.980 to 382.284  per chain
=================================================  ====  ==================  ===================

``core_rst_n`` stands at x = 217.548 um and ``core_clk`` at 218.316 um, near
the middle of the edge over the tag table. ``test_mode`` stands at 229.356 um
and ``scan_en`` at 230.220 um.

The register file decodes word addresses only, so ``s_axil_araddr[1:0]`` and
``s_axil_awaddr[1:0]`` are not read. It answers OKAY or SLVERR only, so
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are always 0. The ports, formats
and registers themselves are given in *Palomara-RPM interface*, section
Registers.

Clocks
------

=============  ================  ===================  ==========  ============
clock          pin               period               ``shift``   uncertainty
                                                                  (hold, setup)
=============  ================  ===================  ==========  ============
``core_clk``   ``core_clk``      1.176 ns (850 MHz)   10 ns       8 ps, 35 ps
``axil_clk``   ``axil_clk``      2.352 ns (425 MHz)   10 ns       8 ps, 35 ps
``link_clkN``  ``pN_link_clk``   3.2 ns (312.5 MHz)   10 ns       100 ps, 100 ps
=============  ================  ===================  ==========  ============

``axil_clk`` is ``core_clk`` divided by two outside the block. Its rising
edges must arrive aligned with every second rising edge of ``core_clk``,
because the two are timed together as related clocks and the register file
passes data to the core logic without a synchronizer. The block's
constraints create both clocks at time zero at their own pins, so the skew
between the two pins is not covered by the block's sign-off and must be held
by your clock tree. Do not declare the two clocks asynchronous.

The eight link clocks come from the PHY complex. Each is asynchronous to the
core clock and to the other link clocks, and serves only its own port's link
logic in the south of its slice. Every crossing inside the block passes a
two-stage synchronizer and is bounded to one core period. The block's
constraints hold no clock groups and no full false paths. The only paths
between a link clock and the core clock that reach the pins are the raw link
resets (section Resets).

In ``shift`` every clock runs at 100 MHz from its own pin, the eight link
clocks included, with ``scan_en`` and ``test_mode`` held at 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - shortest assertion
     - effect of this reset alone
   * - ``core_rst_n``
     - 2 core cycles
     - Every packet, tag, credit, outstanding transaction and counter is
       cleared, and so are LAST_ERROR_LO and LAST_ERROR_HI. Every rate FIFO
       is emptied. The configuration registers keep their values.
   * - ``axil_rst_n``
     - 2 register cycles
     - The configuration registers return to their reset values, and an
       AXI4-Lite transfer in progress is dropped without a response. Traffic
       goes on.
   * - ``pN_link_rst_n``
     - 4 link cycles with the link clock running
     - Port N's link halves are reset, its queued Tx packets are flushed and
       its outstanding transactions end with error completions. The other
       ports carry on.

All three are active low and asynchronous at the pins. Each is synchronized
by two flops in its own domain, which the pin clears at once and which
release on the clock, and the core side synchronizes each raw link reset
itself. The block's constraints bound each raw reset to one core period
(1176 ps) from its pin to the asynchronous clears of both synchronizer
stages, and check no removal on it.

The top's models give ``core_rst_n`` a setup arc against ``core_clk``,
``axil_rst_n`` one against ``axil_clk``, and each link reset one against
its link clock and one against ``core_clk``; none has a hold arc (run
042).
The slice's models give ``core_rst_n`` a setup and a hold arc against
``core_clk`` (the recovery and removal of the flops that it clears), and
each link reset a setup arc against ``core_clk`` and one against its own
link clock (run 039).

The interface specification sets no order between the resets. The core
reset is synchronized once in the top and registered on its way to the
slices, so every level leaves reset on the same edge. Each rate FIFO brings
its two halves out of reset together through a handshake, whichever reset
ends first. The block cannot see a stopped link clock, so a port whose link
clock is stopped stays down only while its link reset is asserted. Hold
``pN_link_rst_n`` asserted while ``pN_link_clk`` is stopped, from power-up
on, and release it only once the clock has run for the 4 cycles in the
table. A port whose clock stops while its link reset is released can stay
up, or come up, and its requests then wait until you assert its link reset,
which ends them with link-reset completions. When each port output leaves
reset, and the rule for an access in the first cycle after a reset, are
given in *Palomara-RPM interface*, section Clocks and resets.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, for its cells and SRAMs
alike. Its pins are 40 straps of each net on M9, 1.6 um wide at a 10.8 um
pitch, running from y = 1.071 to 272.709 um. The ``VSS`` straps start at
x = 2.28 um and the ``VDD`` straps at x = 5.48 um (left edges), 1.6 um apart.
Connect your grid to every strap from above, through V9. The block's IR drop
was computed with all 40 shapes of each net as its supply.

============  ==========================================  ==================
layer         use                                         width, pitch (um)
============  ==========================================  ==================
M1, M2        rails of the top's rows                     0.018, every row
M5            straps in the strip and the band            0.12, 2.16
M6            straps in the strip and the band            0.288, 4.32
M7            sparse straps from M8 to the slices' M6     0.544, 10.8
M8            the block's mesh, last pair at the top      1.6, 10.6
M9            the block's mesh, and its pins              1.6, 10.8
slice M6      each slice's straps and pins, 38 a net      0.288, 5.4
============  ==========================================  ==================

The requirement is a static drop of at most 3% a rail for the block, shared
as 1.5% in the slice and 1.5% in the top. The top's figure counts each slice
at its own run's power, SRAMs included, so the two levels' figures add. SRAM
power is taken as 3 mW per ``fakeram_256x128`` and 1.5 mW per other SRAM.
Both drops assume an ideal supply at the level's pins, so your grid's drop
down to the M9 straps comes on top of them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - drop in the slice, from its M6 pins
     - 1.5%
     - 1.35% (8.5 mV), 46.7 mW (run 039)
   * - drop in the top, from its M9 pins
     - 1.5%
     - 1.31% (8.26 mV) on VDD, 1.30% on VSS (run 042)
   * - both levels, the sum
     - 3%
     - 2.66% (runs 039 and 042)
   * - block power at SS
     -
     - 231.9 mW on the sign-off workload, slices and SRAMs included (run
       042)

Timing views
------------

The top's models are one Liberty file per corner, written from the routed
top with the slices by their own models and the functional SDC.

======  ======================  ====================================
corner  voltage, temperature    sign-off use
======  ======================  ====================================
SS      0.63 V, 100 C           setup, hold, power and IR drop
TT      0.70 V, 25 C            clock pin slew (at most 60 ps)
FF      0.77 V, 0 C             hold
======  ======================  ====================================

The models hold setup and hold arcs on the inputs and clock-to-output arcs
on the outputs, and no arc through the block. The arcs are referenced to the
clock pins, include the block's clock insertion and carry its 5% OCV
derates. The clock-tree-path values, against which your clock tree can
balance, are below (rising edge, estimates).

.. list-table::
   :header-rows: 1

   * - clock
     - SS, TT, FF
   * - ``core_clk``
     - earliest sink 181.6, 142.2, 120.0 ps; latest 626.7, 479.1,
       396.9 ps (run 042)
   * - ``axil_clk``
     - earliest 549.5, 407.5, 322.7 ps; latest 572.6, 426.3, 339.3 ps
       (run 042)
   * - ``pN_link_clk``
     - 0.7 to 1.4 ps, the wire to the slice pins (run 042)

The link clocks reach registers only inside the slices, whose insertion the
slice models carry in their arcs, so the top's model shows only the wire to
the slice pins. Judge the link ports' latency by their arcs.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Scan shift. The models are of ``func`` only, with ``scan_en`` and
  ``test_mode`` held at 0, and hold no arc on either. Time ``shift`` with
  the netlist, the SPEF and the ``shift`` SDC.
- Slew and capacitance limits. The top's models carry no
  ``max_transition`` or ``max_capacitance``, so your tools will not flag a
  slow edge into ``rpm_top``.
- A slow input edge. The input arcs are scalar, taken with a
  ``BUFx2_ASAP7_75t_L`` driving each data input.
- SRAM corners. The models time the SRAMs on their typical view (section
  Layouts in the hand-off).

Input slew and load
~~~~~~~~~~~~~~~~~~~

The top's sign-off configuration drives every input with a
``BUFx2_ASAP7_75t_L``, clocks included, and loads every output with 5 fF. Drive each input with an edge no
slower than that buffer gives, since no check in the models holds you to
it. The output arcs are tabulated from 1.44 to 92.16 fF, but the block's own
slew limit of 320 ps is checked at 5 fF.

The slice's models give each of its 401 data inputs a ``max_transition`` of
50 ps, about three times the edge of that buffer, and the capacitance of the
whole net inside the slice, wire included. The top's repair and sign-off
read that limit. It concerns you only if you time the block flat from both
levels' files.

Pin capacitance in the SS model:

.. list-table::
   :header-rows: 1

   * - pins
     - capacitance
   * - ``core_clk``, ``axil_clk``
     - 9.30 fF, 6.30 fF (run 042)
   * - ``pN_link_clk``
     - 10.72 to 12.59 fF (run 042)
   * - link inputs
     - 0.08 to 0.86 fF (run 042)
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - 0.93 to 5.20 fF (run 042)
   * - ``s_axil_*`` inputs
     - at most 1.33 fF; inputs that drive nothing read 0 (run 042)
   * - ``scan_in``
     - 0.75 to 13.25 fF (run 042)
   * - ``scan_en``, ``test_mode``
     - 1.23 fF, 0.74 fF (run 042)
   * - resets
     - 0.59 to 1.99 fF (run 042)

Port budgets
~~~~~~~~~~~~

A budget is the share of the cycle that your side takes, given as the input
or output delay. It counts from the mean clock arrival at the block's
registers, so you meet it once your clock tree balances against the
insertion above. The minimum delay is 0 on every port, so hold is checked
against a partner that changes at the clock edge. The split between the
levels is derived in *Palomara-RPM constraints*, section Port budgets.

======================================  ===============  ==================  =========
ports                                   clock            your share          ``shift``
======================================  ===============  ==================  =========
``pN_rx_*``, ``pN_tx_*``                ``link_clkN``    1280 ps of 3200 ps  1280 ps
``s_axis_*``, ``m_axis_*``              ``core_clk``     590 ps of 1176 ps   590 ps
``s_axil_*``                            ``axil_clk``     1060 ps of 2352 ps  1060 ps
scan chains 32 to 39                    core, register   588 ps              3000 ps
scan chains ``8k`` to ``8k+5``          ``core_clk``     488 ps              3000 ps
scan chains ``8k+6``, ``8k+7``          link clocks      1500 ps             3000 ps
======================================  ===============  ==================  =========

The registers on port paths must lie within 5% of the period (58.8 ps for
the core clock) of their mean clock arrival at every corner.

.. list-table::
   :header-rows: 1

   * - level
     - ``core_clk`` port skew at SS
   * - ``rpm_slice``
     - 36.4 ps (run 039)
   * - ``rpm_top``
     - 55.7 ps (46.2 ps at TT, 42.2 ps at FF; run 042)

Scan
----

Scan is full apart from the reset synchronizers and the registered copies
of the core reset. These are flops with an asynchronous clear
(``DFFASRHQNx1``) and are left out of the scan chains, since the kit has no
scan flop with an asynchronous clear. Every other flop is a scan flop, each
chain stays within one clock domain, so no lockup latch is needed, and every
clock gate takes its test enable from ``scan_en``. The 40 chains run from
``scan_in[i]`` to ``scan_out[i]``.

Each slice leaves 9 such flops out of its chains (the boundary register of
the core reset and the two synchronizers of each port's link reset in both
domains, run 036), and the top's netlist of the current RTL leaves 6 (the
core and register synchronizers and the two registered copies of the core
reset, run 038).

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops a chain
   * - ``8k`` to ``8k+5``
     - ``u_slice<k>``
     - ``core_clk``
     - 945 to 946 (run 036)
   * - ``8k+6``
     - ``u_slice<k>``
     - link clock of port ``2k``
     - 594 (run 036)
   * - ``8k+7``
     - ``u_slice<k>``
     - link clock of port ``2k+1``
     - 594 (run 036)
   * - 32 to 38
     - top
     - ``core_clk``
     - 921 to 922 (run 042)
   * - 39
     - top
     - ``axil_clk``
     - 116 (run 042)

No chain is longer than 1,000 flops, so a load of the longest chain takes at
most 10 us at 100 MHz. The chains are stitched from each flop's ``QN`` to
the next flop's scan input, so a chain inverts once per flop, and none ends
on a synchronizer's first stage. Take the order and polarity of each chain
from the netlist.

You hold ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in
``shift``. ``test_mode`` reaches only the slices, where it drives nothing,
because ``scan_en`` alone holds the clock gates and synchronizers in
``shift``. Only ``shift`` is constrained. No capture mode is timed, and
neither is a change of ``scan_en``.

The scan shift simulation shifts 128 pattern bits through each of the 40
chains of the routed top, through the four slices' netlists, and passes
(run 042, ``make scan-shift-top``).

Spares
------

Each level carries at least 2% of its instances as spares, placed in
clusters before the clock tree and scan stitching, so spare flops hang on
clock leaves and sit in chains. Each cluster mixes ``NAND2x1``,
``NOR2x1``, ``INVx1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` and the scan
flop ``SDFHx1``, all LVT, on a 14 um pitch. In the top a cluster takes flops
only where a register stands within 15 um. The arbiter's round-robin logic
gets six clusters of its own for the B0 arbiter change, each with the whole
mix of twelve cells, and the Rx credit logic of each slice gets two for the
B0 credit change. Stepping B0 is built from these spares.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - farthest cell from a spare
     - spare gates that B0 takes
   * - ``rpm_slice``
     - 2.61%, 1,010 spares (run 039)
     - 10.6 um (run 039)
     - 14 (run 039)
   * - ``rpm_top``
     - not read yet
     - not read yet
     - 23 (run 042)

Stepping B0
-----------

B0 is a metal-only respin. No cell is added or moved, every layer below M1
is identical to A0's, and the clock tree is unchanged. The outline, the
pins, the power straps and the scan chains' ports stay as they are. No
register changes, so ``ID`` reads ``0x52504D01`` in both steppings and
software cannot tell them apart by it.

What changes at the ports (*Palomara-RPM interface*, section Stepping B0):

- The arbiter grants an eligible periodic request (transfer class 2 or 3,
  interrupt or isochronous) before any control or bulk request, in
  round-robin order among the periodic ones. Both kinds share one
  round-robin pointer, the last port granted. A periodic request without
  credit or on a disabled port holds nothing back. The grant order shows on
  the Tx links, and a continuous supply of periodic requests can hold back
  control and bulk without limit, so the engine must keep periodic traffic
  within its share of the schedule.
- ``pN_rx_credit`` is high only while at least 132 beats (two maximum-size
  packets) and 2 descriptors are free, in place of 66 beats, so the link
  layer sees credit fall one maximum-size packet earlier.

Each change is proved equivalent to its patched RTL and signed off again
with A0's limits. B0's slice is A0's slice with the credit patch routed from
its spares and every other wire as A0 has it, and its abstract and its SS,
TT and FF models come from ``make b0-views-slice``. Its pins, outline,
placement, clock tree and every layer below M1 equal A0's, so the chip
places it as A0's slice. B0's top is A0's top with the arbiter patch routed
in the same way, on B0's slice views. Take B0's top for the chip only once
its sign-off passes (section Layouts in the hand-off).

Hand-off files
--------------

``make handoff`` routes both levels of both revisions when needed, writes
their views and copies the files below into ``build/handoff/a0/rpm_top``,
``build/handoff/a0/rpm_slice``, ``build/handoff/b0/rpm_top`` and
``build/handoff/b0/rpm_slice``, each with a ``SHA256SUMS`` of its files.
B0's top is written on B0's slice views and merges B0's slice into its
GDS.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the layout. The top's GDS contains the routed slice merged in. The
       SRAM cells (38 in the top's GDS, 8 in the slice's) are empty,
       because the kit has no layout for them.
   * - ``NAME.lef``
     - the abstract with pins, power pins and obstructions
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - the timing models, each corner written in a session of its own
   * - ``NAME.v``
     - the routed netlist. The top's holds the slices as ``rpm_slice``
       instances.
   * - ``NAME.spef``
     - the parasitics, from the kit's one set of extraction rules
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the sign-off constraints of each mode

The SDC files read ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
sets each budget against the mean clock arrival, so they load only where
that file is installed. The models were written from a copy of the
functional SDC that drives no clock pin.

Take both levels from one hand-off, in which the top was routed on the slice
views that ship with it. The top's stages read the slice's LEF and models
from the slice's build folder, so a hand-off taken after the slice changes
rebuilds the top on its new views.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - B0's top
     - routed on run 042's A0 top, B0's checks pass, but sign-off fails
       on setup at SS (-53.2 ps on four grant-loop endpoints; the patch's
       spare gates take about 310 ps of the loop, where A0 keeps 276.2
       ps); not signed off
   * - slice utilization, against 56%
     - 57.1% at the final stage (run 036)
   * - ``make signoff`` from a clean checkout, and two complete builds of
       each level compared output by output
     - not run on these layouts (the slice's last comparison, run 034, was
       of RTL before the reset mends)
