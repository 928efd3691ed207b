# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_placed.png" width="360" alt="placed layout of thc">

The picture shows run place-5 (made by `make doc/images/thc_placed.png`): the 14 256x32 macros in the north band with the correlation lanes in the channels between
them, and the 128x64 correlation macro in the middle.

## Targets and results

The figures come from commit 8681d6e (RTL and flow) and the runs named beside them. Timing at placement uses ideal
clocks at SS with 5% derates, 10% on the SRAMs and 20 ps of setup uncertainty; the SRAM views are typical only, so every
figure that rests on them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 678.168 ps at SS | WNS +10.4 ps, TNS 0 at placement | place-5 |
| accumulator path group | met at 678.168 ps | WNS +80.4 ps at placement | place-5 |
| placed cells | about 85,000 | 87,738 (82,994 synthesized) | place-5 |
| lane count | 2 to 8, nearest 85,000 cells | 6 | trial-lanes |
| core utilization at the start | 63% | 64.7% (core 186.62 x 155.52 um) | place-5 |
| outline | 1.2 to 1 | 1.2 to 1 | place-5 |
| SLVT share | at most 28% | 14% of placed instances | place-5 |
| samples per output on each branch | at most 12 cycles | 12 | bench run workload |
| cycles between tap updates | at most 3,072 | 3,072 | bench run workload |
| receive latency | at most 6 cycles | 4 | bench run workload |
| hold at FF, insertion delay, skew, IR drop | see the specification | not measured: no clock tree or routing yet | |

## Status

Closed: the specification, the interface specification and the design review; the bit-exact C model with its
34 generated cases and its convergence checks (`make -C model check`: review findings R1 and R7 and a 20 dB cancellation
check); the full RTL at six lanes; the testbench, whose twelve runs pass in Verilator (`signoff run --only bench`) and in
the four-state simulator (`make sim`); the mutant check (28 of 30 and 14 of 20 caught on the default draw); placement of the
full design on the designed floorplan, meeting 678.168 ps at SS; `signoff run --early` on the placed DEF (lock, placement
taps, constrained, exceptions and sdc pass in both modes); the floorplan and scan target check.

Open, with their rows in `signoff/pending`:

- Equivalence of the placed netlist with the RTL is not proved. The check ends inconclusive within its budget, so the test
  command reports it as open instead of passing it.
- The design is not signed off: no whole sign-off run, extraction or GDS yet. The scan stitching, clock tree and routing
  stages exist (`make route BUILD=build/route`) but are not part of the test command. The first pass (runs cts-1 and
  route-1) stitched 17 chains, built a tree with about 640 ps of insertion at SS against the 380 ps target, reached global
  routing without overflow, and left 9 router violations where the stacked SRAMs abut on M4. After the tree, the maximum
  delay bounds on `rst_n` and `hresetn` lose the capturing clock's latency and need a new constraint.
- The mutant check with a second draw (`--seed 2`) catches 27 of 30 and 19 of 20; its four survivors (a lane add while idle, the history wrap flag, the correlation set bit, a decimator reset) were judged to change nothing at the ports under the interface rules.
- Coverage is not yet judged; it is held from RTL freeze on.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs `signoff run signoff/thc.toml --only lock,design,bench,mutants`, the flow at full size through placement
(`make place`), `signoff run signoff/thc.toml --early` on the placed DEF (`make early`), the equivalence check of the
placed netlist against the RTL (`make equivalence`) and the floorplan and scan target check with its bad input
(`make check-floorplan check-floorplan-bad`). `make model` rebuilds the C model and regenerates the test cases, and
`make -C model check` runs the model's own convergence checks.

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst`,
which also says which tool runs each step. All layout scripts are in `flow/`, the constraints in `constraints/`, and the
project's own checks in `scripts/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, macro and clock gate models |
| `model/` | bit-exact C model, case generator, convergence checks |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, scan swap, power grid and placement scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
