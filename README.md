# Palomara-RPM

Palomara-RPM is the USB 3 root-port multiplexer of a PC chipset. It joins the
chipset's protocol engine to eight SuperSpeed ports, matches Gen 1 and Gen 2
link rates to the engine's 128-bit AXI4-Stream channels, and tracks every
transaction it starts by a tag and a credit. It is built in ASAP7 at 850 MHz
as four identical port slices (`rpm_slice`), hardened once and placed four
times, and a top level (`rpm_top`) with the packet switch, the transaction
arbiter, the tag table, the staging buffers and the AXI4-Lite register file.

![routed rpm_slice](runs/img/rpm_slice_routed.png)

The routed slice above is run 036's layout, of the current RTL, which run
039 signs off with one clock leaf buffer in its SLVT flavour. The routed
top below is run 042's final layout, of the current RTL: run 040's
detailed route with run 042's routed ECOs.

![routed rpm_top](runs/img/rpm_top_routed.png)

**Status: not signed off as a release.** Since `6c3dadc` every reset acts
from its pin: the synchronizers are cleared from the raw reset and release
on the clock, a timeout decided under one TIMEOUT value lapses when the
value changes, and a request that the link was down for while it came in
is flushed (`e5a51f1`). These change both levels, so every layout built
before them is withdrawn from the hand-off. On the current RTL, A0's
slice and top and B0's slice are signed off; B0's top misses setup in the
grant loop. The status and the targets name the run and commit of each
figure. Run 042's figures come from the flow at `3c3af04` (A0's top),
`ce7801d` (B0's slice) and `4ece3c4` (B0's top).

- A0 slice (run 039, run 036's layout with the routed ECO's clock pin
  step of `5108cb6`; sign-off at `000bf82`): SIGNOFF PASS, 28 passed.
  Setup +84.2 ps at SS, hold +5.2 ps at FF, clock pin slew 57.9 ps at TT,
  port skew 36.4 ps, drop 1.35%, mutants 93.3% and 100% in control. The
  project's own utilization target is missed (57.1% against 56%,
  `signoff/pending`).
- B0 slice (run 042 at `ce7801d`, on A0's run 039; built again from a
  new checkout, as in run 041 at `a96fb01`): the credit patch from 14
  spare gates, proved, routed by the held route in three rounds; B0's
  checks pass (no layer below M1 differs, 14 spare gates, clock tree
  unchanged); SIGNOFF PASS, 29 passed, with the same figures as run 039.
- A0 top (run 042, flow at `3c3af04`, on run 039's slice views; run
  040's detailed route): the routed ECO judges setup at SS alone and hold
  at TT alone and at FF alone, as sign-off does; a port-skew step slows
  three clock leaf buffers above early output registers; slower flavours
  at FF hold the paths from the slices' outputs to 15 ps on the models;
  the slew ECO buffers four nets (18 buffers) and its held route ends in
  three rounds. Sign-off (`signoff run`, run 042): SIGNOFF PASS, 29
  passed. Setup +10.2 ps at SS, hold +15.6 ps at SS, +10.1 ps at TT and
  +5.7 ps at FF, core clock port skew 55.7, 46.2 and 42.2 ps at SS, TT and
  FF (58.8 ps), clock pin slew 40.5 ps at TT, drop 1.31%. Flat timing
  passes (`make flat-timing`): setup +10.5 ps, hold +1.0 ps at FF flat in
  both modes. The scan shift passes on all 40 chains.
- B0 top (run 042, on A0's run 042 top): the arbiter patch from 23 spare
  gates, proved on its 100 changed points (A0's own netlist fails the
  proof), routed by the held route in seven rounds; B0's checks pass (no
  layer below M1 differs, 23 spare gates, 1,949 clock cells and 8,545
  clock pins unchanged). Sign-off (`signoff run`, run 042): SIGNOFF FAIL
  on setup at SS alone, -53.2 ps on 4 of 15,393 endpoints, all in the
  grant loop (`make b0-grant-loop`: -34.4 ps into the grant from the
  eligibility registers, against +276.2 ps in A0). The patch's five spare
  gates take about 310 ps of the loop, where run 033's took 167 ps.

What is done:

- resets that act from their pins (the synchronizers and the registered
  copies of the core reset are cleared at once and release on the clock),
  the port latency of each reset in the interface specification, and a
  bench that judges them from the pin, with the shortest legal resets in
  traffic (run 036); a timeout decision that lapses with its TIMEOUT
  value; a request that the link was down for while it came in is flushed
- the top's repair delays the staging slot registers' outputs where they
  miss hold into the grant loop, ahead of hold repair, so no hold buffer
  lands on the class or engine-tag registers' inputs (run 038: 64 delay
  cells, none of the 23 registers with a hold buffer at its input)
- tie cells beside their pins, and a buffer on each scan input port, at
  both levels
- the specification and its design review, the Murphi models of the tag
  and credit protocol, and the reference model
- the RTL of both levels (`DESC_DEPTH` 8) with the completion-to-grant
  assertion, the self-checking top-level bench (eleven runs), a slice
  bench at the slice's own pins (`[[extra_bench]]`), mutants and coverage
  of both levels, and the four-state reset check
- constraints of both levels in both modes
- scan stitching by placement, then ordering by clock leaf once the trees
  stand (`flow/common/scan_order.tcl`), and the scan shift simulation,
  which passes on the routed slice (run 039: 8 chains of 594 to 946
  flops) and fails on a broken chain; on a top of the current RTL it has
  not run (run 019's top of earlier RTL passed with 40 chains)
- the slice routed to GDS with a scripted Vt-swap ECO on the routed
  database (`5_3_eco`), which also swaps clock buffers for the clock pins'
  slew at TT; the top's flow to GDS with the same ECO, each SRAM on a
  clock buffer of its own (`4_3_clock`) and its SRAM pins on the M4 tracks,
  routed only on RTL before the reset mends (runs 031 and 033)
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
  23 in the top (run 035), proved against B0's netlist on the changed cones; the
  route of each patch with every other net held as special wiring (`make
  b0-route`, `flow/b0/held_*.tcl`), in rounds whose last step runs the
  router's own rule check around the routed nets; a place where a routed
  wire comes too close to a held wire gets a keep-out on the held net for
  the next round, a held net that blocks the router is given back, and
  each round starts from the wires of the round before (run 030: the
  slice in three rounds, B0's top in seven; run 035: B0's top in five); B0's sign-off
  configurations (`signoff/rpm_slice_b0.toml`, `rpm_top_b0.toml`); and
  B0's own checks (layer XOR, spare use, clock trees),
  each failing on a bad input (`make b0-checks`), which the routed B0
  slice passes (run 039: no base layer differs, 14 spare gates, clock
  tree unchanged); B0's slice gives SIGNOFF PASS (run 039); B0's hand-off views and sign-off in `make handoff` and `make
  signoff`
- the top's routed slew ECO (`5_5_slew`, `flow/top/slew_eco.tcl`, on by
  default; `TOP_SLEW_ECO=0` leaves it out): nets with a load within 6% of
  its slew limit at any corner get their loads split into clusters of at
  most 12 behind buffers, each buffer moved where no other net's M1 or M2
  wire lies on its pins, and the touched nets routed by the held route
  (run 031: 21 buffers on 11 nets, three rounds, and the top's slew
  passed); run 035 found one buffer's input at 323.5 ps against 320 ps,
  and the buffer of such a net now goes halfway along it (`14a38e8`), not
  yet run on a routed top
- the integration notes
- the routed ECO's port-skew step in the slice (run 020): port registers
  more than 4% of the period after their clock's mean get SLVT clock
  buffers above them
- the top's routed ECO port-skew step (run 042): each port register more
  than 55.8 ps from its clock's mean, read as sign-off reads it (the
  middle of the early and late arrival, against the mean of every flop of
  the clock), gets the clock buffer above it a flavour slower or faster
- content stamps in place of dates for B0's synthesis, patch and held
  route, the top's slew held route and both levels' views (`ce7801d`,
  `4ece3c4`), so a new checkout builds none of them again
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

- B0's top misses setup at SS by 53.2 ps on four grant-loop endpoints
  (run 042). Each of the patch's 23 gates is the nearest free spare to its
  anchor, so the 23 gates spread over seven spare clusters across 27 um:
  in the worst path the first NOR2 stands 11 um from its anchor and 20 um
  from the next gate, and the five x1 gates take 314 ps with their wires. A0's 250 ps reserve in the grant
  loop (R7) is met (+276.2 ps) but does not cover this patch. Not mended:
  choosing the spares for the whole path's delay rather than each gate's
  distance, and reserving the arbiter clusters' gates for this change,
  are the next steps; each needs a new held route (57 min) and sign-off
  (45 min). A trial of the first on placement estimates gained about 27
  ps, and the held route cost the patch about 68 ps more than routing
  cost A0 (run 042 record), so neither alone closes the loop
- a full top rebuild: from the routed ECO to a sign-off takes about 2.5 h
  (ECO 35 min, slew ECO and held route 35 min, final stage 5 min, views
  25 min, sign-off 45 min, run 042); a full top build about 6 h at
  twelve threads. The engine's input registers and the register at the mean arrival that
  their budget counts from sit on separate trees from the clock port, so
  the derates act on the whole insertion and each engine input needs about
  36 ps of hold at every corner before repair
- the slice's utilization, 57.1% against 56% (runs 020 and 036). The link
  clocks' 100 ps of shift hold uncertainty needs about 3,400 hold buffers on
  their scan paths, about 340 um2, and neither the leaf order nor power
  recovery freed enough
- flat timing of the top passes with little margin (run 042): func hold
  +1.0 ps at FF flat into `u_slice0`, which the slice models read at
  24.3 ps, and +2.4 ps flat from `u_slice1`'s outputs (13.1 ps on the
  models). The models read hold from the slices' outputs 6.5 to 10.9 ps
  better than flat, and hold into the slices up to 23.3 ps better; the
  cause of the second is not found (the views are written without a
  driving cell on the clock ports)
- `make signoff` from a clean checkout: not run. A second build of the
  slice from a clean checkout (run 040) equals run 039's in 23 of its 24
  outputs; the global route's database differs in bytes while its DEF,
  its guides and every later output are equal, and the cause is not
  found. The top's two builds have not been compared at the current RTL
- the timing of a reset's assertion from its pin to the port registers:
  the constraints bound each raw reset to its synchronizers' clears, and
  the recovery and removal of every flop that the synchronized resets
  clear are timed, but the path from the pin through the cleared flops to
  the registers that drive `s_axis_tready`, `m_axis_tvalid` and the
  AXI4-Lite readies is not; the interface specification counts on it
  settling within one core cycle (edge 2). With OpenSTA's preset and clear
  arcs enabled, the path from `core_rst_n` to `s_axis_tready` reads 556 ps
  at SS on run 039's global-route parasitics; the paths to `m_axis_tvalid`
  and the AXI4-Lite readies were not traced
- the held route spends a round of the full iteration count wherever a
  keep-out on M2 blocks the router's only way to a pin (run 030); giving M2
  places back at once was not tried
- the ECO round with rerouting has not run to the end on either level's
  real layout (its detailed route took as long as a first route); B0 no
  longer uses it (run 026)
- a latent defect in the slice's Rx buffer: a result written into its full
  match-result queue in the cycle another is read loses its timer hold.
  The port is proved never to fill that queue (`make formal-rx-results`),
  so no input reaches it, and the check of the buffer alone stays a miss
- the routed ECO's clock pin step repeats between the slice's and the
  top's scripts, since each level keeps its own stage scripts
- surviving mutants: two at the top (`rpm_tx_unpack.sv` line 42, and a slot
  beat count's reset value in `rpm_dn_staging.sv` line 285, read only while
  the slot waits, after its allocation writes it) and two in the slice (a
  final answer's timer hold and a FIFO macro's write clock), which no input
  can reach, as the testbench guide explains (Top-level testbench,
  section Mutants)
- weaknesses of the bench: the link ports under a core reset are judged
  only from 20 ns after its pin, since the specification gives no latency
  for them, and the link agent starts no Rx packet for 20 ns after a core
  reset ends; B0's bench patch adds two waits without a time limit (in
  `release_after` and `periodic_without_credit`), which end only at the
  run's watchdog

## Targets

Figures are from the runs named beside them, whose records are in `runs/`:
the slice of runs 001, 011, 017, 036, 039, 041 and 042, the top of runs 019,
023, 025, 031, 033 and 035 (RTL before the reset mends; run 031: run
025's layout with the slew ECO, flow at `5d32c75`) and of runs 039 (to
global route), 041 (routed and extracted, flow at `44ea847`) and 042
(routed, extracted and signed off, flow at `3c3af04`) of the current
RTL. A row that names only runs before 036 is of RTL before
the reset mends. Slack is at SS with 5% OCV and the SRAMs' 10% derate, and
every figure that rests on the SRAMs' typical-only views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 850 MHz, setup uncertainty 35 ps | routed WNS +84.2 ps, TNS 0 (`signoff`) | 039 |
| core clock, top | 850 MHz | current RTL: routed WNS +10.2 ps at SS, TNS 0 (`signoff`, run 042) | 042 |
| hold | no negative slack at FF | slice +5.2 ps at FF, +7.3 ps at TT, +5.3 ps at SS (`signoff`, run 039); top +5.7 ps at FF, +10.1 ps at TT, +15.6 ps at SS (`signoff`, run 042) | 039, 042 |
| flat timing | the top's own figures | func setup +10.5 ps flat and on the slice models; hold +1.0 ps at FF flat, +5.7 ps on the slice models; shift hold +1.0 ps flat (`make flat-timing`) | 042 |
| slice cells | about 22,000 | 25,565 at synthesis (sign-off's count), `DESC_DEPTH` 8; 35,180 placed | 039 |
| top cells | about 16,000 | current RTL: 43,003 in the final layout besides the slices, 4,527 of them hold buffers (run 041; run 042 swaps flavours only); 32,722 at synthesis (sign-off's count, runs 041 and 042) | 041, 042 |
| placed instances, block | about 104,000 and 38 SRAMs | 182,829 with four slices (32,812 hold buffers), 38 SRAMs (`make instance-classes`) | 017, 019 |
| `DESC_DEPTH` | 8 to 32, nearest the estimate | 8 | 001 |
| upstream links at line rate | at least 78 Gb/s | 79.37 Gb/s | 017, 019 |
| downstream links at line rate | at least 78 Gb/s | 79.78 Gb/s | 017, 019 |
| switch, saturated, each way | at least 107.7 Gb/s | 108.84 Gb/s | 017, 019 |
| mutants, top | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% at `975f25a` (96.7% at run 019's RTL) | 033 |
| mutants, slice | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100%, with the slice bench (86.7% and 95.0% by the top bench alone, runs 008 and 011) | 039 |
| arbiter grant loop (R7) | at least 250 ps setup slack at SS | current RTL: routed +276.2 ps (flow's final report on its own extraction, runs 041 and 042); B0's patch -34.4 ps (miss, `make b0-grant-loop`, run 042); RTL before the reset mends: routed +349.4 ps (`make check-targets-top`, extracted SPEF, run 031), +182.4 ps with B0's patch (run 033) | 041, 042, 031, 033 |
| completion to grant | at most 6 core cycles, from an assertion | 5 cycles, assertion `a_grant_after_completion` in `rpm_top` | 019 |
| slice utilization | 56% with spares, final | 57.1% (miss, `signoff/pending`) | 039 |
| spares | at least 2%, within 15 um, flops on leaves and in chains | slice 2.61%, 10.6 um, all 202 spare flops on leaves and in whole chains (run 039); top 2.78%, 12.9 um, all 113 spare flops likewise (run 023) | 039, 023 |
| SLVT share | at most 32% of cells | slice 5.27% (run 039), top 9.14% (run 019) | 039, 019 |
| channels between slices | at most 10 um | 4.176 um | 019 |
| layers | slice M1-M6, top M1-M7, power M8-M9 | slice signals M1-M6, supply at most M6; top signals M1-M7, mesh on M8 and M9 | 017, 019 |
| clock trees | skew and insertion per clock; clock pin slew at most 60 ps at TT | slice clock pin slew 57.9 ps at TT, core_clk port skew 36.4 ps at SS (58.8 ps), run 039; top clock pin slew 40.5 ps at TT, core_clk port skew 55.7 ps at SS, 46.2 ps at TT, 42.2 ps at FF (`signoff`, run 042); top registers 566.8 to 697.3 ps routed, spread 130.5 ps at SS (flow's final report, run 042; plan 150 ps) | 039, 042 |
| congestion (R9) | no overflow | current RTL: no overflow at global route, 15.4% of resources (run 039); over the strip and channels median 48.6%, 90th percentile 86.1% (run 019) | 039, 019 |
| coverage, top (in CI) | 90% of lines and branches | lines 100%, branches 99.8% | 019 |
| coverage, slice (in CI) | 90% of lines and branches | lines 100%, branches 99.7% | 039 |
| static IR drop (R10) | 1.5% a level | slice 1.35% (8.5 mV, run 039); top 1.31% (8.26 mV, sign-off's `ir`, run 042) | 039, 042 |
| outline | slice 104.112 x 208.440 um, block 436.032 x 273.780 um | as planned (the `die_area_um2` goals pass) | 017, 019 |
| sign-off | SIGNOFF PASS at both levels | A0 slice: SIGNOFF PASS, 28 passed (run 039, at `000bf82`); B0 slice: SIGNOFF PASS, 29 passed (run 042, at `ce7801d`); A0 top: SIGNOFF PASS, 29 passed (run 042, flow at `3c3af04`); B0 top: SIGNOFF FAIL, setup -53.2 ps at SS in the grant loop (run 042); `make signoff` from a clean checkout not run | 039, 042 |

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
| `make route-top` | the top to GDS on the slice's views, with the SRAM clock buffers, its routed Vt-swap ECO (setup, slew and hold), a routed slew ECO (`5_5_slew`, held route; `TOP_SLEW_ECO=0` leaves it out), and with `TOP_ECO_ROUTE=1` a slew and hold ECO with rerouting (`5_4_eco`) |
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
