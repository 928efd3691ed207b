# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_units_1.2.png" width="400" alt="placement of thc release 1.2 coloured by unit">

The placement of release 1.2, which releases 1.2.1 and 1.2.2 keep, coloured by unit over the macro outlines (run
gate-1, made by `make doc/images/thc_units_1.2.png`): correlation lanes in green between the 14 256x32 macros of the
north band, capture and history in yellow, the reference path in cyan, the branch cancellers in magenta around the
128x64 macro, correlation, solver and steering in red, and the bus slave in dark green.

## Targets and results

Release 1.2.2, commit 06ef75d. Every figure is from run signoff-18 (`make signoff` on a clean clone of that commit)
unless the row names another run. Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` | 1474.56 MHz at SS, uncertainty 20 ps setup and 8 ps hold | setup +17.9 ps at SS, +161.9 ps at TT, +197.5 ps at FF | signoff-18 |
| fabric clock `hclk` | 250 MHz, asynchronous, uncertainty 120 ps setup and 8 ps hold | setup +1,502.2 ps at SS, hold +10.2 ps at FF | signoff-18 |
| hold | met at SS and FF | +18.5 ps at SS, +12.5 ps at TT, +7.4 ps at FF | signoff-18 |
| accumulator loops, own path group | inside the main clock | setup +84.4 / +264.3 / +355.9 ps, hold +28.7 / +15.8 / +9.0 ps at SS / TT / FF | signoff-18 |
| clock insertion delay | at most 380 ps per corner | 326.1 / 252.6 / 216.3 ps at SS / TT / FF over every sink | signoff-18 |
| clock skew | at most 60 ps per corner | 28.4 / 26.3 / 30.8 ps at SS / TT / FF over every sink | signoff-18 |
| port budgets | inputs 270 ps, receive outputs 370 ps, AHB-Lite 2.0 ns each way | every port constrained; output setup +96.7 ps at SS, output hold +41.5 ps at FF | signoff-18 |
| scan shift | 100 MHz, full scan | setup +439.5 ps at SS, hold +7.4 ps at FF, `scan_en` hold +27.7 ps at FF; 17 chains flushed | signoff-18 |
| clock gating | with full scan | 65 clock gates, 15 of them on the SRAM clocks | signoff-18 |
| outline | rectangle 1.2 to 1, 63% starting utilization | die 190.944 x 159.84 um (30,520 um2), 62.7% at the start, 67.0% routed | gate-1, signoff-18 |
| pin sides | receive in west, out east, transmit north, AHB-Lite south, clock at the southwest corner | held by the floorplan check; every pin routed from a parent's edge | ci-6, signoff-18 |
| routing layers | signals on M1 to M7, power on M8 and M9 | 0 signal nets above M7, 0 supply nets above M9 | signoff-18 |
| SLVT share | at most 28% of cells | 19.8% | signoff-18 |
| static IR drop | at most 2% per rail, and 1.5% in the block (goal from release 1.2.2) | 1.32% (8.35 mV) on VDD, 1.16% (7.33 mV) on VSS, estimate | signoff-18 |
| power at SS | at most 100 mW (goal from release 1.2) | 97.8 mW, of it 22.5 mW assumed for the macros, estimate | signoff-18 |
| placed cells | about 85,000 | 93,717 with taps, tree and repair (82,775 synthesized) | signoff-18 |
| correlation lanes | 2 to 8, nearest 85,000 cells | 6 | trial-lanes |
| samples per output on each branch | one per 12 cycles | 12 | signoff-18 |
| cycles between tap updates | 3,072, one capture | 3,072 | signoff-18 |
| receive latency | at most 6 cycles | 4 | signoff-18 |
| coverage | 90% of lines and of branches | 99.5% of lines, 99.3% of branches | signoff-18 |
| mutants caught | 85% of all, 70% of control | 28 of 30, 15 of 20 | signoff-18 |
| router and drc violations | none | 0 and 0; drc passed on 40 draws of 64 windows, which checked 66 of the 73 windows that the grid ECO changed and 283 of 320 in all | signoff-18, drc-seeds-1.2.2 |
| Liberty views at SS and FF | handed off; the read-back allows 2 ps optimistic against flat timing | +0.68 ps at SS, +0.45 ps at FF at most | signoff-18 |
| sign-off | `SIGNOFF PASS` at the frozen lane count | `SIGNOFF PASS`, 32 checks | signoff-18, release-1.2.2 |

## Status

Release 1.2.2 (commit 06ef75d) is signed off. From a clean clone with an empty HOME, `make signoff` built the 1.2
layout, the hold ECO of 1.2.1 and the grid ECO, wrote and read back the views, ended the sign-off with `SIGNOFF PASS`
and passed every own check with its bad inputs (run signoff-18, whose clone sat away from the locked limits, so its
lock check had nothing to compare). `signoff run signoff/thc-1.2.2.toml --release` from a clone beside them then ended
with `SIGNOFF PASS`, lock included (run release-1.2.2). `signoff/pending` is empty. What stays open is listed as known
weaknesses in `doc/releases.rst`, chiefly: the SRAM clock gating outside the equivalence proof, seven mutants that
survive without a proof, 2,383 compare points of the sign-off's rtl check resting on random cycles, rail ends beside
every macro column fed from one side (eco-3), and drc judged on sampled windows, with 7 windows that the grid ECO
changed never drawn, all over macros (drc-seeds-1.2.2). The figures above come from commit 06ef75d; the commits after
it add documents and run records only.

| release | commit | change | built by | signed off in |
|---|---|---|---|---|
| 1.2.2 | 06ef75d | VSS rails of one lane channel fed at both ends by a metal-only ECO: VSS drop 1.16% instead of 1.71% | `make signoff` | signoff-18, release-1.2.2 |
| 1.2.1 | 59a9afe | one hold buffer on the scan enable by ECO; views from the sign-off's parasitics, read back | `make signoff-1.2.1` | signoff-17, release-1.2.1 |
| 1.2 | b78b214 | a clock gate on every SRAM macro: 97.8 mW instead of 137.1 mW, skew halved (signoff-14) | `make signoff-1.2` | signoff-14, release-1.2; signoff-15 |
| 1.1 | 7bc5acc | the clear rule of the adaptation mended, as an ECO on the routed 1.0 layout | `make signoff-1.1` | signoff-9, release-1.1; signoff-11, signoff-13 |
| 1.0 | 80f094a | first release | `make signoff-1.0` | signoff-7, release-1; signoff-10, signoff-12 |

No release is tagged in the repository.

## Hand-off views

`make RELEASE=1.2.2 eco gds views` writes the views of 1.2.2 into `build/thc-1.2.2/views/`. `doc/integration.rst`
is the reference for chip integration: pins, clock insertion, port budgets, resets, scan, supplies and keep-outs.

| view | files | committed |
|---|---|---|
| layout | `thc.gds` | no |
| abstract | `thc.lef`, equal to 1.2.1's | `views-1.2.1/` |
| timing, functional and scan shift, SS and FF | `thc_ss.lib`, `thc_ff.lib`, `thc_shift_ss.lib`, `thc_shift_ff.lib` | `views-1.2.2/` |
| netlist and parasitics | `thc.v` (equal to 1.2.1's), `thc.spef` (the sign-off's) | no |
| constraints of each mode at SS, TT and FF | `thc_func_ss.sdc` to `thc_shift_ff.sdc` | no |
| bounded paths for a parent | `thc_parent_func_ss.sdc` to `thc_parent_shift_ff.sdc` | no |
| C model and run records | `model/`, `runs/` | yes |

The views of 1.0, 1.1, 1.2 and 1.2.1 stay in `views/`, `views-1.1/`, `views-1.2/` and `views-1.2.1/` as they were
handed off.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a release off. It also needs
the synthesis, layout, simulation and equivalence tools, and the open tools, listed in `tools/README.rst` with their
versions and the step that each runs. Python 3 with docutils checks the documents.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It checks that every document parses (`make docs`), runs the sign-off's lock, design, bench, coverage and mutant
checks, builds every release's layout through the ECO stages with their route gates and equivalence proofs, and runs
the own checks that need no sign-off parasitics, each with its bad input. It passed in 39.7 minutes on a clean clone of
commit 06ef75d beside the end of a whole sign-off, the release run and drc seeds (run ci-6); it has not been timed
alone with the grid ECO, whose steps took about 3 minutes on their own (eco-3), against 25.7 minutes alone for the
test before it (ci-5). `make signoff` rebuilds release 1.2.2 from a clean checkout to GDS and views,
runs `signoff run signoff/thc-1.2.2.toml` and every own check; it took 143.6 minutes beside drc seeds, the release run and the test command (run signoff-18). The grid
ECO's change list, rail-end measurement and drc window count need the sign-off run and run in `make signoff` only. The
make targets of each release, what the two commands run, and their times are in `doc/releases.rst`.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration reference, release notes |
| `rtl/`, `tb/`, `model/`, `tests/cases/` | RTL, testbenches and cell models, bit-exact C model, generated test cases |
| `constraints/`, `flow/` | SDC by mode; layout scripts from floorplan to ECO, and the views |
| `eco/`, `signoff/` | the patches of releases 1.1 and 1.2; sign-off configurations, locked limits, open items (none) |
| `scripts/`, `tools/` | own checks and measurements; tool-specific make includes, synthesis script and hooks |
| `views*/`, `runs/` | committed views of each release; the run table and records (`runs/README.rst`) |
