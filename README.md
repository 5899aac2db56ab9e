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

![Routed core, runs 35 and 38](doc/images/dep_core_route_run35.png)

The picture is the routed base core of release 1.3: run 38 (`make signoff`
from a clean checkout of `230d211`, in [runs/index.rst](runs/index.rst))
built it to the same DEF, byte for byte, as run 35 at `227a605`, whose
picture this is. It shows the four slices in a row along the south edge,
the north strip with the top's logic and the two bad-map SRAMs, and the
east strip with the basis port registers. The ECO revision of release 1.3
is in
[doc/images/dep_core_eco_route_run38.png](doc/images/dep_core_eco_route_run38.png)
(run 38), the routed slice in
[doc/images/dep_slice_route.png](doc/images/dep_slice_route.png) (run 9),
the ECO revision of release 1.0 in
[doc/images/dep_core_eco_route_run26.png](doc/images/dep_core_eco_route_run26.png)
(run 26, whose figures run 27 repeated), release 1.1's core in
[doc/images/dep_core_route_run29.png](doc/images/dep_core_route_run29.png)
(run 29), release 1.2's in
[doc/images/dep_core_route_run31.png](doc/images/dep_core_route_run31.png)
(run 31), and the cores of the tree stage of `1b32f11` and the global-route
repair of `227a605` in
[doc/images/dep_core_route_run32.png](doc/images/dep_core_route_run32.png)
(run 32),
[doc/images/dep_core_route_run33.png](doc/images/dep_core_route_run33.png)
(run 33) and
[doc/images/dep_core_route_run34.png](doc/images/dep_core_route_run34.png)
(run 34).

The design ships in two revisions. The base revision has the basis pins in
the middle of the east edge. The ECO revision (the I/O ECO of the
specification's late change) moves them, in the same order, to the southern
45% of the east edge and meets the tighter port budgets of 405 ps in and
450 ps out, by a scripted stage on the routed base core (`eco/`).

## Status

**The RTL changed after release 1.3, and its layout is not signed off yet.**
Commit `d3a66dc` makes every map part be done exactly once when `rst_n`
meets its write: release 1.3's RTL stored a bad-map row or a slice's gain or
coefficient word and then staged its last part a second time after the reset
(see Known weaknesses). The bench's staged sweep (`sweep_core`) fails 9 times
on the RTL before that commit and passes on it, and function, coverage and
mutants pass at both levels (CI). Laying that RTL out again exposed faults of
the flow at both levels (runs 39 to 46, records
[031](runs/031-map-parts-layout.rst) and
[032](runs/032-slice-tree-core-slew.rst)):

- Slice, routed clock-leaf stage: it hung four gain-word registers on leaves
  of other clocks (equiv, rtl and gatesim failed). Fixed in `fa8c2af`; the
  slices of runs 42 and 44 pass equiv, rtl and gatesim.
- Slice, tree stage: the tree builder leaves two branches at the slice's
  north end with leaves up to 58 ps after the registers' mean. Moving the
  late leaves up the tree overloaded an upper net (run 39: port skew
  59.6 ps, limit 45 ps). Splitting the late branches (a copy of the branch
  buffer) passed the port skew (run 42: 37.9 ps) but put a copy on an SRAM's
  badly fed row (drop 1.48% on VSS, limit 0.6%); kept clear of the SRAMs,
  the drop passes and the port skew misses by 5 ps (run 44: 50.0 ps at SS,
  on a leaf that was not late but went with the far half). `2ff8e3f` moves
  only the late leaves to the copy: on run 42's placement (run 46, sign-off
  groups `clocks` and `ir` alone) the port skew is 31.4 ps and the drop
  0.588% on VDD (limit 0.6%, a thin margin).
- Core, data slew: run 39's 62 misses at FF (350.5 ps, limit 320 ps) are
  on two select nets of 103 and 56 loads whose routed slews are 1.3 to 1.6
  times the global-route estimate. The flow's SDC now limits data nets to
  32 loads (`a0e89fb`), and the global-route stage repairs slews to 25%
  under the limit before it repairs setup (`f79213a`, `b6e1e20`), with the
  flow's legalizer reach (`f1a0173`). On run 44's core the stage ends at
  setup +10.00 ps, hold +10.07 ps and no pin over its slew limit at global
  route, and its routed data slew has not been measured yet (run 44 was
  stopped in detailed routing).

The I/O ECO's `[frozen]` except list names, each by its exact name, the 7
east-strip leaf buffers that clock only basis registers in run 39's base
and none after its ECO, which the sign-off command counts as changes of the
tree; the 176 moved basis registers are excepted by `u_output.basis_*`. On run 39's ECO
`signoff run --only frozen` passes with that list (6 of 6 items), and
failed with the 13 leaves that the registers leave or join (6 names matched
no change). The sign-off command takes an excepted name out of its
clock-tree comparison whole, so the own check `make eco-clock-tree` holds
every tree cell's cell, place, orientation and driver, excepted leaves
included, and fails on any load change but a basis register's; on run 39's
databases it passes (782 tree cells; 13 leaves change loads, 352 changes,
all basis registers). A new base needs its own list: both checks fail on a
name that matches no change.

**Release 1.3 is commit `230d211`.** Run 38
([record](runs/030-release-1.3.rst)) is `make signoff` from a clean
checkout of that commit on 29 December 2026: it built both levels of both
revisions to GDS with their hand-off views, ran the sign-off command with
the release bars on all four level configurations, the ECO change budget
and every own check, in 217 minutes. Its summary:

- The slice is **signed off** in both revisions: `SIGNOFF PASS dep_slice-base`
  (28 checks) and `SIGNOFF PASS dep_slice-eco` (29 checks, with a `[frozen]`
  table against the base slice that finds no change).
- The core is **not signed off**, in either revision. The base core's
  sign-off passes 28 groups and the ECO core's 29 (with `[frozen]`), among
  them timing, electrical, clocks, DRC and LVS; each fails only on its
  items in [signoff/pending](signoff/pending): the static IR drop (a fault
  of the command's analysis, `tool:`) and the record that waits on it.
- Of the 26 steps of the invocation, 24 pass, every own check of both
  revisions among them; the 2 that fail are the two cores' sign-offs, on
  pending items only.

Release 1.3 differs from release 1.2 (`0876ef6`, run 31,
[record](runs/024-clean-signoff-slice-trunk.rst)) by three changes of the
flow, each for a miss that a run found:

- `1b32f11` repeats the clock distribution's long wires in legs of at most
  50 um and moves each clock gate to its registers before the gates are
  clustered (plan, Structure; Target insertion), for the three repeaters
  that release 1.2 leaves over the clock-path limit (run 33,
  [record](runs/026-clean-signoff-repeaters.rst)).
- `227a605` repairs at global route every net within 10% of its slew limit,
  not only those over it (plan, Hold repair), since run 33 missed data slew
  at FF on 8 pins of the reference log (325.8 ps against 320 ps; run 34,
  [record](runs/027-grt-slew-margin.rst); run 35,
  [record](runs/028-clean-signoff-grt-margin.rst)).
- `7487c1a` keeps the ECO's closure off every cell that drives a clock net
  (plan, I/O ECO), since run 35's ECO revision failed the `[frozen]` clock
  tree on one leaf buffer that the closure's hold round had swapped to SLVT
  (run 36, [record](runs/029-eco-frozen-closure.rst)).

The own clock-path transition check, which release 1.2 missed on 1, 5 and
4 pins at SS, TT and FF, passes in both revisions of release 1.3. Run 38's
slices and base core are run 35's to the byte (the same DEF files), and its
ECO revision run 36's (the same DEF). Releases 1.0 (`9196e3e`, run 27), 1.1
(`cd4ef5e`, run 29) and 1.2 stay as recorded.

An earlier state of this file named `29bed57` release 1.0 (runs 9 to 13). No
`make signoff` from a clean checkout built it, and its core could not be
rebuilt from its commit (run 15), so the name went to `9196e3e`; the records
of runs 9 to 26 keep the old name where they use it.

## Release 1.3

Release 1.3 holds both revisions at both levels with their hand-off views:
routed database, GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
and SDC, built by `make` (base) and `make eco-core eco-slice eco-views`
(ECO) and listed with the integration notes in
[doc/integration.rst](doc/integration.rst). `make signoff` at `230d211`
rebuilds all of it from a clean checkout and judges it (run 38, 217
minutes on 15 cores). The RTL is the one frozen at `da7e6f1`. Releases 1.0
(`9196e3e`, run 27), 1.1 (`cd4ef5e`, run 29) and 1.2 (`0876ef6`, run 31)
had the same RTL, grid and ECO stage, and earlier tree stages, global-route
repair and ECO closure.

## Targets and results

Figures are release 1.3's, from run 38 (`make signoff` from a clean
checkout of `230d211`), in both revisions, unless the row names another
run. Release 1.2's figures (run 31) are in its
[record](runs/024-clean-signoff-slice-trunk.rst), and the State column
names them where they differ. Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Base (run 38) | ECO revision (run 38) | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.9009 ns (900 ps in the SDC) | slice +19.3 ps; core +15.19 ps (flat timing +15.19 ps) | +11.44 ps (flat +11.44 ps) | met (release 1.2: +5.87 ps, ECO +13.04 ps) |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | slice +9.3 ps at FF; core +3.18 ps at FF (flat +3.18 ps) | +5.33 ps at FF (flat +5.33 ps) | met (release 1.2: +4.69 ps, ECO +4.33 ps) |
| Throughput | a basis pair every 4 cycles with three multipliers (`bench_pair_interval_cycles` at most 4.0) | 4 cycles, with every stream at a sample every second cycle | the same RTL | met |
| Latency | at most 28 cycles, fixed | 28 on every word of every run (spread 0) | 28, no stage added | met |
| Slice utilization | 53% within 1 point | 53.07% on the routed slice | the base slice | met |
| Outline | 1.9 to 2.1 times as wide as tall | 492.96 x 242.16 um (2.04), from the slice's 115.2 x 190 um | unchanged | met (layout check) |
| Channels between slices | at most 10 um | 5 um | unchanged | met (layout check) |
| DRC (deck) | no class of error beyond a stock block's | slice and core: 0 judged markers | 0 judged markers | met |
| SLVT share | at most 25% of cells | 1.91% at most (slice 618 of 32,389) | 1.91% at most | met |
| Static IR drop | 2% per rail (0.6% slice, 1.4% core) | slice 0.40%; core 2.666% VDD, 1.886% VSS by the analysis (`tool:`); own `ir-feed` check 0.755% / 0.896% | 2.666% / 1.886% (`tool:`); `ir-feed` 0.754% / 0.894% | slice met; core open (`tool:`; the own check that stands in passes) |
| Clock-pin slew | 60 ps at TT | slice 22.7 ps; core 33.0 ps, 0 pins over | 48.4 ps, 0 pins over | met |
| Clock-path transition (the SDC's limit, own check) | 78 ps at SS, 60 ps at TT and FF on every tree pin | core: 0 pins over (54.6 ps at SS, 50.0 at TT, 49.0 at FF) | 0 pins over (64.2, 50.0, 48.9 ps) | met (release 1.2: 1, 5 and 4 pins over, 80.3 ps at SS) |
| Data slew | 320 ps at every corner | met at both levels; core 290.2 ps at FF, 307.9 ps at SS | 315.6 ps at FF, 310.7 ps at SS | met (run 33 at `f909562`, after release 1.2, missed it at FF on 8 pins, 325.8 ps) |
| Port skew | 5% of the period (45 ps) | slice 39.2 ps; core 22.3 ps | 32.7 ps | met |
| Power (workload, TT) | for the drop analysis | slice 39.5 mW (30.6 in SRAMs); core 177.67 mW | 177.68 mW | |
| Cells | slice 50,000, core 18,000 (twice the plan) | slice 27,204 synthesized (32,389 placed); core 11,537 synthesized (15,359 placed) | core 15,360 placed | met |
| SRAM orientation | R0, R180, MX, MY only | every SRAM at both levels | unchanged | met |
| ECO: basis pins | southern 45% of the east edge (below 108.97 um), same order | | 58.58 to 106.97 um, same order (`[frozen]` pin order kept) | met |
| ECO: port budgets | 405 ps in, 450 ps out | | setup +11.44 ps, hold +5.33 ps with them | met |
| ECO: cells added, resized or moved | 5% of the top's standard cells, 2% of each slice's | | core 553 of 15,359 (3.60%: 1 added, 22 resized, 530 moved); slice 0 of 32,389 | met |
| ECO: clock tree frozen, latency unchanged | no tree change, new or moved flops on existing leaves | | `[frozen]` clock tree passes, the moved registers on existing east-strip leaves; latency 28 | met (run 35 at `227a605` failed it on one leaf buffer that the closure had swapped, fixed in `7487c1a`) |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)) and the review tables
([doc/design_review.rst](doc/design_review.rst), findings 1 to 26), the RTL
of both levels, frozen again at `da7e6f1` after the change to three basis
multipliers (see the plan, RTL freeze), the reference model and the
self-checking testbench (12 runs at the core, 9 at the slice, all passing),
coverage (core 99.55% of lines and 98.60% of branches at `d3a66dc`, slice 99.20% and
98.62%) and mutants (core 29 of 30 and 20 of 20, slice 28 of 30 and 18 of
20). Across the runs every gain word of both energies of every slice and every
reference entry of every stream is checked. The slice is signed off in both
revisions. The core meets setup and hold at every corner in both modes and
both revisions, in sign-off and in flat timing, with each slice's own reset
register at its pins, a designed clock tree whose register clock pins meet
the 60 ps clock-pin slew (releases 1.1 to 1.3) and whose tree pins all
meet the SDC's clock-path transition limit (release 1.3), a power grid whose stacks keep
within the width and enclosure rules (the deck's DRC passes), the routed
closure and hold stages, and the I/O ECO as a scripted stage whose route
converges on the new grid. The hand-off views of both revisions build from a
clean checkout (runs 27, 29, 31, 33, 35 and 38).

Open, in [signoff/pending](signoff/pending) with its figure unless said
otherwise:

- **Core static IR drop, both revisions** (`tool:`). The analysis attaches
  each slice's whole current at one node in the middle of each of its M5 pin
  shapes, so the current runs along 0.12 um pins that the real slice feeds
  along their whole length: 2.666% on VDD and 1.886% on VSS on the grid of
  `92e298f` (runs 23, 24, 26 to 29, 31, 33, 35, 36 and 38; 3.57% and 3.96%
  on the older grid of runs 10 to 21), plan, Power grid, with the hand
  estimate. It stood again with signoff 1.6d in runs 29, 31, 33, 35, 36 and
  38 (release 1.3).
  The own check `make ir-feed` stands in: it takes the stacks on every
  slice pin from the layout and the resistances and power from the
  analysis's own files, and adds the analysis's worst drop over the core's
  own cells; it passes in both revisions of release 1.3 (run 38: 0.755%
  and 0.896%; ECO 0.754% and 0.894%) and of release 1.2 (run 31: 0.776% and 0.797%;
  ECO 0.775% and 0.795%).
- The core has no row in `runs/signoff.csv` until it is signed off, in
  either revision (`dep_core:record`, `dep_core_eco:record`).
- **The own clock-path transition check in release 1.2** (`make
  clock-slew`, the SDC's 78 ps at SS and 60 ps at TT and FF on every pin of
  the tree; no register clock pin is among the misses): release 1.2 (run 31)
  has 1, 5 and 4 pins over at SS, TT and FF in both revisions (80.3 ps at
  SS and 77.2 ps at TT in the base, 81.7 and 78.6 ps in the ECO revision),
  on three repeaters that `repair_clock_nets` puts on the long wires from
  the clock's root and delay line to the branch heads. From `1b32f11` on,
  the tree stage repeats those wires alone, and release 1.3 passes the check
  in both revisions (run 38: no pin over, 54.6 ps at SS, 50.0 ps at TT; ECO
  64.2 and 50.0 ps). It is not in [signoff/pending](signoff/pending), since release 1.3
  passes it; it stays open for release 1.2 alone.
- The ECO revision's worst data pin has 4.4 ps left against the 320 ps limit
  at FF (315.6 ps, run 38), since the ECO routes every signal net again
  without the base's global-route slew repair (base: 290.2 ps on the same
  net).

## Own checks

The sign-off command covers function, timing, layout, power and the decks.
These scripts cover the rest, and each is seen to fail on a bad input.
Results are release 1.3's (run 38, `make signoff` from a clean checkout of
`230d211`, both revisions) unless the row says otherwise; the records give
the earlier runs, release 1.2's in run 31's.

| Check | Command | Bad input | Result |
|---|---|---|---|
| Four-state reset simulation (Icarus), and the internal resets change only on their clock edges | `make xsim` | `make xsim-bad`, `make xsim-bad-reset` | pass on the RTL (CI) and on the final netlists of both revisions |
| Scan shift through every chain | `make scan-shift LEVEL=...`, `make eco-scan-shift` | `make scan-shift-bad` (CI) | slice: 4 chains of 682 flops; core: 20 chains of 86 to 964 flops, in both revisions |
| Flat timing of the core with every slice's netlist and SPEF | `make flat-timing`, `make eco-flat-timing` | `make flat-timing-bad` | pass: base func SS setup +15.19 ps, SS hold +25.12 ps, FF hold +3.18 ps, shift FF hold +3.18 ps; ECO +11.44, +24.17, +5.33, +5.33 ps (release 1.2 passed too: +5.87 ps setup, +4.68 ps hold) |
| Clock-path slew against the SDC's `set_max_transition -clock_path` | `make clock-slew LEVEL=...` | `make clock-slew-bad` | pass in both revisions (54.6 ps at SS, 50.0 ps at TT, 49.0 ps at FF; ECO 64.2, 50.0 and 48.9 ps); passed in runs 33, 35 and 36 too. Release 1.2 FAILS: 1 pin over 78 ps at SS (80.3 ps), 5 over 60 ps at TT (77.2 ps), 4 at FF; ECO 1 (81.7 ps), 5, 4. Slice not applicable (its SDC sets no limit, see Known weaknesses) |
| The slices' feed through the core's grid, standing in for the IR analysis | `make ir-feed` | `make ir-feed-bad` | pass: VDD 0.755%, VSS 0.896% (ECO 0.754% and 0.894%; release 1.2 0.776% and 0.797%) on the bound with the gain-SRAM pins at 2.5 times the mean; it failed on the older grid (run 21: 1.454% and 2.075%) |
| Utilization, outline, channels, pins, SRAM orientation | `make layout-check LEVEL=...` | `make layout-check-bad` | slice and core pass |
| Floorplan and scan targets at placement | `make floorplan-check` | `make floorplan-check-bad` (CI) | pass (CI) |
| SLVT share | `make vt-share ODB=...` | `make vt-share-bad` (CI) | 1.91% at most, both revisions |
| Port registers next to their pins | `make port-check-core`, `make eco-port-check` | `make port-check-core-bad` | pass: every ECO port register within 10 um of its pin (farthest of 276 at 3.5 um); base on run 10 (farthest of 276 at 3.4 um) |
| ECO clock tree: every tree cell keeps its cell, place, orientation and driver, excepted leaves included, and only the leaves that `[frozen]` except names change loads | `make eco-clock-tree` (a `make signoff` step from `0fbea8a`) | `make eco-clock-tree-bad` (CI) | not yet run at its `make signoff` step. Run by hand on run 39's base and ECO databases: pass, 782 tree cells unchanged, 13 leaves change loads, all by basis registers. Tried on run 39's slice between its tree and global-route stages: 387 tree cells, one dummy load moved |
| ECO change budget from the `[frozen]` figures | `make eco-budget` | `make eco-budget-bad` (CI) | pass: core 3.60% (553 of 15,359: 1 added, 22 resized, 530 moved), slice 0%; release 1.2 3.56% |

`make signoff` rebuilds both revisions to GDS and runs the sign-off command
with the release bars and every check above on both, with a summary in
`build/checks/signoff/summary.txt`. Release 1.3's, run 38's, is in its
[record](runs/030-release-1.3.rst): 24 of 26 steps pass, every own check of
both revisions among them; the two that fail are both cores' sign-offs, on
the drop's `tool:` items and the records only. Run 31's (release 1.2,
[record](runs/024-clean-signoff-slice-trunk.rst)): 22 of 26 steps pass;
both cores' sign-offs failed on pending items and both cores' clock-path
slew checks failed. Between the two releases, runs 33
([record](runs/026-clean-signoff-repeaters.rst), `f909562`) and 35
([record](runs/028-clean-signoff-grt-margin.rst), `227a605`) passed 24 of
26 steps with every own check, their core sign-offs failing also on data
slew at FF (run 33) and on the ECO's `[frozen]` clock tree (run 35); run 36
([record](runs/029-eco-frozen-closure.rst)) built the fix of the latter on
run 35's build. Earlier invocations from a clean checkout are runs 15, 21,
24, 27 and 29 (records in [runs/index.rst](runs/index.rst)).

## Known weaknesses

- Releases 1.0 to 1.3 (RTL frozen at `da7e6f1`) do a map part twice when
  `rst_n` takes effect as its word is written: a bad-map row stored at the
  edge at which the core's reset takes effect, or a slice gain or
  coefficient word stored up to three edges after it (the slices are reset
  two edges after the top), is in its SRAM while its last part is staged
  again after the reset. The next part of another word then sets
  `STAGE_ERROR`, and a load of the same word again in part order stores it
  with the stale last part. Fixed in the RTL at `d3a66dc`, which no
  release has yet.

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
