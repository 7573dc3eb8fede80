# Palomara-RPM

Palomara-RPM is the USB 3 root-port multiplexer of a PC chipset. It joins the
chipset's protocol engine to eight SuperSpeed ports, matches Gen 1 and Gen 2
link rates to the engine's 128-bit AXI4-Stream channels, and tracks every
transaction it starts by a tag and a credit. It is built in ASAP7 at 850 MHz
as four identical port slices (`rpm_slice`), hardened once and placed four
times, and a top level (`rpm_top`) with the packet switch, the transaction
arbiter, the tag table, the staging buffers and the AXI4-Lite register file.

![placed rpm_slice](runs/img/rpm_slice_placed.png)

**Status: not signed off.** What is done: the specification with its design
review, the Murphi models of the tag and credit protocol, the reference model,
the full-size RTL of both levels (`DESC_DEPTH` 8), the self-checking bench with
eleven runs that all pass (with the stopped-link-clock cases), mutants of both levels, the four-state reset check,
constraints of both levels in both modes, the slice routed to GDS with its
abstract and timing models at SS, TT and FF, and the slice's first full
`signoff` run (run 009: 23 checks pass; gatesim, structure, crossings,
electrical and record fail; since then gatesim, structure and crossings
pass, and a slew ECO removed the electrical misses). Scripts exist for the scan shift simulation, the
clock-tree report, flat timing and the targets that `signoff` does not
measure, not yet run on a routed top. What is open: the top's clock tree,
routing and GDS, the top's `signoff` run, the slice's slew ECO, flat timing
figures, `make signoff`, RTL freeze, and stepping B0.

The picture shows the placed slice of run 007 (blue: SRAMs, grey: cell
density), drawn by `make picture-slice`.

## Targets

Figures are from the runs named beside them, whose records are in `runs/`.
The README's figures come from commit `f029fe5` unless a run names another.
Slack is at SS with 5% OCV and the SRAMs' 10% derate; before the clock tree it
is with ideal clocks, and every figure that rests on the SRAMs' typical-only
views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz, setup uncertainty 35 ps | slice routed WNS +169.3 ps, TNS 0 (`signoff`) | 009 at `c633004` |
| core clock, top | 850 MHz | top placed WNS +125.2 ps, TNS 0 (slices as abstracts) | 005 |
| hold | no negative slack at FF | slice routed +0.7 ps (`signoff`) | 009 at `c633004` |
| slice cells | about 22,000 | 23,820 at `DESC_DEPTH` 8 | 001 |
| top cells | about 16,000 | 32,915 at synthesis, all cells | 005 |
| `DESC_DEPTH` | 8 to 32, nearest the estimate | 8 | 001 |
| upstream links at line rate | at least 78 Gb/s | 79.37 Gb/s | 006 |
| downstream links at line rate | at least 78 Gb/s | 79.78 Gb/s | 006 |
| switch upstream, saturated | at least 107.7 Gb/s | 108.84 Gb/s | 006 |
| switch downstream, saturated | at least 107.7 Gb/s | 108.84 Gb/s | 006 |
| mutants, top | 85% of 30, 70% of 20 in control | 90%, 100% | 006 |
| mutants, slice | 85% of 30, 70% of 20 in control | 86.7%, 95% | 008 |
| arbiter grant loop | at least 250 ps setup slack at SS | 417.9 ps after placement, estimate | 005 |
| completion to grant | at most 6 core cycles | 5 in the pipeline model; 4 cycles from `m_axis` to `s_axis_tready` at the ports; no bench assertion (pending) | 006 |
| slice utilization | 56% with spares, final | 52.4% at placement | 007 |
| spares | at least 2%, within 15 um | 3.01%, 10.9 um (slice) | 007 |
| SLVT share | at most 32% of cells | 10.9% (slice, placed) | 007 |
| channels between slices | at most 10 um | 4.03 um | 003 |
| layers | slice M1-M6, top M1-M7, power M8-M9 | slice signals M2-M6 at placement | 007 |
| coverage, top (in CI) | 90% of lines and branches | lines 100%, branches 99.8% | bench at `17533ed` |
| coverage, slice (in CI) | 90% of lines and branches | lines 100%, branches 99.7% | bench at `17533ed` |
| static IR drop | 1.5% a level | slice passed (ideal supplies on its M6 pins); top not run | 009 at `c633004` |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF FAIL, 23 passed, 5 failed; top: not run | 009 at `c633004` |

## Using the repository

The test command is `make ci` (also what `.ci/run` calls). It runs the
sign-off command's lock, design, bench and mutant checks on both levels, the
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
