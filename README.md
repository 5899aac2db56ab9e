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

![Routed core, release 1.1 (run 29)](doc/images/dep_core_route_run29.png)

The picture is the routed core of release 1.1 (run 29 in
[runs/index.rst](runs/index.rst)): the four slices in a row along the south
edge, the north strip with the top's logic and the two bad-map SRAMs, and
the east strip with the basis port registers. The routed slice is in
[doc/images/dep_slice_route.png](doc/images/dep_slice_route.png) (run 9),
the ECO revision of release 1.0 in
[doc/images/dep_core_eco_route_run26.png](doc/images/dep_core_eco_route_run26.png)
(run 26, whose figures run 27 repeated), and the core with the tree stage
of the latest commit in
[doc/images/dep_core_route_run30.png](doc/images/dep_core_route_run30.png)
(run 30).

The design ships in two revisions. The base revision has the basis pins in
the middle of the east edge. The ECO revision (the I/O ECO of the
specification's late change) moves them, in the same order, to the southern
45% of the east edge and meets the tighter port budgets of 405 ps in and
450 ps out, by a scripted stage on the routed base core (`eco/`).

## Status

**Release 1.1 is commit `cd4ef5e`.** Run 29
([record](runs/022-clean-signoff-leaf-buffers.rst)) is `make signoff` from a
clean checkout of that commit on 28 December 2026: it built both levels of
both revisions to GDS with their hand-off views, ran the sign-off command
with the release bars on all four level configurations, the ECO change
budget and every own check, in 239 minutes. Its summary:

- The slice is **signed off** in both revisions: `SIGNOFF PASS dep_slice-base`
  (28 checks) and `SIGNOFF PASS dep_slice-eco` (29 checks, with a `[frozen]`
  table against the base slice that finds no change).
- The core is **not signed off**, in either revision. Each core's sign-off
  passes 28 groups (the base) or 29 (the ECO, with `[frozen]`), among them
  timing, clocks, DRC and LVS, and fails only on its items in
  [signoff/pending](signoff/pending): the static IR drop (a fault of the
  command's analysis, `tool:`) and the record that waits on it.
- Of the 26 steps of the invocation, 4 fail, all on pending items: both
  cores' sign-offs and the own clock-path slew check of both revisions.

Release 1.1 differs from release 1.0 (`9196e3e`, run 27,
[record](runs/020-release-signoff.rst)) by the core's tree stage of
`38f4acb` (plan, Leaf buffers and slow clock nets): with it the sign-off
command's clock-pin slew passes in both revisions (33.357 ps and 51.229 ps
against 60 ps at TT; release 1.0: 81 and 86 pins over). Release 1.0 stays
as recorded.

**After release 1.1**, the latest commit changes the tree stage again for
the own clock-path check: the slice trunk in legs of at most 40 um, a
`BUFx12f` at each SRAM clock pin, gate clusters of at most 6 gates over
30 um, and the tree builder's first buffer of each tree moved onto the way
from its driver to its loads (plan, Slice trunk; Leaf buffers and slow clock
nets). On run 27's placement (run 30, [record](runs/023-slice-trunk.rst),
variant 30d) the own check's pins over the limit fall from 6, 23 and 23 (SS,
TT, FF) to 1, 5 and 4, with setup +5.87 ps and hold +4.69 ps; no `make signoff` from a clean checkout has built this flow
yet, so release 1.1 keeps the flow of `cd4ef5e`, and the figures below are
run 29's unless a row names another run.

An earlier state of this file named `29bed57` release 1.0 (runs 9 to 13). No
`make signoff` from a clean checkout built it, and its core could not be
rebuilt from its commit (run 15), so the name went to `9196e3e`; the records
of runs 9 to 26 keep the old name where they use it.

## Release 1.1

Release 1.1 holds both revisions at both levels with their hand-off views:
routed database, GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
and SDC, built by `make` (base) and `make eco-core eco-slice eco-views`
(ECO) and listed with the integration notes in
[doc/integration.rst](doc/integration.rst). `make signoff` at `cd4ef5e`
rebuilds all of it from a clean checkout and judges it (run 29, 239 minutes
on 15 cores, beside other runs). The RTL is the one frozen at `da7e6f1`.
Release 1.0 (`9196e3e`, run 27) had the same RTL, grid and ECO stage, and
the tree stage before `38f4acb`.

## Targets and results

Figures are run 29's (release 1.1, `cd4ef5e`) unless the row names another
run; runs are listed in [runs/index.rst](runs/index.rst). The last column
gives run 30's figure on the tree stage of the latest commit where it
differs (the core built from run 27's placement; not a `make signoff`, and
no ECO on it).

| Target | Limit | Base (run 29) | ECO revision (run 29) | State | Run 30 (latest commit) |
|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.9009 ns (900 ps in the SDC) | slice +19.3 ps; core +14.23 ps (flat timing +14.23 ps) | +7.31 ps (flat +7.31 ps) | met | core +5.87 ps (flat +5.87 ps) |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | slice +9.3 ps at FF; core +3.40 ps at FF (flat +3.40 ps) | +3.56 ps at FF (flat +3.56 ps) | met | core +4.69 ps (flat +4.68 ps) |
| Throughput | a basis pair every 4 cycles with three multipliers (`bench_pair_interval_cycles` at most 4.0) | 4 cycles, with every stream at a sample every second cycle | the same RTL | met | |
| Latency | at most 28 cycles, fixed | 28 on every word of every run (spread 0) | 28, no stage added | met | |
| Slice utilization | 53% within 1 point | 53.07% on the routed slice | the base slice | met | |
| Outline | 1.9 to 2.1 times as wide as tall | 492.96 x 242.16 um (2.04), from the slice's 115.2 x 190 um | unchanged | met (layout check) | |
| Channels between slices | at most 10 um | 5 um | unchanged | met (layout check) | |
| DRC (deck) | no class of error beyond a stock block's | slice and core: 0 judged markers | 0 judged markers | met | not run |
| SLVT share | at most 25% of cells | 1.91% at most (slice 618 of 32,389) | 1.91% at most | met | core 0.8% in the closure stage |
| Static IR drop | 2% per rail (0.6% slice, 1.4% core) | slice 0.40%; core 2.666% VDD, 1.886% VSS by the analysis (`tool:`); own `ir-feed` check 0.760% / 0.748% | 2.666% / 1.886% (`tool:`); `ir-feed` 0.759% / 0.749% | slice met; core open (`tool:`; the own check that stands in passes) | not run |
| Clock-pin slew | 60 ps at TT | slice 22.7 ps; core 33.357 ps, 0 of 3,001 pins over | 51.229 ps, 0 pins over | met | core 31.578 ps, 0 pins over |
| Clock-path transition (the SDC's limit, own check) | 78 ps at SS, 60 ps at TT and FF on every tree pin | core: 6 pins over at SS (103.8 ps), 23 at TT, 23 at FF | 11 (102.4 ps), 24, 23 | open | 1 (80.3 ps), 5, 4 |
| Data slew | 320 ps at SS | met at both levels | met | met | met |
| Port skew | 5% of the period (45 ps) | slice 39.2 ps; core 20.1 ps | 24.1 ps | met | core 27.8 ps |
| Power (workload, TT) | for the drop analysis | slice 39.5 mW (30.6 in SRAMs); core 176.40 mW | 176.41 mW | | not run |
| Cells | slice 50,000, core 18,000 (twice the plan) | slice 27,204 synthesized (32,389 placed); core 11,537 synthesized (15,140 placed) | core 15,140 placed | met | |
| SRAM orientation | R0, R180, MX, MY only | every SRAM at both levels | unchanged | met | |
| ECO: basis pins | southern 45% of the east edge (below 108.97 um), same order | | 58.560 to 106.968 um, same order (`[frozen]` pin order kept) | met | |
| ECO: port budgets | 405 ps in, 450 ps out | | setup +7.31 ps, hold +3.56 ps with them | met | |
| ECO: cells added, resized or moved | 5% of the top's standard cells, 2% of each slice's | | core 538 of 15,140 (3.55%: 9 resized, 529 moved); slice 0 of 32,389 | met | |
| ECO: clock tree frozen, latency unchanged | no tree change, new or moved flops on existing leaves | | `[frozen]` clock tree passes, the moved registers on existing east-strip leaves; latency 28 | met | |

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
reference entry of every stream is checked. The slice is signed off in both
revisions. The core meets setup and hold at every corner in both modes and
both revisions, in sign-off and in flat timing, with each slice's own reset
register at its pins, a designed clock tree whose register clock pins meet
the 60 ps clock-pin slew (release 1.1), a power grid whose stacks keep
within the width and enclosure rules (the deck's DRC passes), the routed
closure and hold stages, and the I/O ECO as a scripted stage whose route
converges on the new grid. The hand-off views of both revisions build from a
clean checkout (runs 27 and 29).

Open, in [signoff/pending](signoff/pending) with its figure unless said
otherwise:

- **Core static IR drop, both revisions** (`tool:`). The analysis attaches
  each slice's whole current at one node in the middle of each of its M5 pin
  shapes, so the current runs along 0.12 um pins that the real slice feeds
  along their whole length: 2.666% on VDD and 1.886% on VSS on the grid of
  `92e298f` (runs 23, 24, 26, 27, 28 and 29; 3.57% and 3.96% on the older
  grid of runs 10 to 21), plan, Power grid, with the hand estimate. It stood
  again with signoff 1.6d in run 29. The own check `make ir-feed` stands in:
  it takes the stacks on every slice pin from the layout and the resistances
  and power from the analysis's own files, and adds the analysis's worst
  drop over the core's own cells; it passes in both revisions of run 29
  (0.760% and 0.748%; ECO 0.759% and 0.749%).
- **The own clock-path transition check** (`make clock-slew`, the SDC's
  78 ps at SS and 60 ps at TT and FF on every pin of the tree; no register
  clock pin is among the misses): release 1.1 (run 29) 6, 23 and 23 pins
  over at SS, TT and FF in the base (worst 103.8 ps at a repeater of the
  slice trunk, whose root net is routed over 197 um), 11, 24 and 23 in the
  ECO revision (102.4 ps); release 1.0 48 and 45 pins at SS. The tree stage
  of the latest commit (run 30, [record](runs/023-slice-trunk.rst), variant
  30d) takes the base to 1, 5 and 4 (80.3 ps at SS, 77.2 ps at TT): what is
  left are three repeaters that `repair_clock_nets` puts on the long wires
  from the clock's root and delay line to the branch heads (64 to 77 ps at
  TT). Shorter repeat lengths reached into the tree builder's own nets and
  spread the registers over 52 to 102 ps (run 30, variants 30a and 30c), so
  the next attempt has to repeat those wires alone.
- The core has no row in `runs/signoff.csv` until it is signed off, in
  either revision (`dep_core:record`, `dep_core_eco:record`).
- A `make signoff` from a clean checkout of the latest commit's tree stage
  (run 30 is a trial on run 27's placement at 4 threads).
- The ECO's port skew passed with 1.6 ps to spare in release 1.0 (43.4 ps
  against 45 ps); in release 1.1 it has 20.9 ps to spare (24.1 ps). Not in
  `signoff/pending`, since it passes.

## Own checks

The sign-off command covers function, timing, layout, power and the decks.
These scripts cover the rest, and each is seen to fail on a bad input.
Results are run 29's (release 1.1) unless the row says otherwise; the
records give the earlier runs.

| Check | Command | Bad input | Result |
|---|---|---|---|
| Four-state reset simulation (Icarus), and the internal resets change only on their clock edges | `make xsim` | `make xsim-bad`, `make xsim-bad-reset` | pass on the RTL (CI) and on the final netlists of both revisions |
| Scan shift through every chain | `make scan-shift LEVEL=...`, `make eco-scan-shift` | `make scan-shift-bad` (CI) | slice: 4 chains of 682 flops; core: 20 chains of 86 to 964 flops, in both revisions |
| Flat timing of the core with every slice's netlist and SPEF | `make flat-timing`, `make eco-flat-timing` | `make flat-timing-bad` | pass: base func SS setup +14.23 ps, SS hold +23.94 ps, FF hold +3.40 ps, shift FF hold +3.40 ps; ECO +7.31, +23.30, +3.56, +3.56 ps; run 30's core (30d) +5.87, +23.45, +4.68, +4.68 ps |
| Clock-path slew against the SDC's `set_max_transition -clock_path` | `make clock-slew LEVEL=...` | `make clock-slew-bad` | core FAILS: 6 pins over 78 ps at SS (103.8 ps), 23 over 60 ps at TT, 23 at FF; ECO 11 (102.4 ps), 24, 23; run 30's core (30d) 1 (80.3 ps), 5, 4; slice not applicable (its SDC sets no limit, see Known weaknesses) |
| The slices' feed through the core's grid, standing in for the IR analysis | `make ir-feed` | `make ir-feed-bad` | pass: VDD 0.760%, VSS 0.748% (ECO 0.759%, 0.749%) on the bound with the gain-SRAM pins at 2.5 times the mean; it failed on the older grid (run 21: 1.454% and 2.075%) |
| Utilization, outline, channels, pins, SRAM orientation | `make layout-check LEVEL=...` | `make layout-check-bad` | slice and core pass |
| Floorplan and scan targets at placement | `make floorplan-check` | `make floorplan-check-bad` (CI) | pass (CI) |
| SLVT share | `make vt-share ODB=...` | `make vt-share-bad` (CI) | 1.91% at most, both revisions |
| Port registers next to their pins | `make port-check-core`, `make eco-port-check` | `make port-check-core-bad` | pass: every ECO port register within 10 um of its pin; base on run 10 (farthest of 276 at 3.4 um) |
| ECO change budget from the `[frozen]` figures | `make eco-budget` | `make eco-budget-bad` (CI) | pass: core 3.55%, slice 0% |

`make signoff` rebuilds both revisions to GDS and runs the sign-off command
with the release bars and every check above on both, with a summary in
`build/checks/signoff/summary.txt`. Run 29's summary is in its
[record](runs/022-clean-signoff-leaf-buffers.rst): 22 of 26 steps pass; the
four that fail are both cores' sign-offs (on the drop's `tool:` items and
the records only) and both cores' clock-path slew checks, all on pending
items. Earlier invocations from a clean checkout are runs 15, 21, 24 and 27
(records in [runs/index.rst](runs/index.rst)).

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
