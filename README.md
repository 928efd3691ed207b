# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_routed.png" width="480" alt="routed layout of thc">

The picture shows the routed layout of run route-6 (made by `make doc/images/thc_routed.png`), with its M4 and M5 wires:
the 14 256x32 macros in the north band with the correlation lanes in the channels between them, and the 128x64
correlation macro in the middle. `doc/images/thc_placed.png` shows the same floorplan after placement.

## Status

The block is signed off: the whole sign-off run signoff-4 (`signoff run signoff/thc.toml --record`, in the `func` and
`shift` modes at SS, TT and FF) ended with `SIGNOFF PASS`, 28 checks passed, on the layout built from commit 2dc9d5d.
Its configuration held the allowance for the three unread AHB inputs, which was committed only later, in c25daa2. Run
signoff-5 repeated the whole sign-off on commit d958d44, with that configuration committed and the same layout, and
ended with `SIGNOFF PASS` and the same figures (`runs/signoff-5.txt`).
`signoff/pending` is empty. The run record is `runs/signoff-4.rst`, with the summary lines of the report in
`runs/signoff-4.txt`.

The RTL is frozen at commit 3ac258d; the RTL itself last changed in 7f4a5b2, where the test bypass of the reset
synchronizers became a kit gate because the first whole sign-off run traced `rst_n` into the synchronous resets. After
the freeze an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with the
freeze at 1.2 to 1 from 62.5% starting utilization after the scan swap (63% rounded up to whole rows and tracks): core
186.624 x 155.52 um, die 190.944 x 159.84 um, die area 30,520 um2.

## Targets and results

The figures come from run signoff-4 on commit 2dc9d5d, unless the last column names another run. The SRAM views are
typical only, so every timing and power figure that rests on them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 678.168 ps at SS | setup +14.8 ps at SS, +141.5 ps at TT, +178.4 ps at FF | signoff-4 |
| hold | met at every corner | +24.3 ps at SS, +14.0 ps at TT, +8.3 ps at FF | signoff-4 |
| scan shift at 100 MHz | met | setup +417.6 ps at SS, hold +8.3 ps at FF | signoff-4 |
| placed cells | about 85,000 | 94,118 with taps, tree and repair (82,688 synthesized) | signoff-4 |
| lane count | 2 to 8, nearest 85,000 cells | 6 | trial-lanes |
| core utilization | 63% at the start | 62.5% at the start, 66.8% routed | signoff-4 |
| outline | 1.2 to 1 | core 186.624 x 155.52 um | signoff-4 |
| SLVT share | at most 28% | 19.8% of standard cells (own check) | route-6 |
| clock insertion delay | at most 380 ps per corner | 287.6 / 213.8 / 173.7 ps at SS / TT / FF (own check) | route-6 |
| clock skew | at most 60 ps per corner | 47.1 / 35.9 / 31.5 ps over the flops (own check) | route-6 |
| port registers | within 25 ps of their mean | -7.8 to +15.9 ps at SS (own check) | route-6 |
| clock pin slew | at most 60 ps at TT | 28.7 ps | signoff-4 |
| static IR drop | at most 2% | 1.46% (9.2 mV) | signoff-4 |
| power at SS | none | 135.0 mW, 84.1 mW of it the 1.5 mW assumed in each SRAM | signoff-4 |
| router and deck violations | none | 0 and 0 | signoff-4 |
| samples per output on each branch | at most 12 cycles | 12 | signoff-4 bench |
| cycles between tap updates | at most 3,072 | 3,072 | signoff-4 bench |
| receive latency | at most 6 cycles | 4 | signoff-4 bench |
| coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | signoff-4 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | signoff-4 |

The own checks (utilization, SLVT share, clock tree) read the final DEF with the flow's extracted parasitics, since
the sign-off command does not report these figures per corner. Their numbers for route-6 are those of signoff-4's
layout.

## Known weaknesses

- The sign-off rtl check passes, but 2,377 of its 44,810 compare points rest on 20,000 random cycles rather than a
  proof. The own equivalence check proves the routed netlist (about 30 s) under stated assumptions: `scan_en` held at
  0, glitches and crossings not checked, and an x in the RTL taken as any value. The RTL has such an x where the
  steering block reads `steer_ratio` past the end of the vector in a state that no reset reaches, and in the default
  arms of several case statements.
- The second mutant draw (`--seed 2`) catches 27 of 30 and 19 of 20; its four survivors (a lane add while idle, the
  history wrap flag, the correlation set bit, a decimator reset) were judged to change nothing at the ports. The
  default draw leaves survivors 10, 17, 90, 95, 97, 100 and 102, which simulations of the mutated design showed to
  change nothing at the ports under the interface's reset rules (`runs/mutants-1.rst`); 17 was judged in zero delay only.
- The assertion in `thc_halfband_interp` fires at time 0 from a random start, before any reset has acted.
- A replay after an ADAPT off and on again without a clear subtracts the logged solves again. The overshoot of review
  finding R7 is about 6% at m = 3.
- The saturation run checks the taps of its full-scale rotating reference only as zero or not zero. The saturation of
  the lead counter in the register block is not reached, because only streams that break the interface's timing rules
  reach it.
- The reset check's bad input removes the reset of `hreadyout` only. The scan flush checks shifting alone, in zero
  delay; capture mode and test coverage of faults are not checked.
- The own clock skew figure counts the flops and leaves out the 50 clock gates, which sit higher in the tree.
- The flow's extraction reads lower slews and slightly better hold than sign-off, so the ECO stage keeps 25% of each
  slew limit and 8 ps of hold in hand. Hold at FF is +8.3 ps at sign-off.
- The drc check ran on 64 of the die's 320 windows, and 51,974 markers in rules that the kit's stock blocks break too
  were not judged. IR drop is static, with the M9 pins as ideal supplies.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs `signoff run signoff/thc.toml --only lock,design,bench,coverage,mutants`, the flow at full size through
detailed routing and the ECO stage (`make eco`), the route gate, which fails on router violations or negative
extracted slack that `signoff/pending` does not hold open (`make route-gate`, with its bad input), the equivalence check
of the routed netlist against the RTL (`make equivalence`, with its bad input), `signoff run --early` on the placed DEF,
the floorplan and scan target check, the utilization and SLVT share checks, the scan flush and the four-state reset
check, each of the last five with its bad input. On a clean clone with an empty HOME it took 11.4 minutes on this
machine (layout stages on 8 threads).

    make signoff

rebuilds the layout to GDS from the committed files, runs the whole sign-off (`signoff run signoff/thc.toml`, about 30
minutes and 36 GB), and then the route gate, the utilization, SLVT share and clock tree checks at SS, TT and FF with
their bad inputs, the netlist simulations and the equivalence check. Every step runs, and any failure fails the target.
`make model` rebuilds the C model and regenerates the test cases, and `make -C model check` runs the model's own
convergence checks.

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst`,
which also says which tool runs each step. All layout scripts are in `flow/`, the constraints in `constraints/`, and the
project's own checks in `scripts/`. The build folder is `build/thc` (`BUILD`), and each layout stage writes its own
database, so a stage can be run again alone.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan flush and reset benches, macro and cell models |
| `model/` | bit-exact C model, case generator, convergence checks |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts from floorplan to ECO |
| `signoff/` | sign-off configuration, locked limits, open items (none) |
| `scripts/` | own layout checks, route gate, netlist edits for bad inputs, picture |
| `runs/` | run table and records |
