# Palomara-RPM

Palomara-RPM is the USB 3 root-port multiplexer of a PC chipset. It joins the
chipset's protocol engine to eight SuperSpeed ports, matches Gen 1 and Gen 2
link rates to the engine's 128-bit AXI4-Stream channels, and tracks every
transaction it starts by a tag and a credit. It is built in ASAP7 at 850 MHz
as four identical port slices (`rpm_slice`), hardened once and placed four
times, and a top level (`rpm_top`) with the packet switch, the transaction
arbiter, the tag table, the staging buffers and the AXI4-Lite register file.

![routed rpm_slice](runs/img/rpm_slice_routed.png)

**Status: not signed off.** The RTL is frozen at `cfe9197` (see the plan,
Outlines at RTL freeze). The slice is routed to GDS with its abstract and
timing models at SS, TT and FF, and its full `signoff` run (run 011)
passes every check except those listed below. The top is built through its
clock trees, repair and global route with no overflow. Its detailed route
stopped at pins of three of its six SRAMs (run 012), whose cause is not yet
found. The top therefore has no GDS, no
`signoff` run, no flat timing and no R7, R9 or R10 figures.

What is done:

- the specification and its design review, the Murphi models of the tag
  and credit protocol, and the reference model
- the RTL of both levels (`DESC_DEPTH` 8) with the completion-to-grant
  assertion, the self-checking bench (eleven runs), mutants and coverage of
  both levels, and the four-state reset check
- constraints of both levels in both modes
- scan stitching by placement at both levels, and the scan shift
  simulation, which passes on the routed slice and fails on a broken chain
- the slice routed to GDS (0 router violations), with the slew ECO applied
  apart from extraction
- the top's clock trees with spare flops only beside registers (run 010)
- the target checks of both levels, each seen failing on a bad input
  (`make check-targets-negative`), the clock-tree report and flat timing
  with their bad inputs, the hand-off targets and `make signoff`

What is open:

- the top's detailed route (DRT-0255 at SRAM pins), GDS, views and `signoff` run in both modes
- flat timing figures across the hierarchy, the top's clock report, the
  scan shift of the routed top, and the review findings R7, R9 and R10
- the slice's utilization, 57.7% against 56% (`signoff/pending`)
- the slice's `signoff` misses listed under Targets
- stepping B0

## Targets

Figures are from the runs named beside them, whose records are in `runs/`.
The README's figures come from commit `47e5c8c` unless a row names another.
Slack is at SS with 5% OCV and the SRAMs' 10% derate, and every figure that
rests on the SRAMs' typical-only views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 850 MHz, setup uncertainty 35 ps | routed WNS +169.3 ps, TNS 0 (`signoff`) | 011 |
| core clock, top | 850 MHz | -35.8 ps, TNS -43.6 ps at global route; not routed | 012 at `bad60cc` |
| hold | no negative slack at FF | slice +0.7 ps (`signoff`); top +8.0 ps at global route | 011, 012 |
| slice cells | about 22,000 | 25,492 at synthesis (sign-off's count), `DESC_DEPTH` 8 | 011 |
| top cells | about 16,000 | 32,915 at synthesis, all cells | 005 |
| `DESC_DEPTH` | 8 to 32, nearest the estimate | 8 | 001 |
| upstream links at line rate | at least 78 Gb/s | 79.37 Gb/s | 011 |
| downstream links at line rate | at least 78 Gb/s | 79.78 Gb/s | 011 |
| switch, saturated, each way | at least 107.7 Gb/s | 108.84 Gb/s | 011 |
| mutants, top | 85% of 30, 70% of 20 in control | 90%, 100% | 006 |
| mutants, slice | 85% of 30, 70% of 20 in control | 86.7%, 95% | 011 |
| arbiter grant loop | at least 250 ps setup slack at SS | +312.9 ps at global route; routed figure (R7) open | 012 at `bad60cc` |
| completion to grant | at most 6 core cycles, from an assertion | 5 cycles, assertion `a_grant_after_completion` in `rpm_top` (runs `tags`, `scenarios`) | bench at `cfe9197` |
| slice utilization | 56% with spares, final | 57.7% (miss, `signoff/pending`) | 011 |
| spares | at least 2%, within 15 um, flops on leaves and in chains | slice 2.31%, 11.5 um, 204 flops all on leaves and in chains; top 3.41% at placement | 011, 012 |
| SLVT share | at most 32% of cells | slice 6.05% | 011 |
| channels between slices | at most 10 um | 4.176 um | 012 |
| layers | slice M1-M6, top M1-M7, power M8-M9 | slice signals M2-M6, supply at most M6; top not routed | 011 |
| coverage, top (in CI) | 90% of lines and branches | lines 100%, branches 99.8% | bench at `cfe9197` |
| coverage, slice (in CI) | 90% of lines and branches | lines 100%, branches 99.7% | 011 |
| static IR drop | 1.5% a level | slice 1.35% (8.5 mV, fed at its M6 pins); top not run (R10 open) | 011 |
| outline | slice 104.112 x 208.440 um, block 436.032 x 273.780 um | as planned | 011, 012 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks; top: not run | 011 |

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
| `make route-top` | the top to GDS on the slice's views |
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
