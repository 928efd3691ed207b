# Pachino-THC transmit harmonic canceller

`thc` rebuilds the second or third harmonic of the low-band uplink from the transmit baseband and subtracts it from four
high-band receive branches of a 5G handset transceiver. It is one flat macro on ASAP7 with 15 SRAM macros, clocked at
1474.56 MHz (678.168 ps) with a 250 MHz AHB-Lite control port. The taps of each branch's 8-tap complex FIR adapt by
exponentially weighted RLS over 256-sample captures, solved by dichotomous coordinate descent, and the delay and NCO
frequency of the reference follow the taps.

<img src="doc/images/thc_units_1.2.png" width="480" alt="placement of thc release 1.2 coloured by unit">

The picture shows the placement of release 1.2 (run gate-1, made by `make doc/images/thc_units_1.2.png`) coloured by
unit, over the outlines of the macros: the correlation lanes in green in the channels between the 14 256x32 macros of
the north band, the capture and history interface in yellow, the reference path in cyan, the branch cancellers in
magenta around the 128x64 correlation macro, the correlation, solver and steering in red west of it along the west
edge, and the bus slave in dark green. Each SRAM's clock gate sits beside its clock pin at the top left of the macro,
too small to see here. The solver reaches the 128x64 macro only through the correlation unit's read and write
registers; its worst paths to and from them have +37.7 ps of setup and +61.3 ps of hold slack at SS on 1.2
(`make macro-timing` on the sign-off's SS parasitics of signoff-14; +23.6 ps and +62.3 ps on the 1.1 layout in
signoff-9). The placement of releases 1.0 and 1.1 is in `doc/images/thc_units.png` (run route-8).

## Status

Release 1.2.1 (commit 59a9afe) is signed off. It is the layout of release 1.2 with one hold buffer added on the scan
enable by ECO, and hand-off views that are written from the sign-off's own parasitics, corrected where the model writer
leaves out the constraints, and read back in a parent. Its shift constraints time `scan_en` as a tester input instead
of holding it high, which found two hold misses at FF that the ECO mends (run eco-2). From a clean checkout of commit
59a9afe with an empty HOME, `make signoff` built the 1.2 layout and the ECO, wrote the views, ran
`signoff run signoff/thc-1.2.1.toml`, which ended with `SIGNOFF PASS`, 32 checks with the frozen table against 1.2,
the power goal, the faults and the record, and then every own check, the read-backs included, each with its bad
inputs (run signoff-17, make exited 0). `signoff run signoff/thc-1.2.1.toml --release` then ended with `SIGNOFF PASS`
in the same clone (`runs/release-1.2.1.rst`). Release 1.2 as released passed again on a clean clone with its record
compared (`make signoff-1.2`, run signoff-15). The figures below are from those runs unless a row names another.
`signoff/pending` is empty.

| release | commit | tag | built by | signed off in |
|---|---|---|---|---|
| 1.0 | 80f094a | none | `make gds views` (the flow) | signoff-7 and release-1; again signoff-10 and signoff-12 |
| 1.1 | 7bc5acc | none | `make eco-1.1`, `make RELEASE=1.1 gds views` (the ECO on 1.0) | signoff-9 and release-1.1; again signoff-11 and signoff-13 |
| 1.2 | b78b214 | none | `make RELEASE=1.2 gds views` (the flow, from the 1.1 function) | signoff-14 and release-1.2; again signoff-15 |
| 1.2.1 | 59a9afe | none | `make RELEASE=1.2.1 eco gds views` (the layout of 1.2 with the ECO of run eco-2) | signoff-17 and release-1.2.1 |

Release 1.1 changed the clear rule of the adaptation as an ECO on the routed 1.0 layout: when `ADAPT` applies as 1
again after 0, the adaptation is cleared after the solve due at that boundary (specification, *Clears and restarts*).
Its change is one patch, `eco/thc-1.1.patch`, of the RTL, the C model, the cases and the testbench, which make applies
to a copy in `build/thc-1.1/src/` with its own design file, so that the 1.0 sources in `rtl/`, `tb/`, `model/` and
`tests/` still rebuild the 1.0 layout to its record (run eco-1).

Release 1.2 is one patch on that copy, `eco/thc-1.2.patch`, applied in `build/thc-1.2/src/`. Each SRAM wrapper
instantiates an ICGx8DC clock gate, enabled by the macro's chip enable and open during the core reset and in scan
shift, and the macro takes the gated clock; the read flag and the read data register stay on the free-running clock,
since the data load at the edge after the read. The patch adds a model of the gate cell beside the bench's others and
touches no other file of the bench, the cases or the C model, and make fails if the copy's bench and cases differ from
1.1's otherwise. The layout scripts take the release's own parts from `MACRO_CLOCK_GATES` and `PIN_LEF`: every pin comes
from the 1.0 abstract, each scan chain starts and ends at the flip-flops nearest its pins, and each gate is fed by a
buffer of its own from the tree level that lands the macro pin among its leaf's registers (run gate-1). The 1.2 abstract
equals 1.0's byte for byte. No flip-flop group was gated besides the macros, since none that the free-running clock
drives draws 1 mW (run power-2).

Release 1.2.1 changes no RTL, bench, model or case. Its layout is the routed 1.2 database with one HB2xp67 on the
scan enable's net into the SE pins of `ring[24][31]` and `ring[25][31]` of the steering, placed with every other cell
locked and routed with every clock net held, under a frozen table against 1.2 (`tools/eco_hold.mk`, run eco-2). Its
views are written from a sign-off run of the parasitics alone, one session a mode and corner, and
`scripts/liberty_fix.py` removes the hold arcs that the constraints make false, makes the reset synchronizers' checks
recovery checks, derates the clock-to-output arcs and clock tree paths that the writer leaves without the derates, and
raises each input's hold to what the writing session measured under the parent's driver. The read-back builds a parent
from the integration notes' tables alone and times it with the block as its Liberty view and flat, at SS and FF in both
modes, and reads the abstract into a parent floorplan and routes every pin (run readback-1).

The RTL of 1.0 was frozen at 3ac258d and changed once after the freeze, in c3a8a80 and 5a5e923 (run rtl-1). The
outline is fixed at 1.2 to 1 from 62.5% starting utilization after the scan swap: core 186.624 x 155.52 um, die
190.944 x 159.84 um, die area 30,520 um2.

## Targets and results

The figures of release 1.2 are those of run signoff-14 (`make signoff` on a clean checkout of commit b78b214) unless
the cell names another run, and those of release 1.1 are from signoff-9. Release 1.2.1 has the figures of 1.2 but where
a row names it (run signoff-17 on the ECO layout, commit 59a9afe; signoff-16 on a0c9b89 gave the same figures). The SRAM views are typical only, so every
timing and power figure that rests on them is an estimate.

| target | specification | 1.2 | 1.1 |
|---|---|---|---|
| power at SS | at most 100 mW in 1.2 (goal of `signoff/thc-1.2.toml`) | 97.8 mW, of it 20.7 mW on the SRAM clock pins and 22.5 mW assumed for the macros (breakdown in run power-2) | 137.1 mW, 59.6 mW on the SRAM clock pins (run power-1) |
| main clock | 678.168 ps at SS | setup +17.9 ps at SS, +162.4 ps at TT, +196.2 ps at FF; 1.2.1: +17.9 / +162.3 / +196.5 ps | +11.9 / +161.3 / +196.0 ps |
| accumulator group | inside the main clock | setup +84.4 / +264.2 / +355.9 ps, hold +28.5 / +15.7 / +9.0 ps at SS / TT / FF | setup +85.3 / +252.9 / +343.0 ps, hold +33.5 / +18.7 / +10.4 ps |
| hold | met at every corner | +18.5 ps at SS, +12.5 ps at TT, +7.4 ps at FF | +22.6 / +12.5 / +7.3 ps |
| hold into the macro inputs at FF | met | +11.7 ps (`make macro-hold`) | +8.7 ps, 1.0 layout (`make macro-hold` on the FF parasitics of signoff-12, run after it) |
| SRAM gate enables at SS | met | setup +79.1 ps, hold +180.9 ps; the chip enables +142.5 ps and +95.4 ps (`make macro-timing`) | chip enables +117.6 ps setup, on the SS parasitics of signoff-13 by hand with the same setup |
| scan shift at 100 MHz | met | setup +439.5 ps at SS, hold +7.4 ps at FF; the same in 1.2.1 with `scan_en` timed | +394.0 ps, +7.3 ps |
| `scan_en` in shift (1.2.1) | timed as a tester input, 3,000 / 0 ps | 1.2.1: hold +28.6 ps at FF at the mended SE pins (1.2 layout: -11.8 ps), setup +5,512.9 ps at SS into the `clk` registers, +6,608.1 ps inside its bound of one shift period into the `hclk` registers | held at 1, not timed |
| hand-off views read back (1.2.1) | Liberty within 2 ps optimistic of flat timing | most optimistic +0.68 ps (SS) and +0.45 ps (FF), most pessimistic -14.66 ps, in both modes; insertion within 0.9 ps; constraints within 1 ps of the sign-off at every endpoint; every pin routed from the parent edge (run readback-1, repeated to the digit in signoff-17) | not read back |
| `hclk` insertion (1.2.1) | reported | 50.0 to 61.6 ps at SS, 37.2 to 45.7 ps at TT, 29.9 to 36.7 ps at FF over its 86 flip-flops, from a BUFx4 at the pin (run readback-1, repeated in signoff-17) | not measured |
| placed cells | about 85,000 | 93,716 with taps, tree and repair (82,775 synthesized) | 95,625 (83,450) |
| lane count | 2 to 8, nearest 85,000 cells | 6 | 6 |
| core utilization | 63% at the start | 62.7% at the start, 67.0% routed | 62.5%, 67.5% |
| outline and pins | 1.2 to 1, the 1.0 abstract | core 186.624 x 155.52 um, die 30,520 um2; LEF equal to `views/thc.lef` (`make power-lef`) | the same |
| SLVT share | at most 28% | 19.8% of standard cells (own check) | 20.6% |
| clock insertion delay | at most 380 ps per corner | 324.8 / 251.7 / 215.4 ps at SS / TT / FF over every sink on the sign-off's parasitics; 315.4 ps at SS on the flow's extraction (own check) | 346.2 / 270.5 / 229.9 ps; 338.4 ps |
| clock skew | at most 60 ps per corner | 29.1 / 26.4 / 30.8 ps over every sink, flops and macro pins, on the sign-off's parasitics; 29.9 ps at SS on the flow's extraction (own check) | 56.1 / 47.6 / 48.8 ps; 59.8 ps |
| SRAM clock pins | inside the registers' window | 299.4 to 324.4 ps at SS against flops at 295.8 to 324.8 ps | 311.6 to 339.7 ps against 290.1 to 346.2 ps |
| clock gates | none | 65 (50 and 15 for the SRAMs), arrival 176.5 to 284.1 ps at SS | 50, 163.4 to 275.5 ps |
| port registers | within 25 ps of their mean | -9.8 to +10.1 ps at SS, -5.4 to +7.6 ps at FF (own check) | -8.8 to +11.0 ps, -6.7 to +6.9 ps |
| clock pin slew | at most 60 ps at TT | SRAM clock pins 24.5 ps at TT (35.2 ps at SS) | 41.4 ps at TT on the 1.0 layout (signoff-12) |
| static IR drop | at most 2% | 1.71% (10.77 mV) on VSS; 1.31% (8.28 mV) on VDD in run power-2, on the same layout | 1.79% on VDD, 1.50% on VSS |
| router and deck violations | none | 0 and 0 | 0 and 0 |
| samples per output on each branch | at most 12 cycles | 12 | 12 |
| cycles between tap updates | at most 3,072 | 3,072 | 3,072 |
| receive latency | at most 6 cycles | 4 | 4 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | 99.5%, 99.3% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20; 19 set aside by rule, among them the SRAM gates' | 28 of 30, 15 of 20 |

The own checks read the final DEF. The clock report is judged on the parasitics that the sign-off extracted in the
same run, which set via resistances that the flow's extraction does not; the flow's figures are given beside them.
The clock runs from the southwest pin through a trunk of two buffers on M6 and M7 to the centroid of the lanes, and
then through the tree (run trunk-1). The 1.1 ECO held every clock net of 1.0, so those two releases share a tree; 1.2
has its own.

## Hand-off views

`make views` writes every view from the routed layout into `build/thc/views/`, and `make RELEASE=1.1 views` and
`make RELEASE=1.2 views` those of 1.1 and 1.2 into `build/thc-1.1/views/` and `build/thc-1.2/views/`. The abstract and
both timing views are committed in `views/`, `views-1.1/` and `views-1.2/`, and every whole sign-off run compares them
with fresh ones. The three abstracts are equal byte for byte. The timing views of
1.1 differ from 1.0's by up to 6.4 ps (the setup of `rx0_in_i[11]` at SS) and in the area (0.45 um2 more): the flow's
extraction of 1.1 differs from 1.0's on 1,397 nets, by up to 7.6 fF on the rerouted `net4146` and by 1.2 fF on the
input buffer net of `rx0_in_i[11]`. The timing views of 1.2 come from a layout of their own. `make RELEASE=1.2.1 views`
writes those of 1.2.1 into `build/thc-1.2.1/views/` from the sign-off's parasitics (a `signoff run --only parasitics`
into `build/signoff/parasitics-1.2.1`), with views of scan shift beside the functional ones, the constraints one file a
mode and corner, and the parent's bounded paths; its abstract differs from 1.0's only in the M9 obstruction, which
leaves 1.0 um beside each supply strap (`make RELEASE=1.2.1 abstract-pins`). The views of 1.0 to 1.2 stay as handed
off; what the read-back finds in them is listed under known weaknesses. `doc/integration.rst` is the
reference for chip integration: pins, clock insertion, port budgets, resets, scan, supplies and keep-outs.

| view | file | make target | committed |
|---|---|---|---|
| layout | `thc.gds` | `make views` (from `make gds`) | no |
| abstract | `thc.lef` | `make views` | `views/`, `views-1.1/`, `views-1.2/`, `views-1.2.1/` |
| timing at SS (0.63 V, 100 C) | `thc_ss.lib` | `make views` | `views/`, `views-1.1/`, `views-1.2/`, `views-1.2.1/` |
| timing at FF | `thc_ff.lib` | `make views` | `views/`, `views-1.1/`, `views-1.2/`, `views-1.2.1/` |
| scan shift timing at SS and FF (1.2.1) | `thc_shift_ss.lib`, `thc_shift_ff.lib` | `make RELEASE=1.2.1 views` | `views-1.2.1/` |
| netlist | `thc.v` | `make views` (from `make eco`) | no |
| parasitics | `thc.spef` | `make views`; in 1.2.1 the sign-off's | no |
| constraints | `thc.sdc` (1.0 to 1.2) | `make views` | no |
| constraints of each mode at SS, TT and FF (1.2.1) | `thc_func_ss.sdc` to `thc_shift_ff.sdc` | `make RELEASE=1.2.1 views` | no |
| bounded paths for a parent, each mode at SS and FF (1.2.1) | `thc_parent_func_ss.sdc` to `thc_parent_shift_ff.sdc` | `make RELEASE=1.2.1 views` | no |

Every figure of the views that rests on the SRAMs' typical-only timing and power views is an estimate. The C model
is in `model/` and the run records in `runs/`; both go with the hand-off as they are.

## Releases

Release 1.0 is commit 80f094a. From a clean checkout of it, `make signoff` (run signoff-7) and then
`signoff run signoff/thc.toml --release --out build/signoff/release` both ended with `SIGNOFF PASS`, 30 checks
passed (`runs/release-1.rst`). Release 1.1 is commit 7bc5acc; its runs are recorded in `runs/release-1.1.rst`.
Release 1.2 is commit b78b214; its runs are recorded in `runs/release-1.2.rst`. Release 1.2.1 is commit 59a9afe, the
layout of 1.2 with the hold ECO of run eco-2 and views read back in a parent; its runs are recorded in
`runs/release-1.2.1.rst`. The commits after each release add
only run records and documents. Release 1.0 replays the logged solves when `ADAPT` is
set again without a clear, and its tap then overshoots by about 6% at m = 3; release 1.1 mends this. Release 1.2
has the function of 1.1 at 97.8 mW instead of 137.1 mW, the same abstract, and a tree with half the skew. What
remains open is listed under known weaknesses.

## Known weaknesses

- The 1.2 RTL is proved equal to the 1.1 RTL only apart from the gating of the macro clocks. The equivalence checker
  compares the macros at their pins and cannot know that a macro does nothing while its chip enable is low. So
  `make RELEASE=1.2 equivalence-1.1` puts the 15 macro clock pins back on `clk` in a copy of the routed 1.2 netlist and
  proves that copy equal to the 1.1 RTL; its bad input leaves one macro clock on its gate and must be refuted
  (`tools/README.rst`). The gating itself is left out of the proof and rests on the testbench and on the two faults of
  the 1.2 configuration (a gate enabled one cycle late, and the read data on the gated clock), which the bench catches.
- The power goal of 1.2 is met by 2.2 mW (97.8 of 100 mW), and 22.5 mW of the total is the power that the limits
  assume for the macros, which no design change reaches.
- The static drop on VSS rose from 1.50% to 1.71% in 1.2 while VDD fell. The rows east of `u_capture_ram[3]` and
  `[8]` start 0.216 um further east than in 1.1 and miss the VSS strap at x = 115.86 um, so 160 VSS rails there are fed
  from one end under four clock buffers (run ir-1). The mend for the next layout release, not tried, is to run the
  rows and rails through the macro halos to the macro edge and to check in the grid stage that no cell is more than
  3.4 um of rail from a via stack. 1.2.1 keeps the 1.2 grid.
- The 1.2 mutants of the SRAM gates hold a gate open; the sign-off sets them aside as changing only a RAM's clock while
  idle (19 set aside by rule in the default draw). The seven survivors are those of 1.1. The `--seed 2` draw catches 27 of
  30 and 19 of 20 on 1.2 (run mutants-3; survivors 6, 14, 27 and 93), against 27 of 30 and 18 of 20 on 1.0.
- The sign-off rtl check passes, but 2,384 of its 44,810 compare points (2,385 in 1.1, signoff-8; 2,383 of 44,825 in
  1.2, signoff-14) rest on 20,000
  random cycles rather than a proof. They are all products and sums behind the multipliers, whose upper bits its SAT sweep (conflict limit 3,000)
  cannot decide between the RTL's and the synthesized structure (run rtl-1). The own equivalence check proves the
  routed netlist of every release in full in about a minute, with every x taken as free, `scan_en` held at 0 and glitches and crossings
  not checked.
- Clock skew of 1.0 and 1.1 over every sink at SS is 56.1 ps on the sign-off's parasitics, 3.9 ps under the limit, and
  59.8 ps on the flow's extraction, which sets no via resistance and is reported beside it but not judged. The capture
  line registers behind their clock gate arrive last. The ECO held every clock net, so 1.1 has the same tree. 1.2 has
  29.1 ps at SS. Its clock stage moves a gated branch more than 20 ps late up one level, which moved nothing in gate-1.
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
  slew limit and 8 ps of hold in hand. Hold at FF is +7.3 ps at sign-off on 1.1 and +7.4 ps on 1.2.
- IR drop is static, with the M9 pins as ideal supplies; in 1.1 it leaves 1.3 mV of the 2% limit on VDD to the
  parent's grid, and in 1.2 1.8 mV on VSS.
- The drc check judges 64 of the die's 320 windows a run; four more seeds (2 to 5) were run on the GDS of
  signoff-6 and passed, 64 windows each, which need not be disjoint (`runs/drc-seeds.rst`). Markers in rules that the kit's stock blocks break too (50,669 in signoff-6) are not judged.
- The released timing views of 1.0, 1.1 and 1.2 come from the flow's extraction and the model writer's output as it
  stands. Read back in the parent of 1.2.1 (run readback-1), each keeps the hold arc of `hresetn` on `clk` that the
  constraints make false, calls the reset synchronizers' recovery checks setup checks, and states clock-to-output arcs
  and clock tree paths without the block's derates (clock-to-output up to 36.0 ps optimistic at SS on 1.0 and 1.1 and
  33.9 ps on 1.2; the latest clock tree path 23.6 to 28.5 ps short of the latest flip-flop); their abstracts make 70 M9 faults against a parent's straps, two
  at each strap. Their files are not changed.
- The parent is timed in openroad, the sign-off's timer, and the views are written by the router's, which reads the
  kit's conditional AO arcs differently: three AHB hold checks into `hresp` (`hready`, `hsel`, `htrans[1]`) are 14.7 ps
  pessimistic in the Liberty view at SS, and are listed, not failed. The constraints of each mode and corner are
  written in openroad for the same reason.
- The `thc.sdc` of 1.0 to 1.2, written in a session with both corners loaded, was not replayed against their
  sign-offs; it is not committed, and the per-corner files of 1.2.1 replace it.
- The views' input hold checks are raised to what the writing session measured with a BUFx4_ASAP7_75t_L, the notes'
  driver, on every input; a parent that drives a pin harder or softer is not covered by that step.
- `scan_en` reaches the 84 flip-flops of chain 16 and the `hclk` clock gates as a crossing bounded to one shift
  period, without a hold check, as the other crossings between the clocks.
- After the ECO of 1.2.1, setup at TT reads +162.3 ps against 162.4 ps on 1.2: rerouting the scan enable's root net
  changed the coupling on 1,321 nets and the reference register of the port budgets (run eco-2). The ECO's selection
  refuses an endpoint that is not on the scan enable's tree, but no bad input shows that refusal.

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
check. Last it builds release 1.2: the patched copy with the comparison of its bench and cases (and its bad input),
`signoff run signoff/thc-1.2.toml --only lock,design,bench`, the 1.2 layout through the ECO stage with its route
gate, the 1.2 equivalence check, the 1.2 views with the abstract's comparison with `views/thc.lef` and the views
check, and the proof of 1.2 against the 1.1 RTL with its macro clocks on `clk` (`make RELEASE=1.2 equivalence-1.1`).
For release 1.2.1 it runs the hold ECO with its route gate and the two bad inputs of its selection and check, the
equivalence of the ECO netlist, and the 1.2.1 abstract with its pin comparison and its read-back into a parent
floorplan (`make abstract-readback abstract-readback-bad`). The read-back of the timing views needs the sign-off's
parasitics and runs in `make signoff`. On a clean clone of commit 7b38c8c with an empty HOME, through `.ci/run` and with nothing else running, it
passed in 18.7 minutes on a 15-core machine (layout stages on 8 threads, the equivalence on 4, run ci-2), so no own
check had to move to `make signoff`; the views of all three releases that it wrote equal the committed ones byte for
byte. Without release 1.2 it had taken 12.9 minutes (run ci-1, commit 30fd600). With the 1.2.1 steps it passed on a
clean clone of commit 6ddfd4e in 38.2 minutes while a whole sign-off and a record run shared the machine (run ci-3),
and in 20.8 minutes alone on a clean clone of commit 26c59ab (run ci-4).

The make targets build release 1.0 unless `RELEASE=1.1`, `RELEASE=1.2` or `RELEASE=1.2.1` is given, which takes the
build folder `build/thc-1.1`, `build/thc-1.2` or `build/thc-1.2.1`, the design file of that release's patched copy
(1.2.1 takes 1.2's) and its configuration in `signoff/`.

| target | builds |
|---|---|
| `make gds views` | the 1.0 layout to GDS and its views, in `build/thc` |
| `make signoff-1.0` | the whole 1.0 sign-off: layout, `signoff run signoff/thc.toml` and every own check |
| `make eco-source` | the patched copy `build/thc-1.1/src/` and its design file |
| `make eco-1.1` | the 1.0 layout, then the ECO, into `build/thc-1.1` |
| `make RELEASE=1.1 gds views` | the 1.1 GDS and views |
| `make signoff-1.1` | the 1.0 layout, the ECO and the whole 1.1 sign-off: `signoff run signoff/thc-1.1.toml` and every own check on 1.1 |
| `make RELEASE=1.1 views-commit` | copies fresh 1.1 views into `views-1.1/` |
| `make power-source` | the 1.2 copy `build/thc-1.2/src/` of the 1.1 copy, its design file and the comparison of its bench |
| `make RELEASE=1.2 gds views` | the 1.2 layout to GDS and its views, in `build/thc-1.2` |
| `make signoff-1.2` | release 1.2 as released: its layout, `signoff run signoff/thc-1.2.toml` and every own check on 1.2 |
| `make RELEASE=1.2.1 eco gds views` | the hold ECO on the routed 1.2 database, its GDS, and the views from a parasitics-only sign-off run |
| `make RELEASE=1.2.1 readback-timing readback-timing-bad` | the parent timed with the Liberty views and flat, compared, with the two bad views |
| `make RELEASE=1.2.1 abstract-readback abstract-readback-bad` | the abstract in a parent floorplan, every pin routed, with four bad abstracts |
| `make RELEASE=1.2.1 sdc-replay sdc-replay-bad` | the constraints of each mode and corner timed against the sign-off's endpoints |
| `make signoff` | the newest release, 1.2.1: the 1.2 layout, the ECO, the views, `signoff run signoff/thc-1.2.1.toml` and every own check, the read-backs included |
| `make RELEASE=1.2 views-commit` | copies fresh 1.2 views into `views-1.2/` |

A whole sign-off took 60 to 75 minutes and up to 14 GB under load in earlier runs, most of it the rtl check, and 42 to 54
minutes on clean clones in signoff-12 to signoff-14. `make signoff` of 1.2.1, which also extracts the parasitics for
the views and runs the read-backs, took 85.5 and 91.4 minutes alone on clean clones (signoff-16 and signoff-17). After it the target
runs the route gate, the utilization, SLVT share and clock tree checks at SS, TT and FF (judged on the sign-off's own
parasitics, with the flow's figures beside them) and the solver's timing at the 128x64 macro, each with their bad
inputs, the hold into the macro inputs at FF, the netlist simulations, the equivalence check, the views check and the
power breakdown (`build/*/power_breakdown.rst`), for 1.1 the assertion test, the abstract's equality with 1.0's and
the ECO's clock wiring and exception checks with their bad inputs, and for 1.2 the assertion tests, the abstract's
equality with 1.0's, the bench comparison's bad input and the proof against the 1.1 RTL with its bad input. For 1.2.1
it runs the assertion tests, the ECO's two bad inputs, the abstract's pin comparison with 1.0's, the abstract and
timing read-backs and the replay of the constraints against the sign-off's endpoints, each with its bad inputs, and
the 1.2 checks of the bench and the proof against 1.1. For 1.2 the clock report also holds the SRAM clock pin slew
to 60 ps at TT, and the macro timing report gives the SRAM gate enables. Every step
runs, and any failure fails the target. `make model` rebuilds the C model and regenerates the 1.0 test cases, and
`make -C model check` runs the model's own convergence checks. `make views-commit` copies fresh views into `views/`
after a layout change, and `make doc/integration_pins.rst` renews the integration reference's pin tables.

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst`,
which also says which tool runs each step. All layout scripts are in `flow/`, the constraints in `constraints/`, and the
project's own checks in `scripts/`. The build folder is `build/thc` (`BUILD`), or `build/thc-1.1` and `build/thc-1.2`
for 1.1 and 1.2, and each
layout or ECO stage writes its own database, so a stage can be run again alone.

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration reference |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan flush, reset and interpolator benches, macro and cell models |
| `model/` | bit-exact C model, case generator, convergence checks |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts from floorplan to ECO, the 1.1 ECO stages, the 1.2 macro gate stages, and the views |
| `views/`, `views-1.1/`, `views-1.2/`, `views-1.2.1/` | committed abstract and timing views of each release |
| `eco/` | the release 1.1 and 1.2 patches and their fault patches |
| `signoff/` | sign-off configuration, locked limits, open items (none) |
| `scripts/` | own layout checks, route gate, netlist edits for bad inputs, picture |
| `runs/` | run table and records |
