# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_units.png" width="480" alt="placement of thc coloured by unit">

The picture shows the placement of run route-8 (made by `make doc/images/thc_units.png`) coloured by unit, over the
outlines of the macros: the correlation lanes in green in the channels between the 14 256x32 macros of the north band,
the capture and history interface in yellow, the reference path in cyan, the branch cancellers in magenta around the
128x64 correlation macro, the correlation, solver and steering in red west of it along the west edge, and the bus
slave in dark green. The solver reaches the 128x64 macro only through the correlation unit's read and write
registers; its worst paths to and from them have +23.7 ps of setup and +62.3 ps of hold slack at SS
(`make macro-timing` on the sign-off's SS parasitics of release-1; +23.6 ps and +62.3 ps on the 1.1 layout in
signoff-9). Release 1.1 differs from this placement by the seven ECO cells at (21, 50) um.
`doc/images/thc_placed.png` and `doc/images/thc_routed.png` show the earlier route-6 layout.

## Status

Release 1.1 is signed off. It is release 1.0 with one functional change, made as an ECO on the routed 1.0 layout:
when `ADAPT` applies as 1 again after 0, the adaptation is cleared after the solve due at that boundary, so the first
solve after a restart replays no logged step (specification, *Clears and restarts*). From a clean checkout of commit
7bc5acc, `make signoff` rebuilt the 1.0 layout, applied the ECO and signed off 1.1 with `signoff/thc-1.1.toml` and
every own check (run signoff-9), and `signoff run signoff/thc-1.1.toml --release --out build/signoff/release-1.1`
ended with `SIGNOFF PASS` (run release-1.1). The whole 1.0 sign-off, `make signoff-1.0`, passed again on the same 1.0
layout with its record compared (run signoff-10). On a second machine, `make signoff` on a clean checkout of
30fd600, whose sources are those of 7bc5acc, passed again with every figure of signoff-9 (run signoff-11, 51 minutes
alone). `signoff/pending` and `tb/pending` are empty.

| release | commit | tag | built by | signed off in |
|---|---|---|---|---|
| 1.0 | 80f094a | none | `make gds views` (the flow) | signoff-7 and release-1; again signoff-10 |
| 1.1 | 7bc5acc | none | `make eco-1.1`, `make RELEASE=1.1 gds views` (the ECO on 1.0) | signoff-9 and release-1.1; again signoff-11 |

The 1.1 change is one patch, `eco/thc-1.1.patch`, of the RTL, the C model, the cases and the testbench, which make
applies to a copy in `build/thc-1.1/src/` with its own design file, so that the 1.0 sources in `rtl/`, `tb/`, `model/`
and `tests/` still rebuild the 1.0 layout to its record. The patch also arms eight assertions at the first reset, as
the interpolator's already was (simulation only, the netlist is unchanged). The ECO copies the cone of the clear
register from a synthesis of the patched RTL into the 1.0 netlist and layout (seven cells added, one removed), with
every other cell and every clock net held (run eco-1). The 1.1 abstract equals 1.0's byte for byte.

The RTL of 1.0 was frozen at 3ac258d and changed once after the freeze, in c3a8a80 and 5a5e923 (run rtl-1). The
outline is fixed at 1.2 to 1 from 62.5% starting utilization after the scan swap: core 186.624 x 155.52 um, die
190.944 x 159.84 um, die area 30,520 um2.

## Targets and results

The figures are those of release 1.1 from run signoff-9 (`make signoff` on a clean checkout of commit 7bc5acc) unless
the last column names another run; release 1.0 gave the same figures in signoff-10 but for the rows marked. The SRAM
views are typical only, so every timing and power figure that rests on them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 678.168 ps at SS | setup +11.9 ps at SS, +161.3 ps at TT, +196.0 ps at FF (1.0: +163.0 and +195.7 at TT and FF) | signoff-9 |
| accumulator group | inside the main clock | setup +85.3 / +252.9 / +343.0 ps, hold +33.5 / +18.7 / +10.4 ps at SS / TT / FF | signoff-9 |
| hold | met at every corner | +22.6 ps at SS, +12.5 ps at TT, +7.3 ps at FF | signoff-9 |
| scan shift at 100 MHz | met | setup +394.0 ps at SS, hold +7.3 ps at FF | signoff-9 |
| placed cells | about 85,000 | 95,625 with taps, tree and repair (83,450 synthesized; 1.0: 95,619 and 83,444) | signoff-9 |
| lane count | 2 to 8, nearest 85,000 cells | 6 | trial-lanes |
| core utilization | 63% at the start | 62.5% at the start, 67.5% routed | signoff-9 |
| outline | 1.2 to 1 | core 186.624 x 155.52 um, die 30,520 um2 (goal at most 30,521) | signoff-9 |
| SLVT share | at most 28% | 20.6% of standard cells (own check) | signoff-9 |
| clock insertion delay | at most 380 ps per corner | 346.2 / 270.5 / 229.9 ps at SS / TT / FF over every sink on the sign-off's parasitics; 338.4 ps at SS on the flow's extraction (own check) | signoff-9 |
| clock skew | at most 60 ps per corner | 56.1 / 47.6 / 48.8 ps over every sink, flops and macro pins, on the sign-off's parasitics; 59.8 ps at SS on the flow's extraction (own check) | signoff-9 |
| clock gates | none | arrival 163.4 to 275.5 ps at SS on the sign-off's parasitics (own check) | signoff-9 |
| port registers | within 25 ps of their mean | -8.8 to +11.0 ps at SS, -6.7 to +6.9 ps at FF, sign-off's parasitics (own check) | signoff-9 |
| clock pin slew | at most 60 ps at TT | 26.9 ps | signoff-9 |
| static IR drop | at most 2% | 1.79% (11.3 mV) on VDD, 1.50% on VSS | signoff-9 |
| power at SS | none | 137.1 mW, of it 84.1 mW in the 15 SRAMs | signoff-9 |
| router and deck violations | none | 0 and 0 | signoff-9 |
| ECO | layout of 1.0 kept but for the change | 7 cells added, 1 removed, 0 resized or moved, 26 nets rerouted by the sign-off's count; every clock net unchanged | signoff-9, eco-1 |
| samples per output on each branch | at most 12 cycles | 12 | signoff-9 bench |
| cycles between tap updates | at most 3,072 | 3,072 | signoff-9 bench |
| receive latency | at most 6 cycles | 4 | signoff-9 bench |
| coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | signoff-9 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | signoff-9 |

The own checks read the final DEF. The clock report is judged on the parasitics that the sign-off extracted in the
same run, which set via resistances that the flow's extraction does not; the flow's figures are given beside them.
The clock runs from the southwest pin through a trunk of two buffers on M6 and M7 to the centroid of the lanes, and
then through the tree (run trunk-1). The ECO held every clock net, so both releases have the same tree.

## Hand-off views

`make views` writes every view from the routed layout into `build/thc/views/`, and `make RELEASE=1.1 views` those of
1.1 into `build/thc-1.1/views/`. The abstract and both timing views are committed in `views/` and `views-1.1/`, and
every whole sign-off run compares them with fresh ones. The two abstracts are equal byte for byte. The timing views of
1.1 differ from 1.0's by up to 6.4 ps (the setup of `rx0_in_i[11]` at SS) and in the area (0.45 um2 more): the flow's
extraction of 1.1 differs from 1.0's on 1,397 nets, by up to 7.6 fF on the rerouted `net4146` and by 1.2 fF on the
input buffer net of `rx0_in_i[11]`. `doc/integration.rst` is the
reference for chip integration: pins, clock insertion, port budgets, resets, scan, supplies and keep-outs.

| view | file | make target | committed |
|---|---|---|---|
| layout | `thc.gds` | `make views` (from `make gds`) | no |
| abstract | `thc.lef` | `make views` | `views/thc.lef`, `views-1.1/thc.lef` |
| timing at SS (0.63 V, 100 C) | `thc_ss.lib` | `make views` | `views/thc_ss.lib`, `views-1.1/thc_ss.lib` |
| timing at FF | `thc_ff.lib` | `make views` | `views/thc_ff.lib`, `views-1.1/thc_ff.lib` |
| netlist | `thc.v` | `make views` (from `make eco`) | no |
| parasitics | `thc.spef` | `make views` (from `make eco`) | no |
| constraints | `thc.sdc` | `make views` | no |

Every figure of the views that rests on the SRAMs' typical-only timing and power views is an estimate. The C model
is in `model/` and the run records in `runs/`; both go with the hand-off as they are.

## Releases

Release 1.0 is commit 80f094a. From a clean checkout of it, `make signoff` (run signoff-7) and then
`signoff run signoff/thc.toml --release --out build/signoff/release` both ended with `SIGNOFF PASS`, 30 checks
passed (`runs/release-1.rst`). Release 1.1 is commit 7bc5acc; its runs are recorded in `runs/release-1.1.rst`. The
commits after each release add only run records and documents. Release 1.0 replays the logged solves when `ADAPT` is
set again without a clear, and its tap then overshoots by about 6% at m = 3; release 1.1 mends this. What remains
open is listed under known weaknesses.

## Known weaknesses

- The sign-off rtl check passes, but 2,384 of its 44,810 compare points (2,385 in 1.1, signoff-8) rest on 20,000
  random cycles rather than a proof. They are all products and sums behind the multipliers, whose upper bits its SAT sweep (conflict limit 3,000)
  cannot decide between the RTL's and the synthesized structure (run rtl-1). The own equivalence check proves the
  routed netlist of either release in full in about a minute, with every x taken as free, `scan_en` held at 0 and glitches and crossings
  not checked.
- Clock skew over every sink at SS is 56.1 ps on the sign-off's parasitics, 3.9 ps under the limit, and 59.8 ps on the
  flow's extraction, which sets no via resistance and is reported beside it but not judged. The capture line registers
  behind their clock gate arrive last. The ECO held every clock net, so 1.1 has the same tree.
- Twelve mutants survive, seven of the default draw (10, 17, 90, 95, 97, 100, 102) and five of `--seed 2` (6, 13,
  26, 93, 105); no legal stimulus was found for any (`runs/mutants-2.rst`). 10, 100, 93 (the decimator line shifting
  during reset) and 90 (`u_interp2.out_valid` without its reset) show only under a core reset of one `clk` edge, which
  the interface forbids. 17 (inverted clock on the lane 2 sum gate) loads the same value half a cycle early and was
  judged in zero delay only. 95, 97, 102, 6, 13, 26 and 105 were argued to change no output, without a proof: the
  sign-off's proofs of them ended undecided, since they take the macros' read data as free.
- The second draw catches 18 of 20 control mutants, one fewer than the 19 recorded earlier; the earlier list was not
  kept, so whether the draw changed with the RTL could not be told.
- Of the three restart cases, `restart_step` passes on the 1.0 RTL too, since a delay step or a write of `DELAY`
  already clears there, so it covers the combination and not the defect; `restart_m3` and `restart_m4` fail on 1.0
  (run rtl-2).
- The frozen check of 1.1 refuses fill cells as exceptions, since removed fill is no placement change to it, so the
  five fill cells that the ECO took out under the new cells are listed in `runs/eco-1.rst` and the ECO's own list
  (`build/thc-1.1/eco_except.txt`), not under `except`. The router moved the wires of two nets next to the changed
  ones.
- The equivalence check of the 1.1 netlists is guided by hints that `scripts/eco_hints.py` builds from the
  intermediate netlists of both syntheses; without them it ended undecided. Another synthesis version may change
  their format.
- The saturation of the lead counter in the register block is not reached, because only streams that break the
  interface's timing rules reach it.
- The reset check's bad input removes the reset of `hreadyout` only. The scan flush checks shifting alone, in zero
  delay; capture mode and test coverage of faults are not checked. The assertions are absent from gate simulation, where the
  netlist has no such modules.
- The flow's extraction reads lower slews and slightly better hold than sign-off, so the ECO stage keeps 25% of each
  slew limit and 8 ps of hold in hand. Hold at FF is +7.3 ps at sign-off.
- IR drop is static, with the M9 pins as ideal supplies; on VDD it leaves 1.3 mV of the 2% limit to the parent's grid.
- The drc check judges 64 of the die's 320 windows a run; four more seeds (2 to 5) were run on the GDS of
  signoff-6 and passed, 64 windows each, which need not be disjoint (`runs/drc-seeds.rst`). Markers in rules that the kit's stock blocks break too (50,669 in signoff-6) are not judged.
- The timing views drop the exceptions with `-to`, so `hresetn` keeps a hold arc to `clk` that the constraints make
  false. The views were not read back into a parent.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs `signoff run signoff/thc.toml --only lock,design,bench,coverage,mutants`, the flow at full size through
detailed routing and the ECO stage (`make eco`), the route gate, which fails on router violations or negative
extracted slack that `signoff/pending` does not hold open (`make route-gate`, with its bad input), the equivalence check
of the routed netlist against the RTL (`make equivalence`, with its bad input), `signoff run --early` on the placed DEF,
the floorplan and scan target check, the utilization and SLVT share checks, the scan flush and the four-state reset
check, the interpolator assertion's bad input (`make interp-assert-bad`), and the hand-off views with their check
(`make views views-check views-check-bad`), each own check with its bad input. It then builds release 1.1: the patched
copy, `signoff run signoff/thc-1.1.toml --only lock,design,bench`, the ECO with its route gate, clock wiring and
exception checks, the harmonic generator's assertion test, the 1.1 equivalence check and the 1.1 views with their
check. On a clean clone of commit 30fd600 with an empty HOME, through `.ci/run` and with nothing else running, it
passed in 12.9 minutes on a 15-core machine (layout stages on 8 threads, the equivalence on 4, run ci-1); the views it
wrote equal the committed ones byte for byte. Earlier, on a clean clone of 7bc5acc, it took 32.6 minutes on another
machine while a whole sign-off and a second layout ran beside it.

The make targets build release 1.0 unless `RELEASE=1.1` is given, which takes the build folder `build/thc-1.1`, the
design file of the patched copy and `signoff/thc-1.1.toml`.

| target | builds |
|---|---|
| `make gds views` | the 1.0 layout to GDS and its views, in `build/thc` |
| `make signoff-1.0` | the whole 1.0 sign-off: layout, `signoff run signoff/thc.toml` and every own check |
| `make eco-source` | the patched copy `build/thc-1.1/src/` and its design file |
| `make eco-1.1` | the 1.0 layout, then the ECO, into `build/thc-1.1` |
| `make RELEASE=1.1 gds views` | the 1.1 GDS and views |
| `make signoff` | the 1.0 layout, the ECO and the whole 1.1 sign-off: `signoff run signoff/thc-1.1.toml` and every own check on 1.1 |
| `make RELEASE=1.1 views-commit` | copies fresh 1.1 views into `views-1.1/` |

A whole sign-off takes 60 to 75 minutes and up to 14 GB under load, most of it the rtl check. After it the target
runs the route gate, the utilization, SLVT share and clock tree checks at SS, TT and FF (judged on the sign-off's own
parasitics, with the flow's figures beside them) and the solver's timing at the 128x64 macro, each with their bad
inputs, the netlist simulations, the equivalence check and the views check, and for 1.1 the assertion test, the
abstract's equality with 1.0's and the ECO's clock wiring and exception checks with their bad inputs. Every step
runs, and any failure fails the target. `make model` rebuilds the C model and regenerates the 1.0 test cases, and
`make -C model check` runs the model's own convergence checks. `make views-commit` copies fresh views into `views/`
after a layout change, and `make doc/integration_pins.rst` renews the integration reference's pin tables.

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst`,
which also says which tool runs each step. All layout scripts are in `flow/`, the constraints in `constraints/`, and the
project's own checks in `scripts/`. The build folder is `build/thc` (`BUILD`), or `build/thc-1.1` for 1.1, and each
layout or ECO stage writes its own database, so a stage can be run again alone.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration reference |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan flush, reset and interpolator benches, macro and cell models |
| `model/` | bit-exact C model, case generator, convergence checks |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts from floorplan to ECO, the 1.1 ECO stages, and the views |
| `views/`, `views-1.1/` | committed abstract and timing views of each release |
| `eco/` | the release 1.1 patch of RTL, model, cases and testbench, and its fault patch |
| `signoff/` | sign-off configuration, locked limits, open items (none) |
| `scripts/` | own layout checks, route gate, netlist edits for bad inputs, picture |
| `runs/` | run table and records |
