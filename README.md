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
`signoff` run passes (SIGNOFF PASS, 27 checks; run 011, repeated at
`d288369` by `make signoff` from a clean checkout). The top's latest
routed layout (run 015, flow at `7c99d43`) gives each SRAM a clock buffer
of its own. Its full `signoff` run in both modes passes 26 checks, drc,
lvs, ir, routing, levels and mutants among them, with setup +11.1 ps at
SS, hold +6.9 ps at FF, clock pin slew 43.0 ps at TT and port skew
30.2 ps. It leaves one real miss, slew on 25 pins at SS (worst 466.6 ps),
which stands in `signoff/pending`. The run also failed slack and clocks,
but only on the pending rows of run 014's misses, which are now taken out;
the full run has not been repeated since.

What is done:

- the specification and its design review, the Murphi models of the tag
  and credit protocol, and the reference model
- the RTL of both levels (`DESC_DEPTH` 8) with the completion-to-grant
  assertion, the self-checking bench (eleven runs, 23 items in sign-off), mutants and coverage of
  both levels, and the four-state reset check
- constraints of both levels in both modes
- scan stitching by placement at both levels, and the scan shift
  simulation, which passes on both routed levels (the top's 40 chains of
  119 to 943 flops, through the four slices) and fails on a broken chain
- the slice routed to GDS (0 router violations), with its slew ECO applied
  apart from extraction, and its abstract and SS, TT and FF models
- the top routed to GDS (0 router violations, run 015) on the slice's
  views, with each SRAM on a clock buffer of its own (stage `4_3_clock`),
  its SRAM pins on the M4 tracks (run 013, checked by `make
  check-sram-tracks-top` and its bad input) and a scripted Vt-swap ECO on
  the routed database (`5_3_eco`) for setup, the grant loop's reserve and
  slew
- the hand-off targets of both levels (`make handoff`: GDS, LEF, Liberty
  at SS, TT and FF, each corner in a session of its own, netlist, SPEF and
  SDC of both modes, with their checksums); the top's views were written
  from run 014's layout and not yet again from run 015's
- the target checks of both levels, each seen failing on a bad input
  (`make check-targets-negative`), the clock-tree report and flat timing
  with their bad inputs, the hand-off targets and `make signoff`
- the review findings R7 (routed grant loop +289.6 ps, run 015), R9 (the
  top's congestion map, run 014) and R10 (the top's drop, read against the
  slice's power, runs 014 and 015)

What is open:

- the top's slew: 25 pins over 320 ps at SS (worst 466.6 ps at
  `_47312_/B`), whose drivers are all SLVT after the Vt-swap ECO. They
  need sizing or buffers, and the router's ECO pass on the routed database
  stopped on a pin without access points (DRT-1231, run 015), so the fix
  has to come before detailed routing (`signoff/pending`)
- flat timing across the hierarchy (`signoff/pending`). Broadcast nets
  from the top into several slices (such as `cfg_timeout[0]`, 70 fF
  driven by a BUFx3) reach up to 867 ps of slew at a slice's pin, which
  the top's sign-off does not see because the slice models set no slew
  limit on their inputs. This is the main part of the flat setup miss,
  and a slew limit on the slice pins in the top's SDC rebuilds the top
  from its floorplan. The flat hold misses are on port paths, whose
  budgets count from the mean arrival of every register in the flat
  netlist, the slices' included
- the slice's utilization, 57.7% against 56% (`signoff/pending`)
- `make signoff` from a clean checkout at `d288369` (run 014's flow, run
  016) rebuilt the slice to the same sign-off pass, but the top came out
  different from run 014 (setup +5.5 ps, hold -2.8 ps at FF on one
  endpoint, 12 slew misses), so the top's rebuild does not yet repeat
  exactly, for a cause not yet found. `make signoff` has not been run at
  the current commit
- one surviving mutant at the top (rpm_tx_unpack.sv line 42), a reset
  term that no input sequence can reach, as the testbench guide explains;
  the one at rpm_port.sv line 158 is caught by a new `link_cases` case
- stepping B0

## Targets

Figures are from the runs named beside them, whose records are in `runs/`.
The README's figures come from commit `5120ffe`, where the top's sign-off
run 015 was made (flow at `7c99d43`), unless a row names another. Slack is at SS with 5% OCV
and the SRAMs' 10% derate, and every figure that rests on the SRAMs'
typical-only views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 850 MHz, setup uncertainty 35 ps | routed WNS +169.3 ps, TNS 0 (`signoff`) | 011 |
| core clock, top | 850 MHz | routed WNS +11.1 ps, TNS 0 (`signoff`) | 015 |
| hold | no negative slack at FF | slice +0.7 ps, top +6.9 ps (`signoff`); flat -4.8 ps (miss) | 011, 015 |
| flat timing | the top's own figures | func setup -312.0 ps at SS into `u_slice3` (+20.4 ps on the slice models), hold -4.8 ps; shift setup +493.0 ps, hold -3.3 ps (`make flat-timing`; miss) | 015 |
| slice cells | about 22,000 | 25,492 at synthesis (sign-off's count), `DESC_DEPTH` 8 | 011 |
| top cells | about 16,000 | 32,552 at synthesis (sign-off's count); 42,311 routed, 6,414 of them hold buffers | 015 |
| `DESC_DEPTH` | 8 to 32, nearest the estimate | 8 | 001 |
| upstream links at line rate | at least 78 Gb/s | 79.37 Gb/s | 011, 014 |
| downstream links at line rate | at least 78 Gb/s | 79.78 Gb/s | 011, 014 |
| switch, saturated, each way | at least 107.7 Gb/s | 108.84 Gb/s | 011, 014 |
| mutants, top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% | 015 |
| mutants, slice | 85% of 30, 70% of 20 in control | 86.7%, 95% | 011 |
| arbiter grant loop (R7) | at least 250 ps setup slack at SS | routed +289.6 ps after the ECO (213.8 ps before it) | 015 |
| completion to grant | at most 6 core cycles, from an assertion | 5 cycles, assertion `a_grant_after_completion` in `rpm_top` (runs `tags`, `scenarios`) | 014 |
| slice utilization | 56% with spares, final | 57.7% (miss, `signoff/pending`) | 011 |
| spares | at least 2%, within 15 um, flops on leaves and in chains | slice 2.31%, 11.5 um; top 2.81%, 12.9 um; all spare flops on leaves and in chains | 011, 015 |
| SLVT share | at most 32% of cells | slice 6.05%, top 8.84% | 011, 015 |
| channels between slices | at most 10 um | 4.176 um | 014 |
| layers | slice M1-M6, top M1-M7, power M8-M9 | slice signals M2-M6, supply at most M6; top signals M2-M7, mesh on M8 and M9 | 011, 014 |
| clock trees | skew and insertion per clock; clock pin slew at most 60 ps at TT | core_clk port skew 30.2 ps at SS, clock pin slew 43.0 ps at TT (`signoff`); slice 92.4 ps spread, top registers 551.4 to 739.1 ps (187.7 ps) in run 014's clock report | 015, 014 |
| congestion (R9) | no overflow | global route 16.3% used, no overflow; over the strip and channels median 54.1%, 90th percentile 88.9% | 014 |
| coverage, top (in CI) | 90% of lines and branches | lines 100%, branches 99.8% | bench at `cfe9197` |
| coverage, slice (in CI) | 90% of lines and branches | lines 100%, branches 99.7% | 011 |
| static IR drop (R10) | 1.5% a level | slice 1.35% (8.5 mV, fed at its M6 pins, 46.7 mW); top 1.47% (fed at its 40 M9 pin shapes), its power 231.6 mW against four slices' 186.8 mW | 011, 015 |
| outline | slice 104.112 x 208.440 um, block 436.032 x 273.780 um | as planned | 011, 014 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks; top: 26 passed, slew open (25 pins), slack and clocks failed on stale pending rows only | 011, 015 |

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
| `make route-top` | the top to GDS on the slice's views, with the SRAM clock buffers and its routed Vt-swap ECO |
| `make check-sram-tracks-top`, `check-sram-tracks-negative` | the top's SRAM pins on M4 tracks, and the check's bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt, then `signoff` and every project check, with a summary |
| `make scan-shift` | the scan shift of both routed levels, and of a broken chain |
| `make check-targets-slice`, `check-targets-top`, `check-targets-negative` | the targets that `signoff` does not measure, and their bad inputs |
| `make flat-timing`, `clock-report`, and their `-negative` targets | flat timing across the hierarchy and the clock-tree report |
| `make b0-rtl`, `bench-b0`, `b0-directed`, `b0-gates` | stepping B0: its patched sources, its bench, its directed cases on A0 and B0, and a gate estimate of each change |
| `make b0-prove` | stepping B0: each change patched into A0's routed database from its spares, and proved equal to B0's synthesized netlist |
| `make b0-checks` | B0 against A0: the layer XOR of both levels, the spare use of each change and the clock trees, with a bad input for each |
| `make b0-grant-loop` | the grant loop of A0 and of the patched top from placement parasitics |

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
- `doc/b0_patch.rst`: how stepping B0 is patched from A0's spares, proved and checked.
- `model/findings.rst`: what the protocol models found.
