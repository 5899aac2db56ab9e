# Nagano-DEP

Nagano-DEP is the dual-energy preprocessing core of a rapid-kVp-switching CT
data-acquisition ASIC, in ASAP7 at 1.11 GHz. Four hardened slices
(`dep_slice`, instances `u_slice0` to `u_slice3`) each take one detector stream
of 64 x 64 channels, scale every sample by its energy's gain, take a
piecewise-quadratic log less the view's reference, pair the low- and
high-energy line integrals and evaluate a second-order polynomial for water and
one for iodine with three shared multipliers. The top (`dep_core`) holds the
register port, the view sequencer, the reference log and the bad-channel maps.
A stream carries at most one sample every second cycle, and each slice
delivers a basis pair every fourth cycle, 28 cycles after its high-energy
sample.

![Routed slice](doc/images/dep_slice_route.png)

The picture is the routed slice of run 9 in [runs/index.rst](runs/index.rst):
the four gain SRAMs in columns at the west and east edges, the coefficient SRAM
near the north edge, and the data path between them.

The design ships in two revisions. The base revision has the basis pins in
the middle of the east edge. The ECO revision (the I/O ECO of the
specification's late change) moves them, in the same order, to the southern
45% of the east edge and meets the tighter port budgets of 405 ps in and
450 ps out, by a scripted stage on the routed base core (`eco/`).

The slice is **signed off**: `SIGNOFF PASS`, 27 checks, run 9, on the RTL
frozen at `da7e6f1` and the flow of `676719d` (`runs/signoff.csv`), and again
with the release bars in run 12 (28 checks). The ECO leaves it untouched, and
its own ECO sign-off with a `[frozen]` table against the base slice shows no
change (run 13).

The core is routed to GDS with its hand-off views in both revisions on its
older grid (release 1.0, run 21) and on its new grid (the base in run 24,
the ECO revision on run 24's base in run 26), and is **not signed off**. Its latest whole judgement is run 24, `make signoff` from a
clean checkout at `e9bbf65` ([record](runs/017-clean-signoff-new-grid.rst)),
the first on the core's new grid (M8 straps 1.5 um wide every 5 um for each
net, `92e298f`) with the global-route setup repair of `f9a3f57`. The core's
sign-off with the release bars passes 27 groups, among them setup (+8.21 ps
at SS), hold (+3.02 ps at FF), data slew, port skew (17.7 ps), DRC (no judged
marker, the first complete DRC of the new grid), LVS, equivalence, gate
simulation, RTL comparison and mutants, and fails only on its three items in
`signoff/pending`: the static IR drop (2.67% VDD, 1.89% VSS; a fault of the
analysis, with a `tool:` reason), the clock-pin slew (81 of 3,001 pins over
60 ps at TT, worst 78.25 ps) and its missing record. The project's drop
check (`ir-feed`), which stands in for the analysis, passes (0.783% VDD,
0.949% VSS against 1.4%), and flat timing passes at SS and FF in both modes
(setup +8.21 ps, hold +3.97 ps at FF). The slice passes in both revisions
again, with the databases and views of runs 15 and 21 to the byte.

In run 24 the ECO's detailed route stopped on a pin without an access point
(DRT-1231) on a scan enable net that the ECO does not touch; with the retry
of `7f1a7f2` it then stopped changing at 233 markers in the east strip. Run
26 ([record](runs/019-eco-route.rst)) found the route on run 24's own
databases: routing the strip's other signal nets again too, and the nets of
the markers, left 81 markers each time, and with every signal net routed
again along its guides after the incremental global route (the touched
nets on new guides, the others on the base's; clock wires kept) the route
ended at 0 in five iterations, the stage in 44 minutes (`f43bc56`, which
gives that stage's database to the byte). On it the ECO revision built to
GDS with its views, and its core's sign-off with the release bars passes 28
groups, among them frozen (no change to ports, clock tree, logic, outline or
pin order), setup (+14.80 ps at SS), hold (+1.31 ps at FF), port skew
(43.4 ps against 45 ps), DRC, LVS, equivalence and RTL comparison, and fails
only on the base's pending items: the drop analysis (2.666% and 1.886%,
`tool:`), the clock-pin slew (86 pins, 78.02 ps at TT) and the record. The
change budget passes (core 535 of 15,605 cells, 3.43%; slice 0%), and so do
the ECO's flat timing (setup +14.80 ps, FF hold +2.26 ps), scan shift, port
check, drop check (0.783% and 0.950%), gate simulation and SLVT share. This
was `make signoff` at `f43bc56` in a clone holding run 24's build, which kept
run 24's rows for the base and slice steps; no `make signoff` from a clean
checkout has yet built both revisions on the new grid.

Run 25 ([record](runs/018-clock-wire-rule.rst)) estimated a wider rule on
the clock nets for the clock-pin slew: with the clock wires' resistance
halved on run 23's extraction, no register clock pin is over 60 ps (worst
51.9 ps). With every clock net at double width and spacing, the global-route
session needed 32 cells instead of 310 and ended at +8.25 ps setup and
+10.56 ps hold, but the router's first iteration ended at 26,557 violations
(7,371 without the rule) and the route was stopped. The rule on the 31 slow
nets alone, on run 24's routed base with every signal net routed again as
run 26's ECO does, ended its first iteration at 51,537 violations, and the
router's connectivity check then stopped on 24 clock nets (same record). The
rule is not in the flow.

![Routed core, run 24 (make signoff at e9bbf65)](doc/images/dep_core_route_run24.png)

The picture is run 24's routed core; the ECO revision of run 26 is in
[doc/images/dep_core_eco_route_run26.png](doc/images/dep_core_eco_route_run26.png). Run 21's core (the older grid) is in
[doc/images/dep_core_route_run19.png](doc/images/dep_core_route_run19.png)
(run 21's database is run 19's to the byte).

## Release 1.0

Release 1.0 holds both revisions at both levels with their hand-off views
(routed database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC,
from `make` and `make eco-core eco-slice eco-views`), built and judged in
runs 12 and 13. It is not signed off: in both revisions its core leaves the
static drop, the clock-pin slew, two data-slew pins and its record open. The release bars (`signoff run ... --release`) were run on
the base revision's two levels (run 12: the slice passes, the core fails on
exactly its open items); on the ECO levels the sign-off ran without them.
Release 1.0 is commit `29bed57`. Its figures come from runs 9 to 13 on the
RTL of `da7e6f1`, the base flow of `ccc0bae` (the core) and `676719d` (the
slice), and the ECO scripts of `dea1d1b`. Its slice is what the commits
rebuild; its core (run 10) is not (run 15), so the core's figures in
the table below belong to release 1.0's databases, and the next release
takes the core that `make` rebuilds.

## Targets and results

Figures name their run in [runs/index.rst](runs/index.rst). Sign-off figures
of the slice come from `signoff run signoff/dep_slice.toml --record` of run 9
(commit `676719d` for the flow, `da7e6f1` for the RTL), and again from run 15
(`239f877`, the same layout); the core's from run 10 (`ccc0bae`) and the
ECO's from run 13 (`dea1d1b`). Where run 15's core (`239f877`), run 21's
(`75ac5cd`, from a clean checkout, the whole sign-off; its database is run
19's to the byte), run 23's (the grid of `92e298f`, the timing group and the
drop only) or run 24's (`e9bbf65`, from a clean checkout, the base revision's
whole sign-off on the new grid) differs, the table gives its figure too, and
the ECO rows give run 26's (`f43bc56`, the ECO revision on run 24's base).

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.9009 ns (900 ps in the SDC) | slice +19.3 ps; core +9.5 ps (flat timing +9.48 ps); run 15's core +18.95 ps; run 21's +7.30 ps (flat +7.26 ps); run 23's +11.37 ps; run 24's +8.21 ps (flat +8.21 ps) | 9, 10, 15, 21, 23, 24 | met |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | slice +9.3 ps at FF; core +2.5 ps at FF (flat +2.91 ps); run 15's core −4.45 ps at FF, 9 endpoints; run 21's core (the hold stages of `b4337d5`) +3.56 ps at FF by sign-off and flat timing; run 23's +3.81 ps; run 24's +3.02 ps (flat +3.97 ps) | 9, 10, 15, 21, 23, 24 | met (run 15 missed it) |
| Throughput | a basis pair every 4 cycles with three multipliers (`bench_pair_interval_cycles` at most 4.0) | 4 cycles, with every stream at a sample every second cycle | 9 (bench) | met |
| Latency | at most 28 cycles, fixed | 28 on every word of every run (spread 0) | 9 (bench) | met |
| Slice utilization | 53% within 1 point | 53.07% on the routed slice | 9 | met |
| Outline | 1.9 to 2.1 times as wide as tall | 492.96 x 242.16 um (2.04), from the slice's 115.2 x 190 um | 9, 10 | met (layout check) |
| Channels between slices | at most 10 um | 5 um | 10 | met (layout check) |
| DRC (deck) | no class of error beyond a stock block's | slice and core pass; run 24's core on the new grid passes (0 judged markers) | 9, 10, 24 | met |
| SLVT share | at most 25% of cells | slice 1.91% (618 of 32,389); core 1.38% (210 of 15,197) | 9, 10 | met |
| Static IR drop | 2% per rail (0.6% slice, 1.4% core) | slice 0.40%; core 3.57% VDD, 3.96% VSS by the analysis, which attaches each slice's current at the middle of its pins (runs 10, 15, 21), 2.67% / 1.89% on the grid of `92e298f` (run 23); 2.67% / 1.89% again in run 24 (`e9bbf65`, clean checkout); own ir-feed check with the gain-SRAM pins at 2.5 times the mean 1.454% / 2.075% (run 21), 0.783% / 1.090% on the new grid (run 23), 0.783% / 0.949% (run 24) | 9, 10, 21, 23, 24 | slice met; core open (analysis `tool:`; the own check that stands in passes on run 24) |
| Clock-pin slew | 60 ps at TT | slice 22.7 ps; core 77.8 ps, 60 of 3,001 pins over; run 15's core 84.0 ps, 92 over; run 21's 84.95 ps, 101 over; run 23's 78.08 ps, 81 over; run 24's 78.25 ps, 81 over | 9, 10, 15, 21, 23, 24 | slice met; core open |
| Data slew | 320 ps at SS | slice met; core 2 pins at 328.1 ps; runs 15 and 21 met; run 23: 39 scan inputs at up to 356.4 ps (mended in `f9a3f57`); run 24 met | 9, 10, 15, 21, 23, 24 | slice met; release 1.0 core open; runs 21 and 24 met |
| Port skew | 5% of the period (45 ps) | slice 39.2 ps; core 21.6 ps; run 21's 33.6 ps; run 24's 17.7 ps | 9, 10, 21, 24 | met |
| Power (workload, TT) | for the drop analysis | slice 39.5 mW (30.6 in SRAMs); core 176.6 mW; runs 21's and 24's 176.5 mW | 9, 10, 21, 24 | |
| Cells | slice 50,000, core 18,000 (twice the plan) | slice 27,204 synthesized (32,389 placed); core 11,537 synthesized | 9, 10 | met |
| SRAM orientation | R0, R180, MX, MY only | every SRAM at both levels | 9, 10 | met |
| ECO: basis pins | southern 45% of the east edge (below 108.97 um), same order | 52.08 to 106.97 um, same order (`[frozen]` pin_order kept); run 26: 51.58 to 106.97 um | 13, 26 | met |
| ECO: port budgets | 405 ps in, 450 ps out | setup +9.1 ps at SS with them (flat timing +9.21 ps), hold +3.2 ps at FF (flat +3.54 ps); run 26 (new grid): +14.80 ps (flat +14.80 ps), +1.31 ps (flat +2.26 ps) | 13, 26 | met |
| ECO: cells added, resized or moved | 5% of the top's standard cells, 2% of each slice's | core 538 of 15,197 (3.54%: 0 added, 1 resized, 537 moved); run 26: 535 of 15,605 (3.43%: 1 added, 0 resized, 534 moved); slice 0 of 32,389 (`[frozen]` keeps everything) | 13, 26 | met |
| ECO: clock tree frozen, latency unchanged | no tree change, new or moved flops on existing leaves | `[frozen]` clock_tree passes, the 176 moved registers on existing east-strip leaves; latency 28; run 26 the same (port skew 43.4 ps against 45 ps) | 13, 26 | met |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)) and the review tables
([doc/design_review.rst](doc/design_review.rst), findings 1 to 26), the RTL
of both levels, frozen again at `da7e6f1` after the change to three basis
multipliers (see the plan, RTL freeze), the reference model and the
self-checking testbench (12 runs at the core, 9 at the slice, all passing),
coverage (core 99.54% of lines and 98.58% of branches, slice 99.20% and
98.62%) and mutants (core 29 of 30 and 20 of 20, slice 28 of 30 and 18 of
20). Across the runs every gain word of both energies of every slice and every
reference entry of every stream is checked. The slice is built to GDS with
scan chains, its clock tree, routing, the closure and clock-leaf ECO stages,
fill and its hand-off views, and the sign-off command passes it whole (run 9).

The core (run 10) meets setup and hold at every corner in both modes, in
sign-off and in flat timing, which now agree within 1 ps on the worst paths,
with each slice's own reset register at its pins, a designed clock tree (port
skew 21.6 ps, 652 hold buffers against 1,084), a power grid whose stacks keep
within the width and enclosure rules (the deck's DRC passes; run 7 had 407
M6.W.2 and 97 V7.M7.EN.1 markers at the grid's crossings), and the routed
closure stage.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Core static IR drop. The analysis attaches each slice's current at one node
  in the middle of each of its M5 pin shapes, so the current runs along 0.12 um
  pins that the real slice feeds along their whole length: 3.57% on VDD and
  3.96% on VSS at the slices' mid-height on the grid of runs 10 to 21, 2.67%
  and 1.89% on the grid of `92e298f` (runs 23 and 24) (plan, Power grid, with
  the hand estimate). This is a fault of the command's analysis, listed with a
  `tool:` reason; it stood again with signoff 1.6d in runs 21 and 24. The own
  check `make ir-feed` stands in: it takes the stacks on every slice pin from
  the layout and the resistances and power from the analysis's own files, and
  adds the analysis's worst drop over the core's own cells. With the gain-SRAM
  pins at 2.5 times the mean it failed on run 21's older grid (1.454% and
  2.075%) and passes on run 24's clean build of the new grid (0.783% and
  0.949%), so it is no longer in `signoff/pending`.
- Core clock-pin slew: 81 of 3,001 pins over 60 ps at TT (worst 78.25 ps) in
  run 24, 101 (84.95 ps) in run 21, and `make clock-slew` finds 48 tree pins
  over the SDC's 78 ps at SS (worst 116.1 ps, run 24). Three attempts have
  missed it (runs 7, 10 and 11). The cause is
  in the wires: leaf nets lie on M2 and M3, since the global router keeps
  them on the signal range whatever the clock range (run 14 showed this; run
  11's record first blamed the missing clock range), and the tree builder's
  level nets in the north region drive 8 to 15 buffers each. Run 14 tried the
  clock range, smaller leaf clusters, a buffer distance and emptier M2 and M3
  at global route;
  none came near the limit ([run 14](runs/012-clock-layer-trial.rst)). Run 11 split those nets and routed them
  again on the routed core (`make CORE_CLOCK_REPAIR=1`): every
  register clock pin came within 46.9 ps at TT, but the split branches came
  up to 22 ps apart at FF, eight scan paths missed hold by up to 10.3 ps, and
  the hold buffers' routing did not converge, so run 10 stays the base
  ([run 11](runs/009-core-clock-wires.rst)). Run 25's estimate says that the
  clock wires at half their resistance meet it; the rule of double width and
  spacing on every clock net did not route in the time it had
  ([run 25](runs/018-clock-wire-rule.rst)).
- The core has no row in `runs/signoff.csv` until it is signed off, in
  either revision.
- The same items stay open in the ECO revision, whose grid, clock tree
  and slices are the base's, in `signoff/pending` under `dep_core_eco`.
- The ECO revision on the new grid (run 26) has not yet been built by a
  `make signoff` from a clean checkout: its base rows were run 24's. Its
  ECO stage no longer routes only the touched nets: it routes every signal
  net again along its guides, keeping placement, cells and clock wires (plan,
  I/O ECO), since the incremental route of the touched nets did not converge
  on this grid. Its port skew passes with 1.6 ps to spare (43.4 ps, at a
  register on the long-wire buffer's leaf `net7480`). Release 1.0's ECO
  revision (run 13) is on the older grid.

Closed since release 1.0: the core's hold at FF (run 15 missed it by 4.45 ps;
the hold stages of runs 19 and 20, in the flow since `b4337d5`, meet it in
run 21's and run 24's whole sign-off and flat timing), the core's data slew
(run 10's two pins at 328.1 ps; met in runs 15, 21 and 24) and the project's
drop check on the core (passes on run 24's clean build).

The ECO revision (run 13, [record](runs/011-io-eco.rst)) is made by
`eco/dep_core/io_eco.tcl` on the routed base core, with the base's RTL,
netlist and clock tree. It moves the basis pins and their 176 output
registers south, hangs each register on the existing leaf nearest it, drives
their scan enable from spare buffers, and routes 743 nets again with no
violation. Since `f43bc56` the stage routes every signal net again along its
guides, as the incremental route did not converge on the new grid (run 26). Its sign-off (`signoff/dep_core_eco.toml`, ECO budgets in
`signoff/dep_core.eco.limits.toml` ahead of the locked limits, `[frozen]`
against the base) passes frozen, equivalence with the netlist and the RTL,
slack, LVS, routing, gate simulation and the rest, and fails only where the
base does: 26 checks pass in the whole run, DRC and levels in runs of their
own, and the static drop (3.57% and 3.96%, the
base's to the last digit), the clock-pin slew (60 of 3,001 pins over 60 ps at
TT) and the two data slew pins (328.9 ps) stay open. The ECO slice is the base
slice, signed off again with a `[frozen]` table that keeps everything:
`SIGNOFF PASS dep_slice-eco`, 28 checks, with its row in `runs/signoff.csv`.

## Own checks

The sign-off command covers function, timing, layout, power and the decks.
These scripts cover the rest, and each is seen to fail on a bad input:

| Check | Command | Bad input | Result |
|---|---|---|---|
| Four-state reset simulation (Icarus), and the internal resets change only on their clock edges | `make xsim` | `make xsim-bad`, `make xsim-bad-reset` | pass on the RTL (CI) |
| Scan shift through every chain | `make scan-shift LEVEL=...`, `make eco-scan-shift` | `make scan-shift-bad` (CI) | slice: 4 chains of 682 flops (run 9); core: 20 chains of 86 to 964 flops, the 18 spare flops off the chains (run 10, and the ECO of run 13) |
| Flat timing of the core with every slice's netlist and SPEF | `make flat-timing`, `make eco-flat-timing` | `make flat-timing-bad` | pass on run 10: func SS setup +9.48 ps, hold +24.79 ps, FF hold +2.91 ps; on the ECO of run 13: +9.21 ps, +26.23 ps, +3.54 ps; shift met; FAILS on run 15: FF hold −4.45 ps in func (7 endpoints) and shift (2); passes on runs 19 and 21: +7.26 ps, +24.20 ps, +3.56 ps, shift FF hold +6.20 ps; on run 21's ECO: +7.30 ps, +24.20 ps, +4.00 ps; on run 24: +8.21 ps, +24.59 ps, +3.97 ps, shift FF hold +4.22 ps; on run 26's ECO: +14.80 ps, +24.46 ps, +2.26 ps, shift FF hold +4.58 ps |
| Clock-path slew against the SDC's `set_max_transition -clock_path` | `make clock-slew LEVEL=...` | `make clock-slew-bad` | core FAILS on run 10 (38 pins over 78 ps at SS, worst 108.4 ps) run 21 (58 pins, 107.8 ps) and run 24 (48 pins, 116.1 ps), and on run 26's ECO (45 pins, 116.3 ps); slice not applicable (its SDC sets no limit, see Known weaknesses) |
| The slices' feed through the core's grid, standing in for the IR analysis | `make ir-feed` | `make ir-feed-bad` | FAILS on run 10: VDD 1.52%, VSS 1.99% on its bound (1.06% and 1.24% with even current); runs 15 and 21: 1.45% and 2.07% (1.00% and 1.32%); passes on run 23 (the grid of `92e298f`): 0.783% and 1.090% (0.631% and 0.834%), and on run 24's clean build: 0.783% and 0.949% (0.631% and 0.775%), and on run 26's ECO: 0.783% and 0.950%; it also fails a drop run that gave the slices no power (run 23) |
| Utilization, outline, channels, pins, SRAM orientation | `make layout-check LEVEL=...` | `make layout-check-bad` | slice and core pass (runs 9, 10) |
| Floorplan and scan targets at placement | `make floorplan-check` | `make floorplan-check-bad` (CI) | pass (CI) |
| SLVT share | `make vt-share ODB=...` | `make vt-share-bad` (CI) | slice 1.91% (run 9), core 1.38% (run 10) |
| Port registers next to their pins | `make port-check-core`, `make eco-port-check` | `make port-check-core-bad` | passes on run 10 (farthest of 276 at 3.4 um), on the ECO of run 13 (3.6 um) and on run 26's ECO (every register within 10 um) |
| ECO change budget from the `[frozen]` figures | `make eco-budget` | `make eco-budget-bad` (CI) | passes on run 13: core 3.54%, slice 0%; on run 26: core 3.43%, slice 0% |

`make signoff` rebuilds both revisions to GDS and runs the sign-off command
with the release bars and every check above on both, with a summary. Run 15
ran it from a clean checkout at `239f877` (the ECO's steps were not run), run
21 at `75ac5cd`, both revisions
([record](runs/016-clean-signoff-hold-stages.rst)), and run 24 at `e9bbf65`
([record](runs/017-clean-signoff-new-grid.rst)), in 276 minutes: the slice
passes in both revisions, the core fails on its open items (IR, clock slew,
record) and the own check `clock-slew`, and in run 24 the ECO's route stopped
on DRT-1231, so its steps did not run (with the retry of `7f1a7f2` the route
then ends at 233 violations). Run 26 ran `make signoff` at `f43bc56` in a
clone holding run 24's build, with run 24's rows for the base and slice
steps: the ECO steps then built and judged the ECO revision, and the
invocation failed on 4 of 26 steps (both cores' sign-offs and both
`clock-slew` checks, all on pending items)
([record](runs/019-eco-route.rst)).

## Known weaknesses

- Five mutants survive the bench, and no legal traffic shows them:
  - A constant bit of the log's column delay (`stage_column[n-1]` in
    `dep_slice_log.sv`). The column then reaches the pair stage a cycle early,
    but the input rule leaves the cycle after a low-energy sample empty, so the
    column in that cycle is always the low-energy sample's own. The delay line
    is used, and one of its stages has a cycle of slack under the half-rate
    rule.
  - The map acknowledge (`map_request` in the `DONE` state of
    `dep_slice_map.sv`) falls after one cycle instead of with `map_req`. The
    top takes it in that cycle, so only a check of the four-phase protocol at
    the slice's port could see it; the bench has none.
  - The reset of the log's valid bits (`stage_valid` in `dep_slice_log.sv`) is
    redundant under the interface's 16-cycle minimum reset, because the gain
    stage's reset valid bits flush the log in eight edges.
  - The pair's bad flag taken in the cycle before the high-energy sample
    enters the pair stage (`dep_slice_pair.sv`) differs only for a sample
    accepted in exactly the cycle of a bad-map refresh, which the interface
    leaves open.
  - `slice_run[2]` inverted (`dep_core.sv`): slice 2 then restarts when `RUN`
    falls and after `rst_n`, when no accepted sample is in flight and every
    held gain word is already current.
- The slice's SDC sets no clock-path transition limit, because its clock port
  is driven by the board's `BUFx2` like every port, which gives 184 ps into the
  slice's first clock buffer. `make clock-slew` is therefore not applicable to
  the slice (worst clock-pin slew 64.5 ps at SS, run 9), and the sign-off
  command's 60 ps at TT on the slice's register clock pins passes.
- The slice's timing view starts from an ideal clock edge, so a slice clock pin
  with a slow edge looks better through the view than it is (17 ps at 225 ps
  of slew). Flat timing is the check of that.
- A slice map part is staged twice when `rst_n` comes in the two cycles before
  the top registers the slice's acknowledgement (see the interface, Resets).
- Samples sent together with the write of `RUN` may or may not fall in the
  start-up window, so the bench does not judge `START_ERROR` for them.
- The bench's reset times stay at least 5% of a period away from the clock
  edges, so the case of a reset that takes effect one edge later is not
  simulated.
- The scan shift simulation has no delays: it checks the chains' connections
  and function, not shift timing, which the sign-off command times in `shift`.

## Using the repository

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views (`final-slice views-slice final-core views-core`) |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice`, `final-slice`, `views-slice` | the slice's flow stages, each from the saved database of the one before; the same with `-core` |
| `make report-slice STAGE=...` | timing, utilization and clock figures of a saved stage |
| `make signoff` | both revisions from a clean checkout to GDS and views, the sign-off command with the release bars on all four level configurations, the ECO change budget and every own check of both revisions, with a summary in `build/checks/signoff/summary.txt` (up to `SIGNOFF_STEP_JOBS=3` steps side by side, the core's detailed route on `CORE_ROUTE_CORES=12` threads and the core sign-offs on `SIGNOFF_CORE_JOBS=8` cores; a clean checkout at the same commit goes on from the rows of an earlier, unfinished invocation) |
| `make eco-core`, `eco-slice`, `eco-views` | the ECO revision from the routed base: database, GDS and hand-off views in `build/eco` |
| `make eco-signoff` | sign-off of both ECO levels and the change budget |
| `make CORE_CLOCK_REPAIR=1 ...` | the core's chain with run 11's routed clock split stage, which is not taken (the routed hold stage runs in every chain) |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases` from the reference model |
| `bash .ci/run` | the continuous-integration run: the test command |

`build/` holds every result; make it a link to a folder outside the checkout
if you like. The sign-off tool is the installed `signoff` command, which the
project needs. It is configured in `signoff/dep_core.toml` and
`signoff/dep_slice.toml` for the base revision and in
`signoff/dep_core_eco.toml` and `signoff/dep_slice_eco.toml` for the ECO
revision, which include the specification's locked limits. The integration
notes for both revisions are in [doc/integration.rst](doc/integration.rst). The
flow uses the OpenROAD flow scripts and the ASAP7 platform installed on the
machine, Yosys, OpenSTA, Verilator and Icarus Verilog.
