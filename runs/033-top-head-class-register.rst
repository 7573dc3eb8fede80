Run 033: the head's class from a register, and B0's arbiter patch on registers only
==================================================================================

Why
---

B0's top missed setup at SS by -413.2 ps (run 032). Its worst path, read in
sign-off's ``timing/func/SS/setup.rpt``, reached the class bit of a port's
head request at 1.138 ns through the slot multiplexer behind
``u_dn_staging.grant_ptr`` (the pointer's QN, a placement buffer with 19
loads, an INVx2 with 22, then an OAI21 and an AO21 that drives 16.1 fF at
256 ps of slew). A0's grant logic after the patch took 0.647 ns to the
endpoint, whose required time was 1.749 ns, so the patch's output had to
arrive by 1.102 ns: before the class itself. No patch of any depth ahead of
the pick could meet timing while the class came from that multiplexer. The
design review's reserve (R7, 250 ps for about four gate levels) counts
from the eligibility register, and so assumed the class as early.

What changed (``975f25a``)
-------------------------

- ``rtl/top/rpm_dn_staging.sv``: ``head_class`` is a register, written with
  the class of the slot that the head pointer reaches in the next cycle
  (the next slot after a grant, else the head slot). Slots are written only
  while no request waits in them, so the register holds the head's class
  in every cycle after one in which the head waited, or after a grant the
  next request; those are the two conditions from which the arbiter judges
  eligibility one cycle ahead, so it holds the class whenever the port can
  be eligible. An assertion checks the register against the slot
  multiplexer in those cycles. A0's grant class now comes from the
  register through the pick's AND-OR.
- ``flow/top/settings.tcl``, ``3_2_spares.tcl``: the arbiter's dense spare
  clusters are six instead of three, each with the whole mix of twelve
  cells; the grant-loop report includes the class register.
- ``flow/b0/b0_arbiter.tcl``: the patch reads QN of the eligibility and
  class registers only, 23 gates in five levels (``doc/b0_patch.rst``,
  section The arbiter patch); ``scripts/b0_sources.py`` takes the class
  registers' QN nets.

Checks on the RTL
-----------------

``signoff run signoff/rpm_top.toml --only lock,design,bench,coverage,mutants
-j 3``: bench 23 of 23 runs pass with the new assertion, coverage passes,
mutants 93.3% (28 of 30) and 100% in control logic. Two survive:
``rpm_tx_unpack.sv`` line 42, as before, and a new draw in the staging
file, bit 3 of ``beats_q``'s reset value in port 3's slot 1
(``rpm_dn_staging.sv`` line 285). Read in the RTL, slot beats reach the
arbiter only through ``head_beats`` and ``next_beats``, whose every use is
gated by ``head_valid``, ``next_valid`` or the pick, and a slot is written
at its allocation before it waits, so no input reaches this mutant; the
tool's proof did not decide it. ``make b0-directed``: the four directed
cases fail on A0's RTL and pass on B0's, as before.

The top rebuilt
---------------

``make route-top`` from synthesis, at twelve threads (started 15:31, flow
at ``975f25a``). Spares at ``3_2_spares``: 1,332 in 186 clusters (6 of them
at the round-robin logic), 3.46% of 38,510 instances. The detailed route
took 2 h 55 min and eight iterations (21,360, 4,298, 3,010, 148, 15, 8, 8
and 0 violations; run 025's took eight too, from 20,009).

The routed slew ECO (``5_5_slew``) put 15 buffers on the nets near their
slew limits (13 moved to clear their pins) and routed 30 nets by the held
route. Its first attempt stopped in round 1: the check found a minimum
width on M3 of ``slew_eco_net_314740`` alone, at the place where the same
wire met held ``_02607_``'s corner (corner spacing and end-of-line
keep-out on M3). The held route stopped on any rule among routed nets
alone; such a rule of one routed net now goes with the held net's place
that it touches (``94bd236``), and the stage ran again from its first
round: 19, 8 and 0 places touching a routed net in three rounds (each
check also reads 512 violations among held nets alone inside the routed
nets' box, which the router's own route had left at none; sign-off's DRC
judges the layout).

The flow's final report (``6_report``, extracted parasitics)::

    final      corner   setup WNS  setup TNS   hold WNS   hold TNS
    final      SS             8.6        0.0       10.7        0.0
    final      FF           262.0        0.0        1.2        0.0
    final: 42770 cells (1951 clock tree, 4562 hold buffers, 4948 other buffers, 1332 spares), 10 macros, 6423.7 um2 of cells
    grant loop slack 329.3 ps at SS at final, against the 250 ps reserve

Sign-off of this top and B0's top on it: run 035.

B0's patch on a copy of the rebuilt top
---------------------------------------

The patch, the cone comparison and the proof ran by ``make`` with
``B0_DIR`` and ``B0_A0_TOP`` pointed at a copy of the top after its clock
tree (``4_3_clock``), written out as its netlist, and
``flow/b0/grant_loop.tcl`` timed the grant loop on placement parasitics,
ideal clocks and A0's slice views (A0's figure: +374.6 ps at SS).

Two placements of the same 23 gates were timed:

.. list-table::
   :header-rows: 1

   * - anchors
     - farthest spare from its anchor
     - nets to route
     - the patch on the worst path
     - B0's grant loop at SS
   * - every gate of the OR tree at the middle of the eligibility and class
       registers (``975f25a``)
     - 12.45 um, the any-periodic OR2 (fanout 8)
     - 46
     - 287.2 ps
     - +103.2 ps
   * - each gate of the OR tree at the middle of the gates it joins, the OR2
       among the eight contending gates it drives
     - 12.43 um, a contending gate (its port's registers lie 35 um apart)
     - 45
     - 203.5 ps
     - +182.4 ps

In the first, the OR2 took an AO22 at x = 175.4 um, 22 um east of the
contending gates it drives, and drove 9.3 fF; in the second it stands at
x = 145.5 um among them (7.0 fF), and every gate of the tree is 41.8, 21.6,
19.6, 63.2 and 57.2 ps long. The second is the patch from here on. Both
prove equal to B0's synthesized netlist:

::

    b0: b0_arbiter uses 23 spare gates
    b0: 31 pins of existing cells moved
    b0: 45 nets to route
    compare: 9757 points in both, 82 differ, 0 only in A0, 0 only in B0
    prove: 9757 points simulated with 4096 random patterns, 0 differ
    prove: PASS, 100 points of the patched netlist equal B0's synthesized netlist

The worst B0 path, ``eligible_q[1]`` to ``grant_engine_tag[2]``, with the
second placement:

.. list-table::
   :header-rows: 1

   * - part
     - delay at SS
   * - register clock to QN
     - 97.5 ps
   * - the patch: NOR2, NOR2 (an AOI21), NAND2, OR2 (fanout 8), AO22
     - 203.5 ps
   * - A0's pick and tag select, a placement buffer with 20 loads
     - 349.1 ps
   * - two hold buffers (HB4xp67) and an OR4 before the endpoint
     - 282.3 ps

The first form of the patch kept +11.3 ps of A0's +336.6 ps on the same
kind of estimate, and routed, it missed by -413.2 ps once the class path
counted. The hold buffers on ``grant_engine_tag``'s input, 236 ps of the
path, belong to A0's hold repair; they sit on the path that setup needs,
not on the short one that needs them (closure, clock trees and hold
buffers). On the same copy with propagated clocks at FF, the short path
that needs them starts at the staging's slot tag registers
(``g_port[1].g_slot[0].tag_q[2]``), whose clock passes their allocation
clock gate on the macro tree and arrives at 339.0 ps, and ends at
``grant_engine_tag[2]``, clocked at 425.7 ps from the register tree: 86.7
ps of skew against about 80 ps of logic, so the two buffers (35.4 and
44.8 ps at FF) answer a real miss, placed where the long path passes too.
Routing the patch costs more: the first form lost about 55 ps
more routed than on placement parasitics inside the loop (+11.3 against
-43.0 ps).

The slice's stages rebuilt, byte for byte
-----------------------------------------

A mistaken command ran the slice's stage recipes in this checkout's build
folder, from synthesis to global route, before it was stopped inside the
slice's detailed route (whose database it never wrote). Every stage's
input hash, which reads the previous stage's database, came out equal to
the one that run 020's build wrote (``make`` left each ``.hash`` file
untouched, and recomputing three of them again left them so), so each
rebuilt database from ``1_synth`` to ``5_1_grt`` equals the old one byte
for byte, at four threads. The slice's logs of those stages, and the first
part of its ``5_2_route`` log, are from this rebuild.
