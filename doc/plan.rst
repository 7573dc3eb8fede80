Palomara-RPM plan
=================

Palomara-RPM is the USB 3 root-port multiplexer of a PC chipset. It joins
the chipset's one protocol engine to eight SuperSpeed ports and matches the
rates of Gen 1 and Gen 2 links to the engine's 128-bit stream. It is built
in ASAP7 at 850 MHz as four identical port slices (``rpm_slice``), hardened
once and placed four times, and a top level (``rpm_top``) that holds the
packet switch, the transaction arbiter, the tag table, the host-side staging
buffers and the register file. The ports, packet formats and registers are
given in the interface specification. This document gives the structure,
the floorplan, the clocking and the budgets from which the implementation
is built.

Stepping A0 is the base tapeout and carries spare cells. Stepping B0 is a
metal-only respin for two changes, described at the end.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - memory
   * - slice, per port and direction
     - rate FIFO: two clocks, Gray pointers, two 32-bit link words per
       64-bit entry, a 64 x 2 flop array for the end-of-packet and
       one-word flags, reset handshake
     - one ``fakeregfile_64x64``
   * - slice, per port and direction
     - packet buffer of 256 beats, switch side first, with its descriptor
       queue
     - one ``fakeram_256x128``
   * - slice, per port
     - header parse (Rx) and generation (Tx)
     -
   * - slice, per port
     - tag insertion and stripping, with the outstanding table of
       ``DESC_DEPTH`` entries and their timeouts
     -
   * - slice, per port
     - Rx link credit, kept in the link domain
     -
   * - slice
     - switch-side registers along the north edge
     -
   * - top
     - packet switch: a register stage above each slice, broadcast
       downstream, a 2:1 merge above each slice and a central merge
       upstream, and the upstream scheduler
     -
   * - top
     - transaction arbiter: round-robin grant, per-port credits, two held
       free-tag candidates
     -
   * - top
     - tag table, 128 entries of 128 bits
     - two ``fakeregfile_128x64``
   * - top
     - staging, 128 beats each way
     - two ``fakeregfile_128x64`` a direction
   * - top
     - AXI4-Lite register file and counters
     -

Each SRAM, clock gate and synchronizer is behind a wrapper of its own. The
SRAM words carry data only. Flags and per-packet fields are held in flops
beside them.

``DESC_DEPTH`` sets the descriptor queues and the outstanding tables. The
architecture allows 8 to 32 and plans 16. It is set in one package and was
chosen at the first synthesis to bring the slice nearest its estimate of
22,000 cells. It is 8 (section Sizes).

Data flow
---------

Upstream, a port's link layer delivers 32-bit words. The Rx link half packs
two words per FIFO entry and keeps the port's Rx link credit. The core half
parses words 0 and 1 from the first FIFO entry of a packet and looks the
packet up in the outstanding table then, while it builds the 128-bit beats.
A packet that matches a transaction gets its tag, and the transaction's
final answer marks the packet as its completion. Beats go into the Rx packet
buffer, and a descriptor is queued when the last beat is in. The port's
request to the switch carries the beat count of its head packet. The
upstream scheduler grants one whole packet at a time, round-robin over
ports, one fixed latency ahead of the merge, so packets follow each other
with no idle cycle. At the merge every matched packet reads the tag table
for the engine's tag, and a completion frees its tag and returns its credit.
The packet then passes the upstream staging buffer to ``m_axis``.

Downstream, each request from ``s_axis`` goes into its port's 16-beat
partition of the downstream staging buffer. It is eligible as soon as its
header beat is in. The arbiter grants one eligible request a cycle,
round-robin over ports, to a port with credit when a free tag exists. The
grant takes the tag and the credit and writes the request's context into the
tag table. The switch streams the request from its partition as the
engine's beats arrive. In the slice, tag stripping writes the outstanding
table, header generation builds the USB header, the packet waits in the Tx
packet buffer, and the Tx FIFO unpacks it to link words.

Pipelines
~~~~~~~~~

Each row is a register stage on ``core_clk``. The link halves and the FIFO
crossings are on each port's link clock.

.. list-table::
   :header-rows: 1

   * - path
     - stages
   * - completion to grant
     - slice output register (cycle 0), register above the slice (1),
       central merge (2), tag-table read (3), tag and credit back (4),
       grant (5)
   * - upstream grant to merge
     - scheduler grant register, register above the slice, then at the
       slice's pins 5 cycles from grant to first beat, the register above
       the slice and the merge; the same for every port. The slice shows
       its next head packet 3 cycles after the grant at its pins, so the
       scheduler grants one port again no sooner than that round trip
       allows
   * - downstream
     - staging write, eligibility, grant, staging read, register above the
       slice, slice input register, then tag stripping and the Tx buffer

The completion-to-grant distance is 5 cycles against the 6 required. The
arbiter's grant, credit update and free-tag choice close in one cycle. The
free-tag search runs beside it and only refills the two candidates, so the
128-bit search never enters the grant loop. A tag freed while a candidate is
empty goes straight into it in cycle 4, so even with every tag out the freed
tag can be granted in cycle 5.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (hold, setup)
     - source and reach
   * - ``core_clk``
     - 1.176 ns
     - 8 ps, 35 ps
     - north edge; the whole top and the core side of every slice
   * - ``axil_clk``
     - 2.352 ns
     - 8 ps, 35 ps
     - north edge, at the register file's west end; ``core_clk`` divided by
       two outside the block, edge-aligned and timed with it as a related
       clock
   * - ``link_clkN``
     - 3.2 ns
     - 100 ps, 100 ps
     - south edge beside port N; only that port's link half in the south of
       its slice

All are timed at SS 0.63 V 100 C with 5% on-chip variation, and for hold
also at FF. In ``shift`` every clock runs at 100 MHz from its own port.

The core clock's tree at the top is balanced to the slices' own insertion
at their clock pins (364 ps at SS), so the top's registers are clocked
about 650 ps after the port. Their spread at SS is held to 150 ps (run
039: 138.1 ps after the tree; run 038 read 165.4 ps before the clock
mends). It is limited by the
clock gates, each of which the tree builder balances as one sink with its
own subtree, and by the long trunks across the 436 um strip. Sign-off
judges the spread only at registers on port paths, within 5% of the period
of the clock's mean. The slice's routed ECO swaps the clock buffers above
any port register more than 4% late to SLVT, which took the slice from
61.5 ps to 41.7 ps (run 020).

The tree builder splits the top's register tree from its macro tree at the
clock port. A port register and the register at the mean arrival that its
budget counts from then share no clock path, so the derates act on the
whole insertion, and each engine input needs about 36 ps of hold at every
corner before repair. Hold is repaired with the LVT hold cells alone, and
the regular buffers and inverters are kept out of hold repair (run 039).
The clock pin slew at TT is kept under 60 ps by placing a tree buffer that
drives a slice's clock pin at that pin, by moving a register more than 25
um from its leaf to a nearer leaf of its own kind, and by a BUFx16f for
each SRAM's two clock pins. At run 039's global route no clock pin read
over 58 ps; routed, sign-off reads 40.5 ps at TT (run 042). The tree
leaves the up-staging's output registers, below their clock gate, up to
60.2 ps before the core clock's mean at SS, over the 58.8 ps that port
registers may be from it; the routed ECO swaps the leaf buffers above
those more than 55.8 ps from the mean to a slower flavour, which left
them at most 55.7 ps early at SS (run 042).

Every crossing between a link clock and ``core_clk`` passes a two-stage
synchronizer: the FIFO pointers and the returned Rx space and sent counts as
Gray codes, and the resets. Each is bounded by a maximum delay of one core
period instead of being timed as a path. The register file and the core
logic are on related clocks and need no synchronizer.

Resets
------

Each raw reset passes a two-stage synchronizer in its own domain, whose
flops are cleared from the pin and release on the clock, so a reset acts
from the edge at which its pin is first low. The logic behind the
synchronizers has synchronous resets. The core reset is synchronized once in
the top and registered once more before it goes to the slices. Each slice
registers it again at its north edge before it fans out to about 7,000
flops, and the top delays its own copy by the same register, so every level
leaves reset on the same edge. These registered copies are cleared together
with the synchronizer. Each slice stretches it to 8 core cycles before it
crosses to the link halves. The core side synchronizes each raw link reset
itself, so it sees a port go down while the port's link clock is stopped.
The FIFO reset handshake and the effect of each reset alone are given in
the interface specification.

Floorplan
---------

The block is a row of four slices along its south edge, which faces the PHY
row, with the top's strip above them.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - south band
     - 5 um high
     - link port buffers
   * - slices
     - 98 x 196 um each, 4 um apart
     - ``u_slice0`` to ``u_slice3``, west to east, all R0
   * - top strip
     - 60 um high
     - the switch, arbiter, staging and register file, with the six SRAMs
       along its north edge
   * - block
     - about 410 x 266 um
     -

In a slice the four packet buffers stand in two columns back to back in the
middle. Port 0's pair is in R0 with its pins facing west, and port 1's pair
is mirrored with its pins facing east. The four FIFOs stand at the west and
east edges near the south with pins facing inward, so each port has its own
channel from its link pins at the south to its switch pins at the north,
with its link domain at the channel's south end. A band along the north edge
holds the switch-side registers. The macros block M1 to M4 only, so M5 and
M6 cross them.

The switch has one register stage above each slice, which also merges that
slice's two upstream ports, and a merge stage at the center, so no bus
crosses more than about 200 um in a cycle. The horizontal buses, about 480
wires on each side of the center, run in a band of about 20 um along the
south of the strip. The six SRAMs (8.36 x 33.6 um, pins on one long side)
stand along the strip's north edge above that band, with their pins facing
the logic beside them: the staging buffers under the engine pins at the
middle, the tag table beside them over the arbiter. A strip of 60 um holds
the bus band, the SRAMs and their halos. At 40 um the SRAMs would come down
into the bus band, where 445 tracks at full use would face 480 wires.

Sizes
-----

The slice outline comes from the utilization target of 56%, spares
included:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - packet buffers, 4 x 16.72 x 84 um
     - 5,618 um2
   * - rate FIFOs, 4 x 8.36 x 28 um
     - 936 um2
   * - cells (estimate before synthesis)
     - 4,200 um2
   * - core area at 56%
     - (5,618 + 936 + 4,200) / 0.56 = 19,204 um2
   * - outline at 1:2
     - 98 x 196 um

The block is then 4 x 98 um of slices, 3 channels of 4 um and the core
margins, about 410 um wide, and 5 + 196 + 60 um of band, slices and strip
with margins, about 266 um high. Both outlines are fixed once the first
synthesis gives the real cell area.

First synthesis
~~~~~~~~~~~~~~~

The slice was synthesized with the flow's settings at three values of
``DESC_DEPTH`` (run ``depth-sweep``, RTL of commit ``758b44a``). Counts leave
out buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - cells
     - all cells
     - flops
     - cell area
   * - 8
     - 23,820
     - 25,413
     - 6,642
     - 3,656 um2
   * - 16
     - 31,384
     - 33,582
     - 8,436
     - 4,807 um2
   * - 32
     - 49,416
     - 53,259
     - 12,362
     - 7,524 um2

``DESC_DEPTH`` 8 comes nearest the estimate of 22,000 cells, 8% over it, and
is taken. The descriptor queues, the outstanding tables and their picks
grow with the depth, so the step from 8 to 16 costs about 7,600 cells. At 8
the Tx credit is 8 requests a port, 64 in all, so the 128 tags are never the
limit. The top's own logic synthesized to 35,738 cells with 16, and to
32,915 cells at 8 after a rework of its queues and counters, twice its
estimate of 16,000. Most of the excess is the 48 32-bit counters of the
register file (about 9,400 cells) and the per-port request and packet queues
of the staging buffers (about 4,800 cells downstream), which the function
needs.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``cfe9197``. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
names that reason.

The outlines below are derived from the frozen RTL and the 56% target. They
become the goal on ``die_area_um2`` of each level.

.. list-table::
   :header-rows: 1

   * - level
     - derivation
     - outline
     - die area
   * - ``rpm_slice``
     - (6,554 of SRAMs + 3,667 of cells + 484 of scan flops + 623 of
       repair at 15% + 106 of spares + 134 of taps) / 0.56 = 20,658 um2 of
       core at 1:2, with 1.08 um margins, snapped to 0.432 um across and
       0.54 um up
     - 104.112 x 208.440 um
     - 21,701.1 um2
   * - ``rpm_top``
     - four slices at a 108.288 um pitch (a 4.176 um channel) and 3.456 um
       edge margins across, and 5.13 um of band, the slice and a 60 um
       strip up
     - 436.032 x 273.780 um
     - 119,376.8 um2

Other budgets:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
   * - switch bandwidth
     - 850 MHz x 128 bits = 108.8 Gb/s each way, against 8 x 10 Gb/s x
       128 / 132 = 78 Gb/s for eight Gen 2 ports and 80 Gb/s of link words
   * - Rx FIFO depth
     - the longest stall of Rx buffer writes is a run of switch reads of one
       port's whole buffer, 256 beats or 301 ns, in which the link delivers
       94 words, 47 of the 64 entries
   * - Rx link credit
     - 66 beats (one maximum-size packet) and 2 descriptors free, counted
       in the link domain, so the crossing delays only the return of space
   * - Tx credit
     - ``DESC_DEPTH`` requests and 256 beats a port, three maximum-size
       requests of 65 beats
   * - tags
     - 128, against eight ports of 8 requests of credit
   * - grant-loop reserve
     - 250 ps of setup slack at SS: 190 ps for the four gate levels that
       B0 adds, and 60 ps for its longer spare wiring. The loop runs from
       the arbiter's grant, eligibility and pointer registers and the
       staging's register of each head's class back to them; every input
       that B0's change reads is one of these registers
   * - IR drop
     - 3% a rail for the block, shared as 1.5% in the slice and 1.5% in
       the top, using 3 mW a 256x128 SRAM and 1.5 mW each other SRAM

Placed instances
~~~~~~~~~~~~~~~~

The requirement's estimate is about 104,000 placed instances and 38 SRAMs
for the block. The routed layouts of run 017 (slice) and run 019 (top)
hold the following, counted by ``make instance-classes``. Taps and fill
are not placed instances and are shown apart.

.. list-table::
   :header-rows: 1

   * - class
     - ``rpm_slice``
     - ``rpm_top``
     - block, four slices
   * - logic
     - 19,065
     - 27,667
     - 103,927
   * - flops
     - 6,643
     - 6,434
     - 33,006
   * - clock tree
     - 1,308
     - 2,294
     - 7,526
   * - hold buffers
     - 6,992
     - 4,844
     - 32,812
   * - spares
     - 1,020
     - 1,440
     - 5,520
   * - SRAMs
     - 8
     - 6
     - 38
   * - placed
     - 35,036
     - 42,685
     - 182,829
   * - taps
     - 3,502
     - 2,881
     - 16,889
   * - fill
     - 269,528
     - 619,141
     - 1,697,253

The block holds 38 SRAMs as planned. Its 182,829 placed instances are
1.8 times the estimate, because synthesis gave the top twice its estimated
cells and because hold repair adds about 33,000 buffers, of which the
link clocks' 100 ps of hold uncertainty in shift mode needs about 13,700
on the slices' scan paths.

Power
-----

The slices route and strap on M1 to M6, with their power pins on M6. The
top routes signals on M1 to M7 and carries the block's mesh on M8 and M9,
dropping onto the slices' M6 straps.

Test and spares
---------------

Every flop is a scan flop, stitched by placement, apart from the reset
synchronizers and the registered copies of the core reset. Those have an
asynchronous clear, which no scan flop of the kit has, and are left out of
the chains. Each chain stays within one clock domain, so no lockup latch is
needed. Clock
gates are ICG cells with their test enable on ``scan_en``. Each slice has
six chains on ``core_clk`` and one on each link clock, and the top has seven
on ``core_clk`` and one on ``axil_clk``.

Spares are at least 2% of each level's instances, a mix of gates and scan
flops in clusters, so that no cell is farther than 15 um from one. They are
added after global placement and before the clock tree and scan stitching,
so spare flops sit on clock leaves and in chains. Clusters are denser around
the arbiter's round-robin logic and the Rx credit logic.

Stepping B0
-----------

B0 rewires spares in metal only, at most 30 gates a change, with no cell
added or moved, every layer below M1 identical and the clock tree unchanged.

- In the arbiter, a pending isochronous or interrupt request with credit
  wins over bulk and control requests ahead of round-robin order, and ties
  stay round-robin. A periodic request without credit blocks nothing. The
  request class already reaches the arbiter in A0 and is counted in the
  register file. The staging presents each head's class from a register,
  written with the class of the slot that the head pointer reaches in the
  next cycle, so that the class reaches the arbiter as early as the
  eligibility register's output. The slot multiplexer behind the pointer
  had put it 0.43 ns after the clock at SS, later than any four gate levels
  ahead of the pick allow (run 032).
- In each slice, ``pN_rx_credit`` is withheld below two maximum-size
  packets of Rx space instead of one. Only the beat threshold changes.

Each change is proved equal to its patched RTL and signed off again with
A0's limits.
