# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_units_1.3.png" width="400" alt="placement of thc release 1.3 coloured by unit">

The placement of release 1.3 coloured by unit over the macro outlines (made by `make doc/images/thc_units_1.3.png`
on the working build of record-1.3, whose placed and final DEF equal signoff-19's byte for byte): correlation lanes in green between the
14 256x32 macros of the north band, capture and history in yellow, the reference path in cyan, the branch cancellers
in magenta around the 128x64 macro, correlation, solver and steering in red, and the bus slave in dark green. The routed
layout is in `doc/images/thc_routed_1.3.png`.

## Targets and results

Release 1.3, commit 8861ea8. Every figure is from run signoff-19 (`make signoff` on a clean clone of that commit)
unless the row names another run. Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` | 1474.56 MHz at SS, uncertainty 20 ps setup and 8 ps hold | setup +15.3 ps at SS, +143.7 ps at TT, +180.0 ps at FF | signoff-19 |
| fabric clock `hclk` | 250 MHz, asynchronous, uncertainty 120 ps setup and 8 ps hold | setup +1,520.1 ps at SS, hold +11.3 ps at FF | signoff-19 |
| hold | met at SS and FF | +15.6 ps at SS, +13.6 ps at TT, +8.2 ps at FF | signoff-19 |
| accumulator loops, own path group | inside the main clock | setup +62.7 / +236.3 / +332.0 ps, hold +25.9 / +16.7 / +9.7 ps at SS / TT / FF | signoff-19 |
| clock insertion delay | at most 380 ps per corner | 334.4 / 260.1 / 219.3 ps at SS / TT / FF over every sink | signoff-19 |
| clock skew | at most 60 ps per corner | 39.8 / 36.9 / 37.7 ps at SS / TT / FF over every sink | signoff-19 |
| port budgets | inputs 270 ps, receive outputs 370 ps, AHB-Lite 2.0 ns each way | every port constrained; output setup +82.0 ps at SS, output hold +36.9 ps at FF | signoff-19 |
| scan shift | 100 MHz, full scan | setup +420.0 ps at SS, hold +8.2 ps at FF, `scan_en` setup +5,511.8 ps at SS; 17 chains flushed | signoff-19 |
| clock gating | with full scan | 65 clock gates, 15 of them on the SRAM clocks | signoff-19 |
| outline | rectangle 1.2 to 1, 63% starting utilization | die 190.944 x 159.84 um (30,520 um2), 67.1% routed | signoff-19 |
| pin sides | receive in west, out east, transmit north, AHB-Lite south, clock at the southwest corner | held by the floorplan check; every pin routed from a parent's edge; abstract equal to 1.2.1's | ci-7, signoff-19 |
| routing layers | signals on M1 to M7, power on M8 and M9 | 0 signal nets above M7, 0 supply nets above M9 | signoff-19 |
| SLVT share | at most 28% of cells | 19.4% | signoff-19 |
| static IR drop | at most 2% per rail, and 1.5% in the block (goal from release 1.2.2) | 1.35% (8.49 mV) on VDD, 1.19% (7.49 mV) on VSS, estimate | signoff-19 |
| power at SS | at most 100 mW (goal from release 1.2) | 97.5 mW, of it 22.5 mW assumed for the macros, estimate | signoff-19 |
| placed cells | about 85,000 | 94,238 with taps, tree and repair (82,959 synthesized) | signoff-19 |
| correlation lanes | 2 to 8, nearest 85,000 cells | 6; two lanes adapt at every receive spacing tried (12, 17, 18, 24, 34 and 42 cycles) | trial-lanes, rtl-3 |
| samples per output on each branch | one per 12 cycles | 12 | signoff-19 |
| cycles between tap updates | 3,072, one capture | 3,072 | signoff-19 |
| receive latency | at most 6 cycles | 4 | signoff-19 |
| coverage | 90% of lines and of branches | 99.5% of lines, 99.3% of branches | signoff-19 |
| mutants caught | 85% of all, 70% of control | 28 of 30, 15 of 20 | signoff-19 |
| router and drc violations | none | 0 and 0; drc passed on 5 draws of 64 windows, which checked 200 of 320 | signoff-19, drc-seeds-1.3 |
| Liberty views at SS and FF | handed off; the read-back allows 2 ps optimistic against flat timing | +0.62 ps at SS, +0.33 ps at FF at most | signoff-19 |
| sign-off | `SIGNOFF PASS` at the frozen lane count | `SIGNOFF PASS` | signoff-19, release-1.3 |

## Status

Release 1.3 (commit 8861ea8) mends five RTL defects of 1.2.2: no tap update with two, three or four lanes, a pass reading unwritten
residuals below six lanes at receive spacings of 17 cycles and more, a stale reference in streams that keep the
interface's 120-cycle rule, a register write cut by the fabric reset committing part of its word, and a read cut by the
core reset ending OKAY with zero. Each has a test that fails on the 1.2 RTL and passes on 1.3 (run rtl-3), and the
documents were corrected where they said something false or left a reader to guess. The release is a new layout, whose
grid feeds the lane channel's VSS rails at both ends and whose flow mends the scan enable's hold, which 1.2.2 and 1.2.1
did by ECO (run layout-1.3).

From a clean clone of 8861ea8 beside the locked limits, with an empty HOME, `make signoff` built the layout, wrote and
read back the views, ended the sign-off with `SIGNOFF PASS` (31 checks, lock included) and passed every own check with
its bad inputs, the mends' benches on 1.3 and their failure on the 1.2 RTL included (run signoff-19, 99.6 minutes, make
exited 0). `signoff run signoff/thc-1.3.toml --release` on the same build then ended with `SIGNOFF PASS` (run
release-1.3). `make test` passed on a clean clone of c43839e, whose make files and sources equal 8861ea8's (run ci-7).
`signoff/pending` is empty.

What stays open is listed as known weaknesses in `doc/releases.rst`, chiefly: seven mutants that survive without a
proof, 2,378 compare points of the sign-off's rtl check resting on random cycles, rail ends beside every macro column
fed from one side, drc judged on sampled windows, and tests of the mends that reach only their named cases (F11). The
figures above come from commit 8861ea8; the commits after it add documents and run records only.

| release | commit | change | built by | signed off in |
|---|---|---|---|---|
| 1.3 | 8861ea8 | five RTL mends (lane schedule below six lanes, history read, two reset crossings) in a new layout | `make signoff` | signoff-19, release-1.3 |
| 1.2.2 | 06ef75d | VSS rails of one lane channel fed at both ends by a metal-only ECO: VSS drop 1.16% instead of 1.71% | `make signoff-1.2.2` | signoff-18, release-1.2.2 |
| 1.2.1 | 59a9afe | one hold buffer on the scan enable by ECO; views from the sign-off's parasitics, read back | `make signoff-1.2.1` | signoff-17, release-1.2.1 |
| 1.2 | b78b214 | a clock gate on every SRAM macro: 97.8 mW instead of 137.1 mW, skew halved (signoff-14) | `make signoff-1.2` | signoff-14, release-1.2; signoff-15 |
| 1.1 | 7bc5acc | the clear rule of the adaptation mended, as an ECO on the routed 1.0 layout | `make signoff-1.1` | signoff-9, release-1.1; signoff-11, signoff-13 |
| 1.0 | 80f094a | first release | `make signoff-1.0` | signoff-7, release-1; signoff-10, signoff-12 |

No release is tagged in the repository. The ECO stages of 1.1, 1.2.1 and 1.2.2 (`flow/eco*.tcl`, `tools/eco*.mk`)
and the layouts of 1.0 and 1.2 stay in the tree with their make targets, but `make test` and
`make signoff` no longer run them. Each was last run at its release's sign-off commit: `make signoff-1.0` at f08c2ec,
`make signoff-1.1` at db07cfd, `make signoff-1.2` at e41de18, `make signoff-1.2.1` at 59a9afe and the 1.2.2 chain
(then `make signoff`) at 06ef75d.

## Hand-off views

`make RELEASE=1.2 power-source` and `make RELEASE=1.3 mend-source gds views` write the views of 1.3 into
`build/thc-1.3/views/`. `doc/integration.rst` is the reference for chip integration: pins, clock insertion, port
budgets, resets, scan, supplies and keep-outs.

| view | files | committed |
|---|---|---|
| layout | `thc.gds` | no |
| abstract | `thc.lef`, equal to 1.2.1's | `views-1.2.1/` |
| timing, functional and scan shift, SS and FF | `thc_ss.lib`, `thc_ff.lib`, `thc_shift_ss.lib`, `thc_shift_ff.lib` | `views-1.3/` |
| netlist and parasitics | `thc.v`, `thc.spef` (the sign-off's) | no |
| constraints of each mode at SS, TT and FF | `thc_func_ss.sdc` to `thc_shift_ff.sdc` | no |
| bounded paths for a parent | `thc_parent_func_ss.sdc` to `thc_parent_shift_ff.sdc` | no |
| C model and run records | `build/thc-1.3/src/model/` (from `model/` and the patches), `runs/` | yes |

The views of 1.0 to 1.2.2 stay in `views/`, `views-1.1/`, `views-1.2/`, `views-1.2.1/` and `views-1.2.2/` as they
were handed off.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a release off. It also needs
the synthesis, layout, simulation and equivalence tools, and the open tools, listed in `tools/README.rst` with their
versions and the step that each runs. Python 3 with docutils checks the documents.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It checks that every document parses (`make docs`), makes the 1.3 source from `rtl/` and the patches in `eco/`, runs
the model's checks on it, the sign-off's lock, design, bench, coverage and mutant checks, and the benches of the 1.3
mends on 1.3 and, where each run must fail, on the 1.2 RTL. It builds the 1.3 layout through detailed routing and its
repair with the route gate and the equivalence proof, and runs the own checks that need no sign-off parasitics, each
with its bad input. It passed in 12.3 minutes on a clean clone of commit c43839e with an empty HOME, beside the start
of a whole sign-off (run ci-7), in 15.4 minutes on one of a1a4b59 beside four drc draws (run ci-8), and in 13.9 minutes alone on one of 29faff5 (run ci-9). `make signoff` rebuilds release 1.3 from a clean checkout to GDS and views, runs
`signoff run signoff/thc-1.3.toml` and every own check, the read-backs included (run signoff-19). The make targets of
each release, what the two commands run, and their times are in `doc/releases.rst`.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration reference, release notes |
| `rtl/`, `tb/`, `model/`, `tests/cases/` | RTL, testbenches and cell models, bit-exact C model and generated test cases of release 1.0, which the patches in `eco/` carry to 1.3 |
| `constraints/`, `flow/` | SDC by mode; layout scripts from floorplan to ECO, and the views |
| `eco/`, `signoff/` | the patches of releases 1.1, 1.2 and 1.3, and fault patches; sign-off configurations, locked limits, open items (none) |
| `scripts/`, `tools/` | own checks and measurements; tool-specific make includes, synthesis script and hooks |
| `views*/`, `runs/` | committed views of each release; the run table and records (`runs/README.rst`) |
