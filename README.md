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

**Status: not signed off.** The RTL is frozen at `cfe9197` (see the plan,
Outlines at RTL freeze). Both levels are routed to GDS. The slice's full
`signoff` run passes (SIGNOFF PASS, 27 checks; run 011, repeated in this
build at `eca90fd` with the same figures). The top's full `signoff` run in
both modes (run 014, at `3cbf8b5`) passes 25 checks, drc, lvs, ir,
routing, levels and mutants among them, and fails four: setup at SS on
one input path (-54.2 ps), slew on 10 pins, the core clock's port skew and
clock pin slew at two spare flops, and `structure` on four unread address
bits and two constant response bits. The last are by design and are now
listed under `[[allow]]` with their reasons; a `signoff run --only
structure` passes with them, but the full run has not been repeated since.
Every other miss stands in `signoff/pending` with its figure.

Run 015 (flow at `7c99d43`) gives each of the top's SRAMs a clock buffer
of its own before global routing. Its routed top meets setup in the flow's
own final report (+10.9 ps at SS, hold +6.9 ps at FF, grant loop
+289.6 ps) and leaves 11 slew misses. Its `signoff` run had not finished
when this README was written, so the figures in the table below are still
run 014's unless a row names run 015.

What is done:

- the specification and its design review, the Murphi models of the tag
  and credit protocol, and the reference model
- the RTL of both levels (`DESC_DEPTH` 8) with the completion-to-grant
  assertion, the self-checking bench (eleven runs), mutants and coverage of
  both levels, and the four-state reset check
- constraints of both levels in both modes
- scan stitching by placement at both levels, and the scan shift
  simulation, which passes on both routed levels (the top's 40 chains of
  119 to 943 flops, through the four slices) and fails on a broken chain
- the slice routed to GDS (0 router violations), with its slew ECO applied
  apart from extraction, and its abstract and SS, TT and FF models
- the top routed to GDS (0 router violations, run 014) on the slice's
  views, with its SRAM pins on the M4 tracks (run 013, checked by `make
  check-sram-tracks-top` and its bad input) and a scripted Vt-swap ECO on
  the routed database (`5_3_eco`) for setup, the grant loop's reserve and
  slew
- the hand-off views of both levels from run 014's layouts (`make
  handoff`: GDS, LEF, Liberty at SS, TT and FF, each corner in a session of
  its own, netlist, SPEF and SDC of both modes, with their checksums)
- the target checks of both levels, each seen failing on a bad input
  (`make check-targets-negative`), the clock-tree report and flat timing
  with their bad inputs, the hand-off targets and `make signoff`
- the review findings R7 (routed grant loop +303.9 ps), R9 (the top's
  congestion map) and R10 (the top's drop, read against the slice's power), run 014

What is open:

- the top's setup at SS: -54.2 ps on `s_axis_tvalid` to
  `u_dn_staging.main_data[24]`, whose cells are all SLVT already; it needs
  a sizing ECO with rerouting (`signoff/pending`)
- the top's slew (10 pins over 320 ps, worst 372.1 ps) and its clock
  tree's port skew (101.8 ps against 58.8 ps) and clock pin slew (171.6 ps
  at TT against 60 ps) at spare flops (`signoff/pending`)
- flat timing across the hierarchy: setup -137.1 ps at SS into
  `u_slice3`, where the slice models give -57.8 ps, and hold -11.2 ps
  (func) and -8.3 ps (shift) at FF (`signoff/pending`)
- the slice's utilization, 57.7% against 56% (`signoff/pending`)
- a full `signoff` run of the top with the `[[allow]]` entries, and `make
  signoff` from a clean checkout, which has not been run end to end
- one surviving mutant at the top (rpm_tx_unpack.sv line 42, a reset
  term that no input sequence can reach, as the testbench guide explains);
  the one at rpm_port.sv line 158 is caught by a new `link_cases` case
- broadcast nets from the top into several slices (such as
  `cfg_timeout[0]`, 70 fF driven by a BUFx3) reach up to 867 ps of slew at
  a slice's pin in flat timing, which the top's sign-off does not see
  because the slice models set no slew limit on their inputs; this is the
  main part of the flat setup miss, and the top's SDC needs a slew limit
  on the slice pins, which rebuilds the top from its floorplan
- stepping B0

## Targets

Figures are from the runs named beside them, whose records are in `runs/`.
The README's figures come from commit `3cbf8b5`, where the top's sign-off
run was made, unless a row names another. Slack is at SS with 5% OCV
and the SRAMs' 10% derate, and every figure that rests on the SRAMs'
typical-only views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 850 MHz, setup uncertainty 35 ps | routed WNS +169.3 ps, TNS 0 (`signoff`) | 011 |
| core clock, top | 850 MHz | routed WNS -54.2 ps, 1 of 15,360 endpoints (`signoff`; miss, `signoff/pending`) | 014 |
| hold | no negative slack at FF | slice +0.7 ps, top +3.2 ps (`signoff`); flat -11.2 ps (miss) | 011, 014 |
| flat timing | the top's own figures | func setup -137.1 ps, hold -11.2 ps; shift setup +493.0 ps, hold -8.3 ps (`make flat-timing`; miss) | 014 |
| slice cells | about 22,000 | 25,492 at synthesis (sign-off's count), `DESC_DEPTH` 8 | 011 |
| top cells | about 16,000 | 32,552 at synthesis (sign-off's count); 42,554 routed, 6,658 of them hold buffers | 014 |
| `DESC_DEPTH` | 8 to 32, nearest the estimate | 8 | 001 |
| upstream links at line rate | at least 78 Gb/s | 79.37 Gb/s | 011, 014 |
| downstream links at line rate | at least 78 Gb/s | 79.78 Gb/s | 011, 014 |
| switch, saturated, each way | at least 107.7 Gb/s | 108.84 Gb/s | 011, 014 |
| mutants, top | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% | 014 |
| mutants, slice | 85% of 30, 70% of 20 in control | 86.7%, 95% | 011 |
| arbiter grant loop (R7) | at least 250 ps setup slack at SS | routed +303.9 ps after the ECO (198.2 ps before it) | 014 |
| completion to grant | at most 6 core cycles, from an assertion | 5 cycles, assertion `a_grant_after_completion` in `rpm_top` (runs `tags`, `scenarios`) | 014 |
| slice utilization | 56% with spares, final | 57.7% (miss, `signoff/pending`) | 011 |
| spares | at least 2%, within 15 um, flops on leaves and in chains | slice 2.31%, 11.5 um; top 2.79%, 12.9 um; all spare flops on leaves and in chains | 011, 014 |
| SLVT share | at most 32% of cells | slice 6.05%, top 8.85% | 011, 014 |
| channels between slices | at most 10 um | 4.176 um | 014 |
| layers | slice M1-M6, top M1-M7, power M8-M9 | slice signals M2-M6, supply at most M6; top signals M2-M7, mesh on M8 and M9 | 011, 014 |
| clock trees | skew and insertion per clock | core_clk: slice 92.4 ps spread, top registers 551.4 to 739.1 ps (187.7 ps), all 29,099 sinks 225.9 ps; port skew 101.8 ps at SS (miss) | 014 |
| congestion (R9) | no overflow | global route 16.3% used, no overflow; over the strip and channels median 54.1%, 90th percentile 88.9% | 014 |
| coverage, top (in CI) | 90% of lines and branches | lines 100%, branches 99.8% | bench at `cfe9197` |
| coverage, slice (in CI) | 90% of lines and branches | lines 100%, branches 99.7% | 011 |
| static IR drop (R10) | 1.5% a level | slice 1.35% (8.5 mV, fed at its M6 pins, 46.7 mW); top 1.42% (8.9 mV on VSS, fed at its 40 M9 pin shapes), its power 231.7 mW against four slices' 186.8 mW | 011, 014 |
| outline | slice 104.112 x 208.440 um, block 436.032 x 273.780 um | as planned | 011, 014 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks; top: SIGNOFF FAIL, 25 passed, 4 failed | 011, 014 |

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
| `make route-top` | the top to GDS on the slice's views, with its routed ECO |
| `make check-sram-tracks-top`, `check-sram-tracks-negative` | the top's SRAM pins on M4 tracks, and the check's bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt, then `signoff` and every project check, with a summary |
| `make scan-shift` | the scan shift of both routed levels, and of a broken chain |
| `make check-targets-slice`, `check-targets-top`, `check-targets-negative` | the targets that `signoff` does not measure, and their bad inputs |
| `make flat-timing`, `clock-report`, and their `-negative` targets | flat timing across the hierarchy and the clock-tree report |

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
- `model/findings.rst`: what the protocol models found.
