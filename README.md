# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_units.png" width="480" alt="placement of thc coloured by unit">

The picture shows the placement of run route-8 (made by `make doc/images/thc_units.png`) coloured by unit, over the
outlines of the macros: the correlation lanes in green in the channels between the 14 256x32 macros of the north band,
the capture and history interface in yellow, the reference path in cyan, the branch cancellers in magenta, the
correlation, solver and steering in red around the 128x64 macro, and the bus slave in dark green.
`doc/images/thc_placed.png` and `doc/images/thc_routed.png` show the earlier route-6 layout.

## Status

The block is signed off. `make signoff` on a clean checkout of commit 80f094a (run signoff-7) ended with
`SIGNOFF PASS`, 30 checks passed, with the record check comparing its figures to `runs/signoff.csv`, and every own
check, the netlist simulations, the equivalence check and the views check passed (`runs/signoff-7.txt`). Its figures
equal those of signoff-6 below. The whole sign-off run signoff-6 (in the `func` and `shift` modes at SS, TT and FF) ended with
`SIGNOFF PASS`, 29 checks passed, on the layout built from commit a8182d7, with the committed hand-off views equal to
fresh ones. Its main figures lay within 2% of the record of signoff-4 in `runs/signoff.csv`, which was kept, so the
record check of a whole run compares against it. `signoff/pending` and `tb/pending` are empty. The record is
`runs/signoff-6.rst`, with the summary lines of the report in `runs/signoff-6.txt`.

Release 1.0 is described below. The RTL was frozen at 3ac258d and changed once after the freeze, in c3a8a80 and
5a5e923 (run rtl-1), for a review of the signed-off block: the steering unit's read of `steer_ratio` and the solver's
log write now have defined values in every state, so that equivalence proves with every x free, and the RTL no longer
holds the 160 register bits below the rounding bits of the lane sums and the harmonic products, which nothing reads
and synthesis already removed. The interpolator's busy assertion now judges only states after a reset (simulation
only; the netlist is unchanged). The outline is fixed at 1.2 to 1 from 62.5% starting utilization after the scan swap:
core 186.624 x 155.52 um, die 190.944 x 159.84 um, die area 30,520 um2.

## Targets and results

The figures come from run signoff-6 on commit a8182d7 unless the last column names another run. The SRAM views are
typical only, so every timing and power figure that rests on them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 678.168 ps at SS | setup +11.9 ps at SS, +163.0 ps at TT, +195.7 ps at FF | signoff-6 |
| accumulator group | inside the main clock | setup +85.3 / +252.9 / +343.0 ps, hold +33.5 / +18.7 / +10.4 ps at SS / TT / FF | signoff-6 |
| hold | met at every corner | +22.6 ps at SS, +12.5 ps at TT, +7.3 ps at FF | signoff-6 |
| scan shift at 100 MHz | met | setup +394.0 ps at SS, hold +7.3 ps at FF | signoff-6 |
| placed cells | about 85,000 | 95,619 with taps, tree and repair (83,444 synthesized) | signoff-6 |
| lane count | 2 to 8, nearest 85,000 cells | 6 | trial-lanes |
| core utilization | 63% at the start | 62.5% at the start, 67.5% routed | signoff-6 |
| outline | 1.2 to 1 | core 186.624 x 155.52 um, die 30,520 um2 (goal at most 30,521) | signoff-6 |
| SLVT share | at most 28% | 20.6% of standard cells (own check) | route-8 |
| clock insertion delay | at most 380 ps per corner | 338.4 / 257.9 / 215.1 ps at SS / TT / FF over every sink (own check) | route-8 |
| clock skew | at most 60 ps per corner | 59.8 / 48.2 / 49.2 ps over every sink, flops and macro pins (own check) | route-8 |
| clock gates | none | arrival 154.3 to 265.4 / 114.2 to 195.6 / 92.1 to 157.1 ps (own check) | route-8 |
| port registers | within 25 ps of their mean | -9.3 to +12.7 ps at SS, -6.9 to +7.6 ps at FF (own check) | route-8 |
| clock pin slew | at most 60 ps at TT | 26.9 ps | signoff-6 |
| static IR drop | at most 2% | 1.79% (11.3 mV) on VDD, 1.50% on VSS | signoff-6 |
| power at SS | none | 137.1 mW, of it 84.1 mW in the 15 SRAMs | signoff-6 |
| router and deck violations | none | 0 and 0 | signoff-6 |
| samples per output on each branch | at most 12 cycles | 12 | signoff-6 bench |
| cycles between tap updates | at most 3,072 | 3,072 | signoff-6 bench |
| receive latency | at most 6 cycles | 4 | signoff-6 bench |
| coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | signoff-6 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | signoff-6 |

The own checks (utilization, SLVT share, clock tree) read the final DEF with the flow's extracted parasitics, since
the sign-off command does not report these figures per corner; route-8 is the layout of signoff-6. The clock runs from
the southwest pin through a trunk of two buffers on M6 and M7 to the centroid of the lanes, and then through the tree
(run trunk-1). On the same netlist the tree from the pin gave 60.0 ps of skew over every sink at SS (route-7), over the
limit, against 59.8 ps with the trunk.

## Hand-off views

`make views` writes every view from the routed layout into `build/thc/views/`; the abstract and both timing views are
committed in `views/`, and every whole sign-off run compares them with fresh ones. `doc/integration.rst` is the
reference for chip integration: pins, clock insertion, port budgets, resets, scan, supplies and keep-outs.

| view | file | make target | committed |
|---|---|---|---|
| layout | `thc.gds` | `make views` (from `make gds`) | no |
| abstract | `thc.lef` | `make views` | `views/thc.lef` |
| timing at SS (0.63 V, 100 C) | `thc_ss.lib` | `make views` | `views/thc_ss.lib` |
| timing at FF | `thc_ff.lib` | `make views` | `views/thc_ff.lib` |
| netlist | `thc.v` | `make views` (from `make eco`) | no |
| parasitics | `thc.spef` | `make views` (from `make eco`) | no |
| constraints | `thc.sdc` | `make views` | no |

Every figure of the views that rests on the SRAMs' typical-only timing and power views is an estimate. The C model
is in `model/` and the run records in `runs/`; both go with the hand-off as they are.

## Release 1.0

Release 1.0 is commit 80f094a, tagged `v1.0`. From a clean checkout of it, `make signoff` (run signoff-7) and then
`signoff run signoff/thc.toml --release --out build/signoff/release` both ended with `SIGNOFF PASS`, 30 checks
passed, with nothing open in `signoff/pending` and no `tb/pending` (`runs/release-1.rst`, report lines in
`runs/release-1.txt`). The commits after the tag add only run records and documents. What remains open at release is
listed under known weaknesses.

## Known weaknesses

- The sign-off rtl check passes, but 2,384 of its 44,810 compare points rest on 20,000 random cycles rather than a
  proof. They are all products and sums behind the multipliers, whose upper bits its SAT sweep (conflict limit 3,000)
  cannot decide between the RTL's and the synthesized structure (run rtl-1). The own equivalence check proves the
  routed netlist in full in about a minute, with every x taken as free, `scan_en` held at 0 and glitches and crossings
  not checked.
- Clock skew over every sink at SS is 59.8 ps, 0.2 ps under the limit: the capture line registers behind their clock
  gate arrive last. The own skew figure rests on the flow's extraction, which the sign-off does not repeat per sink.
- Twelve mutants survive, seven of the default draw (10, 17, 90, 95, 97, 100, 102) and five of `--seed 2` (6, 13,
  26, 93, 105); no legal stimulus was found for any (`runs/mutants-2.rst`). 10, 100, 93 (the decimator line shifting
  during reset) and 90 (`u_interp2.out_valid` without its reset) show only under a core reset of one `clk` edge, which
  the interface forbids. 17 (inverted clock on the lane 2 sum gate) loads the same value half a cycle early and was
  judged in zero delay only. 95, 97, 102, 6, 13, 26 and 105 were argued to change no output, without a proof: the
  sign-off's proofs of them ended undecided, since they take the macros' read data as free.
- The second draw catches 18 of 20 control mutants, one fewer than the 19 recorded earlier; the earlier list was not
  kept, so whether the draw changed with the RTL could not be told.
- A replay after an ADAPT off and on again without a clear subtracts the logged solves again. The overshoot of review
  finding R7 is about 6% at m = 3.
- The saturation of the lead counter in the register block is not reached, because only streams that break the
  interface's timing rules reach it.
- The reset check's bad input removes the reset of `hreadyout` only. The scan flush checks shifting alone, in zero
  delay; capture mode and test coverage of faults are not checked. The interpolator's assertion is absent from gate
  simulation, where the netlist has no such module.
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
(`make views views-check views-check-bad`), each own check with its bad input. On a clean clone of commit ba85469 with an empty HOME
it passed in 25.4 minutes on this machine while a whole sign-off ran beside it (layout stages on 8 threads); alone it
took 11.4 to 13.1 minutes before the views were added.

    make signoff

rebuilds the layout to GDS and the views from the committed files, runs the whole sign-off (`signoff run
signoff/thc.toml`, 30 to 45 minutes and 36 GB), and then the route gate, the utilization, SLVT share and clock tree
checks at SS, TT and FF with their bad inputs, the netlist simulations, the equivalence check and the views check.
Every step runs, and any failure fails the target. `make model` rebuilds the C model and regenerates the test cases,
and `make -C model check` runs the model's own convergence checks. `make views-commit` copies fresh views into
`views/` after a layout change, and `make doc/integration_pins.rst` renews the integration reference's pin tables.

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst`,
which also says which tool runs each step. All layout scripts are in `flow/`, the constraints in `constraints/`, and the
project's own checks in `scripts/`. The build folder is `build/thc` (`BUILD`), and each layout stage writes its own
database, so a stage can be run again alone.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration reference |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan flush, reset and interpolator benches, macro and cell models |
| `model/` | bit-exact C model, case generator, convergence checks |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts from floorplan to ECO, and the views |
| `views/` | committed abstract and timing views |
| `signoff/` | sign-off configuration, locked limits, open items (none) |
| `scripts/` | own layout checks, route gate, netlist edits for bad inputs, picture |
| `runs/` | run table and records |
