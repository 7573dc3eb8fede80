# Palomara-RPM

Palomara-RPM is the USB 3 root-port multiplexer of a PC chipset. It joins the
chipset's protocol engine to eight SuperSpeed ports, matches Gen 1 and Gen 2
link rates to the engine's 128-bit AXI4-Stream channels, and tracks every
transaction it starts by a tag and a credit. It is built in ASAP7 at 850 MHz
as four identical port slices (`rpm_slice`), hardened once and placed four
times, and a top level (`rpm_top`) with the packet switch, the transaction
arbiter, the tag table, the staging buffers and the AXI4-Lite register file.

![routed rpm_slice](runs/img/rpm_slice_routed.png)

![routed rpm_top](runs/img/rpm_top_routed.png)

**Status: not signed off as a release.** The RTL was frozen at `cfe9197`
(see the plan, Outlines at RTL freeze); since `975f25a` the top's staging
presents each head's class from a register, so that B0's arbiter change
can meet timing (run 033). Both levels of A0 and B0's slice gave SIGNOFF
PASS on layouts built in this checkout's build folder by the flow at the
commits named below, the A0 top on the RTL before `975f25a`; the top of
the current RTL is being rebuilt (run 033) and is not signed off yet.
`make signoff` from a clean checkout has not been run, so no release is
declared, and every miss stands in `signoff/pending` with its cause.

- A0 slice (run 020, flow at `7ad7375`): SIGNOFF PASS, 28 checks; again
  at `aefca90` on the same layout, 29 passed (run 035). Its
  utilization stays at 57.1% against 56% (pending), and its timing views
  carry the OCV derates (up to 60.1 ps at SS).
- A0 top (run 031, flow at `5d32c75`, RTL before `975f25a`): SIGNOFF PASS, 29 checks, DRC, LVS
  and slew among them; setup +17.9 ps at SS, hold +7.2, +12.8 and
  +5.1 ps at SS, TT and FF, clock pin slew at TT 39.0 ps, port skew
  38.2 ps, drop 1.31%. It is run 025's layout with the routed slew ECO
  (`5_5_slew`): 21 buffers on the 11 nets whose loads came within 6% of
  their slew limits, routed with every other wire held. The held route now
  converges: a place where a routed wire comes too close to a held wire
  gets a keep-out on the held net, and each round starts from the wires of
  the round before (run 030).
- B0 slice (run 030, flow at `1a3bd0f`): SIGNOFF PASS, 29 checks, routed
  again by the new held route; no layer below M1 differs from A0's, 14
  spare gates, clock tree unchanged.
- B0 top (run 032, flow at `83fedd6`): routed by the held route in seven rounds on run 031's
  layout from 29 spare gates, and it passes B0's own checks (no layer
  below M1 differs, 29 spare gates, clock tree unchanged), but it is not
  signed off: setup at SS misses by -413.2 ps on 81 arbiter endpoints, and
  every other sign-off check passes (29, DRC and LVS among them). The
  arbiter patch chains six x1 spare gates into the grant loop, which A0
  leaves +349.4 ps, so the change costs more than the plan's 250 ps
  reserve; and it read the class through the slot multiplexer, which
  reached it too late for any patch ahead of the pick.
- A0 top of the current RTL (run 033, `975f25a`): the head's class comes
  from a register at the staging's output, and the arbiter has six spare
  clusters of the whole mix. On its database after the clock tree, B0's
  new arbiter patch (23 spare gates, five levels, inputs from registers
  only) proves equal to B0's netlist and keeps +182.4 ps of A0's +374.6 ps
  grant loop at SS on placement parasitics. Routed (flow at `975f25a`
  and `94bd236`), the flow's final report reads setup +8.6 ps at SS, hold
  +10.7 ps at SS and +1.2 ps at FF, 42,770 cells, and the grant loop
  +329.3 ps at SS. Sign-off (run 035): SIGNOFF FAIL, 26 passed; slack,
  DRC and LVS pass (setup +5.7 ps, hold +1.2 ps); electrical misses on one
  slew ECO buffer's input (323.5 ps against 320; the fix, `14a38e8`, puts
  the buffer of a one-cluster net halfway and has not run), clocks on
  clock pin slew at TT (63.3 ps against 60, 7 pins), and levels because the
  slice's sign-off record predated the RTL change (renewed since, SIGNOFF
  PASS at `aefca90`).
- B0 top on run 033 (run 035): 23 spare gates, routed in five held-route
  rounds, XOR, spares and clock tree pass; setup at SS -96.5 ps on 9
  endpoints (run 032: -413.2 ps). The worst path ends at the staging's
  class register, whose input takes the grant and carries two hold buffers
  (198.6 ps) against the gated slot clocks' skew; the loop into the grant
  keeps +102.2 ps. Not signed off.

What is done:

- the specification and its design review, the Murphi models of the tag
  and credit protocol, and the reference model
- the RTL of both levels (`DESC_DEPTH` 8) with the completion-to-grant
  assertion, the self-checking top-level bench (eleven runs), a slice
  bench at the slice's own pins (`[[extra_bench]]`), mutants and coverage
  of both levels, and the four-state reset check
- constraints of both levels in both modes
- scan stitching by placement, then ordering by clock leaf once the trees
  stand (`flow/common/scan_order.tcl`), and the scan shift simulation,
  which passes on both routed levels (run 017: 8 chains of 592 to 943
  flops; run 019: 40 chains of 120 to 943 flops) and fails on a broken
  chain
- both levels routed to GDS, each with a scripted Vt-swap ECO on the
  routed database (`5_3_eco`); the top with each SRAM on a clock buffer of
  its own (`4_3_clock`) and its SRAM pins on the M4 tracks
- the slice's timing models with a 50 ps slew limit and the whole net
  capacitance on each data input, which the top's repair and sign-off
  read
- hold buffers reported by the class of pin they delay
  (`report_hold_buffers`), and placed instances by class
  (`make instance-classes`)
- `make compare-slice-builds` and `compare-top-builds`, which compare two
  complete builds output by output (`scripts/compare_outputs.py`, tested
  on bad inputs in `tests/`): the slice built from a clean checkout at
  `173d10a` equals run 020's in all 24 outputs, every stage's database,
  DEF, netlist, LEF and the three timing models byte for byte, and GDS and
  SPEF apart from their dates (run 034)
- `make repeat-top`, which builds the top twice to global route and
  compares every stage, and its bad input; `optimize_mirroring` is out of
  the flow, because it was the first step at which two builds of one
  commit differed (run 017)
- the hand-off targets of both levels (`make handoff`), the target checks,
  the clock-tree report and flat timing (with the top's own port reference
  pins in the flat view), each with its bad inputs, and `make signoff`
- CI's independent steps side by side (12:55 to 6:52 from an empty build)
- stepping B0 in RTL and bench: both changes as patches in `eco/` with
  their directed cases, each failing on A0 and passing on B0 (`make
  b0-directed`); the patches from A0's spares, 14 gates in the slice and
  29 in the top, proved against B0's netlist on the changed cones; the
  route of each patch with every other net held as special wiring (`make
  b0-route`, `flow/b0/held_*.tcl`), in rounds whose last step runs the
  router's own rule check around the routed nets; a place where a routed
  wire comes too close to a held wire gets a keep-out on the held net for
  the next round, a held net that blocks the router is given back, and
  each round starts from the wires of the round before (run 030: the
  slice in three rounds, B0's top in seven); B0's sign-off
  configurations (`signoff/rpm_slice_b0.toml`, `rpm_top_b0.toml`); and
  B0's own checks (layer XOR, spare use, clock trees),
  each failing on a bad input (`make b0-checks`), which the routed B0
  slice passes (run 030: no base layer differs, 14 spare gates, 979 clock
  cells and 7,838 clock pins unchanged); B0's slice gives SIGNOFF PASS
  (run 030); B0's hand-off views and sign-off in `make handoff` and `make
  signoff`
- the top's routed slew ECO (`5_5_slew`, `flow/top/slew_eco.tcl`, on by
  default; `TOP_SLEW_ECO=0` leaves it out): nets with a load within 6% of
  its slew limit at any corner get their loads split into clusters of at
  most 12 behind buffers, each buffer moved where no other net's M1 or M2
  wire lies on its pins, and the touched nets routed by the held route
  (run 031: 21 buffers on 11 nets, three rounds; the top's slew passes)
- the integration notes (`doc/integration.rst`)
- the routed ECO's port-skew step in the slice (run 020): port registers
  more than 4% of the period after their clock's mean get SLVT clock
  buffers above them
- the repair stages of both levels lift the case analysis of `scan_en`
  and `test_mode` around `repair_design`, which skips a constant net
- the ECO round with rerouting (`flow/common/eco_route.tcl`): only new and
  resized cells are legalized, touched nets are unrouted, and a detailed
  route must end at 0 violations; a route that stops on DRT-1231 lists its
  pins, and the next run unroutes their nets from the start. It runs as the
  top's stage `5_4_eco` on request (`TOP_ECO_ROUTE=1`) and as `make
  eco-proof-slice`; it routed clean on a 6,248-cell test design
- the slice bench's `link_resets` and `rx_credit` runs, and a bounded and
  unbounded proof of the Rx buffer's match-result queue (`make
  formal-rx-results`)
- the top's M8 straps at a 10.6 um pitch, whose last pair lies along the
  core's top edge (run 023)
- hold repaired and checked at TT as well as FF in the top's repair stages
  and routed ECOs (run 023)
- stage hashes that take in every setting a stage's scripts read, digits
  and braces in the name included
- the OCV derates in each setup and hold arc of both levels' timing models
  (`flow/common/model_derate.tcl`), which checks each arc against the
  tool's own figure without derates, and its bad input (`make
  model-derate-negative`, run 024)

What is open:

- `make signoff` from a clean checkout: not run. The sign-off figures of
  both levels come from layouts built stage by stage in this checkout's
  build folder (A0 slice run 020, A0 top run 031, B0 slice run 030, B0
  top run 032). The slew misses of the top's global route (run 025: the
  global-route estimate of a 59-load scan-enable net was 196.5 ps where
  the routed net read 335.4 ps at FF) are answered after routing, by the
  routed slew ECO; a slow-load step at global route that would prevent
  them was not built
- the held route spends a round of the full iteration count wherever a
  keep-out on M2 blocks the router's only way to a pin (run 030: five of
  six keep-outs on the slice, one of twenty on the top's slew ECO; run
  032: two rounds of 48 iterations); giving M2 places back at once was
  not tried
- the ECO round with rerouting has not run to the end on either level's
  real layout: its detailed route visits every net again and took as long
  as a first route (34 minutes for the slice's first iteration at four
  threads), so the slice's proof was stopped unfinished and the top's
  `5_4_eco` was left out of run 021. B0 no longer uses it (run 026)
- the Rx buffer clears the hold of a non-final matched result written into
  a full result queue in the cycle another is read at the same position
  (`make formal-rx-results` fails on the unit). The port never holds more
  than four of its five results (proved), so no input reaches it
- the slice's utilization, 57.1% against 56%. The link clocks' 100 ps of
  shift hold uncertainty needs about 3,400 hold buffers on their scan
  paths, about 340 um2, and neither the leaf order nor power recovery
  freed enough
- flat timing: run 031 passes in both modes (`make flat-timing`: func
  setup +17.9 ps at SS and hold +0.2 ps at FF flat, as run 025; run 023
  missed by -4.0 and -9.9 ps). The slice models read the top's hold 5.0 ps
  better than flat (+5.2 against +0.2 ps), so they do not bound it yet,
  and the flat hold margin is 0.2 ps
- the spread of the top's registers: the plan sets 150 ps at SS. Run 023
  had 148.1 ps after the tree and 156.4 ps routed; run 025 has 188.5 ps
  after the tree, from four late registers on two leaves that also carry
  SRAM clock pins until each SRAM gets its own clock buffer
  (`4_3_clock`), and 152.5 ps routed (flow's report)
- two complete top builds of one commit have not been compared (the
  slice's have, run 034). `make
  handoff` wrote the hand-off files of A0 (runs 020 and 031) and B0 (runs
  030 and 032) into `build/handoff/a0` and `build/handoff/b0` at
  `278e983`; B0's top among them is not signed off
- the top of the current RTL (runs 033 and 035): not signed off (slew on
  one pin, clock pin slew at TT, the slice's record to renew); B0's top on
  it misses setup by -96.5 ps at the class register's input. Next: the
  class registers of head and next slot chosen by the registered grant,
  so that no grant enters a class register's input, or the gated slot
  clocks brought to the register leaves; the slew ECO fix; the slice's
  sign-off again; then the top rebuilt and both steppings signed off
- B0's top of run 032 (RTL before `975f25a`) misses setup in the arbiter's grant loop: -413.2 ps
  at SS, 81 endpoints, all arbiter registers; the worst path runs from
  `grant_ptr[7]` through the class decode, six spare gates of the patch
  (0.38 ns) and A0's grant logic; the grant loop proper (arbiter register
  to arbiter register, `make b0-grant-loop`) falls from +349.4 ps in A0 to
  -43.0 ps in B0. Every other check of B0's top sign-off passes,
  routing, DRC, LVS and frozen among them (SIGNOFF FAIL, 29 passed,
  failed: slack). The answer, a class register in A0 and a patch of five
  levels from registers, is run 033
- a latent defect in the slice's Rx buffer: a result written into its full
  match-result queue in the cycle another is read loses its timer hold.
  The port is proved never to fill that queue (`make formal-rx-results`),
  so no input reaches it, and the check of the buffer alone stays a miss
- two surviving mutants at the top (rpm_tx_unpack.sv line 42, and since
  `975f25a` a new draw in the staging, bit 3 of a slot's beat count at
  reset, read only while the slot waits, after its allocation writes it)
  and two in the slice (a final answer's timer hold and a FIFO macro's
  write clock), which no input can reach, as the testbench guide and run
  033 explain

## Targets

Figures are from the runs named beside them, whose records are in `runs/`:
the slice of runs 017 and 020 and the top of runs 019, 023, 025 and 031
(run 025: flow at `afb77e9`; run 031: run 025's layout with the slew ECO,
flow at `5d32c75`). Slack is at SS with 5% OCV and the SRAMs' 10% derate, and
every figure that rests on the SRAMs' typical-only views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 850 MHz, setup uncertainty 35 ps | routed WNS +97.3 ps, TNS 0 (`signoff`) | 020 |
| core clock, top | 850 MHz | routed WNS +17.9 ps, TNS 0 (`signoff`) | 031 |
| hold | no negative slack at FF | slice +7.0 ps; top +5.1 ps at FF, +12.8 ps at TT, +7.2 ps at SS (`signoff`) | 020, 031 |
| flat timing | the top's own figures | func setup +17.9 ps flat and on the slice models; hold +0.2 ps at FF flat in func and shift, +5.2 ps on the slice models (`make flat-timing`) | 031 |
| slice cells | about 22,000 | 25,492 at synthesis (sign-off's count), `DESC_DEPTH` 8; 35,036 placed | 011, 017 |
| top cells | about 16,000 | 32,552 at synthesis (sign-off's count); 42,685 placed besides the slices, 4,844 of them hold buffers | 019 |
| placed instances, block | about 104,000 and 38 SRAMs | 182,829 with four slices (32,812 hold buffers), 38 SRAMs (`make instance-classes`) | 017, 019 |
| `DESC_DEPTH` | 8 to 32, nearest the estimate | 8 | 001 |
| upstream links at line rate | at least 78 Gb/s | 79.37 Gb/s | 017, 019 |
| downstream links at line rate | at least 78 Gb/s | 79.78 Gb/s | 017, 019 |
| switch, saturated, each way | at least 107.7 Gb/s | 108.84 Gb/s | 017, 019 |
| mutants, top | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% at `975f25a` (96.7% at run 019's RTL) | 033 |
| mutants, slice | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100%, with the slice bench (86.7% and 95.0% by the top bench alone) | 020 |
| arbiter grant loop (R7) | at least 250 ps setup slack at SS | routed +349.4 ps (`make check-targets-top`, extracted SPEF); current RTL +374.6 ps after the clock tree on placement parasitics, +182.4 ps with B0's patch | 031, 033 |
| completion to grant | at most 6 core cycles, from an assertion | 5 cycles, assertion `a_grant_after_completion` in `rpm_top` | 019 |
| slice utilization | 56% with spares, final | 57.1% (miss, `signoff/pending`) | 020 |
| spares | at least 2%, within 15 um, flops on leaves and in chains | slice 2.38%, 11.4 um; top 2.78%, 12.9 um, all 113 spare flops on leaves and in whole chains | 017, 023 |
| SLVT share | at most 32% of cells | slice 6.27%, top 9.14% | 017, 019 |
| channels between slices | at most 10 um | 4.176 um | 019 |
| layers | slice M1-M6, top M1-M7, power M8-M9 | slice signals M1-M6, supply at most M6; top signals M1-M7, mesh on M8 and M9 | 017, 019 |
| clock trees | skew and insertion per clock; clock pin slew at most 60 ps at TT | slice clock pin slew 57.3 ps, core_clk port skew 41.7 ps at SS (58.8 ps); top clock pin slew 39.0 ps at TT, core_clk port skew 38.2 ps at SS (run 031); top registers 567.4 to 720.0 ps, spread 152.5 ps (run 025, flow's report; plan 150 ps) | 020, 025, 031 |
| congestion (R9) | no overflow | global route converged at an adjustment of 0.20, no overflow; over the strip and channels median 48.6%, 90th percentile 86.1% | 019 |
| coverage, top (in CI) | 90% of lines and branches | lines 100%, branches 99.8% | 019 |
| coverage, slice (in CI) | 90% of lines and branches | lines 100%, branches 99.7% | 017 |
| static IR drop (R10) | 1.5% a level | slice 1.35% (8.5 mV, run 020); top 1.31% (8.3 mV, sign-off's `ir`) | 020, 031 |
| outline | slice 104.112 x 208.440 um, block 436.032 x 273.780 um | as planned (the `die_area_um2` goals pass) | 017, 019 |
| sign-off | SIGNOFF PASS at both levels | A0 slice: SIGNOFF PASS, 28 passed (run 020's layout, flow at `7ad7375`, config at `93fc97a`); A0 top: SIGNOFF PASS, 29 passed (run 031, flow at `5d32c75`, RTL before `975f25a`; the current RTL's top, run 033, SIGNOFF FAIL on clocks, electrical and levels, run 035); B0 slice: SIGNOFF PASS, 29 passed (run 030, flow at `1a3bd0f`); B0 top: not signed off, setup -413.2 ps at SS in the grant loop (run 032), -96.5 ps with the class register (run 035); `make signoff` from a clean checkout not run | 020, 030, 031, 032 |

## Using the repository

The test command is `make ci` (also what `.ci/run` calls). It runs the
sign-off command's lock, design, bench, coverage and mutant checks on both levels, the
reference model's tests, the four-state reset check, the slice's flow through
placement with its checks, the early sign-off of both levels' constraints, and
the floorplan and scan check.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench` | the top-level bench, every run |
| `make model` | the Murphi models of the tag and credit protocol (needs the Debian package rumur) |
| `make model-test` | the reference model's tests |
| `make ci-flow-slice` | the slice from synthesis to stitched placement |
| `make place-top` | the top from synthesis to placement |
| `make route-slice views-slice` | the slice to GDS, with its abstract and its SS, TT and FF models |
| `make route-top` | the top to GDS on the slice's views, with the SRAM clock buffers, its routed Vt-swap ECO (setup, slew and hold), with `TOP_SLEW_ECO=1` a routed slew ECO (`5_5_slew`, held route), and with `TOP_ECO_ROUTE=1` a slew and hold ECO with rerouting (`5_4_eco`) |
| `make eco-proof-slice`, `eco-proof-slice-negative` | the ECO round with rerouting (`flow/common/eco_route.tcl`) on a copy of the routed slice, and its bad input, a register pin under an obstruction |
| `make check-sram-tracks-top`, `check-sram-tracks-negative` | the top's SRAM pins on M4 tracks, and the check's bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of A0 and B0 in `build/handoff/a0` and `build/handoff/b0` |
| `make signoff` | both levels rebuilt, then `signoff` and every project check, with a summary |
| `make scan-shift` | the scan shift of both routed levels, and of a broken chain |
| `make check-targets-slice`, `check-targets-top`, `check-targets-negative` | the targets that `signoff` does not measure, and their bad inputs |
| `make flat-timing`, `clock-report`, and their `-negative` targets | flat timing across the hierarchy and the clock-tree report |
| `make repeat-top`, `repeat-top-negative` | the top built a second time to global route and compared stage by stage, and the comparison's bad input |
| `make compare-slice-builds SECOND_SLICE_BUILD=DIR`, `compare-top-builds SECOND_TOP_BUILD=DIR` | two complete builds of a level compared output by output |
| `make instance-classes` | placed instances by class at each level and in the whole block |
| `make bench-slice` | the slice bench at the slice's own pins |
| `make formal-rx-results` | the Rx buffer's match-result queue: its bound in the port (proof) and its full-queue corner (a listed miss) |
| `make b0-rtl`, `bench-b0`, `b0-directed`, `b0-gates` | stepping B0: its patched sources, its bench, its directed cases on A0 and B0, and a gate estimate of each change |
| `make b0-prove` | stepping B0: each change patched into A0's routed database from its spares, and proved equal to B0's synthesized netlist |
| `make b0-route`, `b0-gds`, `b0-views-slice`, `b0-design` | stepping B0: each patch routed with every other net held, in rounds checked by the router's own rules, its GDS, the slice's abstract and timing models, and the design descriptions for sign-off |
| `make b0-checks`, `b0-checks-slice`, `b0-checks-top` | B0 against A0 on the routed files: the layer XOR, the spare use of each change with every cell and filler, and the clock trees, with a bad input for each |
| `make b0-slice`, `b0-top` | one level's whole B0 chain from synthesis to its checks |
| `make b0-grant-loop` | the grant loop of A0's and B0's routed tops at SS on their extracted parasitics |

`build/` holds every generated file and can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the protocol models.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, the clocking and the budgets.
- `doc/interface.rst`: ports, formats and registers, to verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/constraints.rst`: the constraints by mode and the split of the port budgets.
- `doc/integration.rst`: the integration notes for the chip.
- `doc/b0_patch.rst`: how stepping B0 is patched from A0's spares, proved and checked.
- `model/findings.rst`: what the protocol models found.
