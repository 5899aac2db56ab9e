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

![Routed core, run 50](doc/images/dep_core_route_run50.png)

The picture is the routed base core of release 1.4, from run 50 (`make
signoff` from a clean checkout of `7d5e0e7`, in
[runs/index.rst](runs/index.rst)). It shows the four slices in a row along
the south edge, the north strip with the top's logic and the two bad-map
SRAMs, and the east strip with the basis port registers. Release 1.4's ECO
revision is in
[doc/images/dep_core_eco_route_run50.png](doc/images/dep_core_eco_route_run50.png)
and its routed slice in
[doc/images/dep_slice_route_run50.png](doc/images/dep_slice_route_run50.png)
(run 50). Release 1.3's base core is in
[doc/images/dep_core_route_run35.png](doc/images/dep_core_route_run35.png)
(runs 35 and 38) and its ECO revision in
[doc/images/dep_core_eco_route_run38.png](doc/images/dep_core_eco_route_run38.png)
(run 38); the pictures of earlier runs are named in their records.

The design ships in two revisions. The base revision has the basis pins in
the middle of the east edge. The ECO revision (the I/O ECO of the
specification's late change) moves them, in the same order, to the southern
45% of the east edge and meets the tighter port budgets of 405 ps in and
450 ps out, by a scripted stage on the routed base core (`eco/`).

## Status

**Release 1.4 is commit `7d5e0e7`.** Run 50
([record](runs/033-map-parts-signoff.rst)) is `make signoff` from a clean
checkout of that commit on 30 December 2026: it built both levels of both
revisions to GDS with their hand-off views, ran the sign-off command with
the release bars on all four level configurations, the ECO change budget
and every own check, in 158 minutes. Its summary:

- The slice is **signed off** in both revisions: `SIGNOFF PASS dep_slice-base`
  (28 checks) and `SIGNOFF PASS dep_slice-eco` (29 checks, with a `[frozen]`
  table against the base slice that finds no change).
- The core is **not signed off**, in either revision. The base core's
  sign-off passes 28 groups and the ECO core's 29 (with `[frozen]`), among
  them timing, electrical, clocks, DRC and LVS; each fails only on its
  items in [signoff/pending](signoff/pending): the static IR drop (a fault
  of the command's analysis, `tool:`; run again with signoff 1.6d in run
  50, with the same figures) and the record that waits on it.
- Of the 27 steps of the invocation, 25 pass, every own check of both
  revisions among them; the 2 that fail are the two cores' sign-offs, on
  pending items only.

Release 1.4 differs from release 1.3 (`230d211`, run 38,
[record](runs/030-release-1.3.rst)) as follows:

- **RTL** (`d3a66dc`, a change after the freeze): every map part is done
  exactly once when `rst_n` meets its write. The top's acknowledgement
  register takes, during its reset, the acknowledgement of a bad-map row
  stored in the cycle at whose end the reset takes effect and of a slice
  write whose `map_req` was up when the reset came, and the slice's gain
  and coefficient write enables are gated by the slice's reset. Releases
  1.0 to 1.3 stored the word and staged its last part again (Known
  weaknesses). The bench's staged sweep (`sweep_core`) sweeps the core
  reset over every cycle of the last part of a bad-map row, a gain word and
  a coefficient word; it fails 9 times on the RTL before `d3a66dc` and
  passes on it. Function, coverage and mutants pass at both levels (CI).
- **Slice flow**: the routed clock-leaf stage moves a register only to a
  leaf of its own clock (`fa8c2af`; run 39 had hung four gain-word
  registers on leaves of other clocks); the tree stage gives a late branch
  a copy of its branch buffer, kept 3.5 um clear of the SRAMs, that takes
  only the late leaves (`652460e`, `f1a0173`, `2ff8e3f`; run 39's port skew
  was 59.6 ps against 45 ps, run 50's is 31.4 ps).
- **Core flow**: a fanout limit of 32 on data nets in the flow's SDC
  (`a0e89fb`), and a global-route stage that repairs slews to 25% under the
  limit, then setup, then the slews that setup left, within the flow's
  legalizer reach (`f79213a`, `7ccde35`, `f1a0173`); run 39 missed the
  320 ps data slew at FF on 62 pins (350.5 ps), run 50's worst is 285.4 ps
  at SS.
- **I/O ECO**: a leaf whose own sinks lie farther than twice the reach from
  it takes no moved register (`9f15dff`; run 48's ECO hung 16 basis
  registers on a split buffer and broke the 60 ps clock-pin slew at 72.6
  ps). `[frozen]` except names the 5 east-strip leaf buffers that the ECO
  empties, each by its exact name (`991e6ff`), and the own check `make
  eco-clock-tree` (`0fbea8a`) holds every tree cell's cell, place,
  orientation and driver, excepted leaves included, and allows load changes
  by basis registers alone.

Runs 39 to 49 found those faults and tried the fixes (records
[031](runs/031-map-parts-layout.rst),
[032](runs/032-slice-tree-core-slew.rst) and
[033](runs/033-map-parts-signoff.rst)). Releases 1.0 (`9196e3e`, run 27),
1.1 (`cd4ef5e`, run 29), 1.2 (`0876ef6`, run 31) and 1.3 stay as recorded;
they have the RTL frozen at `da7e6f1`.

An earlier state of this file named `29bed57` release 1.0 (runs 9 to 13). No
`make signoff` from a clean checkout built it, and its core could not be
rebuilt from its commit (run 15), so the name went to `9196e3e`; the records
of runs 9 to 26 keep the old name where they use it.

## Release 1.4

Release 1.4 holds both revisions at both levels with their hand-off views:
routed database, GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF
and SDC, built by `make` (base) and `make eco-core eco-slice eco-views`
(ECO) and listed with the integration notes in
[doc/integration.rst](doc/integration.rst). `make signoff` at `7d5e0e7`
rebuilds all of it from a clean checkout and judges it (run 50, 158
minutes on 15 cores). The RTL is that of `d3a66dc`. Release 1.3
(`230d211`, run 38) has the RTL frozen at `da7e6f1`, and the flow and ECO
stage before the changes listed under Status.

## Targets and results

Figures are release 1.4's, from run 50 (`make signoff` from a clean
checkout of `7d5e0e7`), in both revisions, unless the row names another
run. Release 1.3's figures (run 38) are in its
[record](runs/030-release-1.3.rst). Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Base (run 50) | ECO revision (run 50) | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.9009 ns (900 ps in the SDC) | slice +5.17 ps; core +13.90 ps; flat timing +5.17 ps (a slice-internal path) | +11.48 ps (flat +5.17 ps) | met (release 1.3: +15.19 ps, ECO +11.44 ps) |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | slice +6.63 ps at FF; core +5.33 ps at FF (flat +5.34 ps, shift +4.85 ps) | +6.64 ps at FF (flat +6.62 ps) | met |
| Throughput | a basis pair every 4 cycles with three multipliers (`bench_pair_interval_cycles` at most 4.0) | 4 cycles, with every stream at a sample every second cycle | the same RTL | met |
| Latency | at most 28 cycles, fixed | 28 on every word of every run (spread 0) | 28, no stage added | met |
| Slice utilization | 53% within 1 point | 52.85% on the routed slice | the base slice | met |
| Outline | 1.9 to 2.1 times as wide as tall | 492.96 x 242.16 um (2.04), from the slice's 115.2 x 190 um | unchanged | met (layout check) |
| Channels between slices | at most 10 um | 5 um | unchanged | met (layout check) |
| DRC (deck) | no class of error beyond a stock block's | slice and core: 0 judged markers | 0 judged markers | met |
| SLVT share | at most 25% of cells | 2.03% at most (slice 649 of 31,926; core 1.76%) | 2.03% at most | met |
| Static IR drop | 2% per rail (0.6% slice, 1.4% core) | slice 0.588% VDD, 0.436% VSS; core 2.6586% VDD, 1.881% VSS by the analysis (`tool:`); own `ir-feed` check 1.040% / 0.877% | 2.6586% / 1.881% (`tool:`); `ir-feed` 1.039% / 0.877% | slice met, by 0.012 points on VDD; core open (`tool:`; the own check that stands in passes) |
| Clock-pin slew | 60 ps at TT | slice 23.6 ps; core 49.3 ps, 0 pins over | 52.1 ps, 0 pins over | met (run 48's ECO, before `9f15dff`, missed it: 72.6 ps) |
| Clock-path transition (the SDC's limit, own check) | 78 ps at SS, 60 ps at TT and FF on every tree pin | core: 0 pins over (65.2 ps at SS, 54.2 at TT, 49.2 at FF) | 0 pins over (65.1, 54.2, 50.2 ps) | met |
| Data slew | 320 ps at every corner | slice 311.8 ps at SS; core 285.4 ps at SS, 247.5 ps at FF | 279.7 ps at SS, 242.0 ps at FF | met (run 39, before `a0e89fb` and `f79213a`, missed it at FF on 62 pins, 350.5 ps) |
| Port skew | 5% of the period (45 ps) | slice 31.4 ps; core 14.8 ps | 29.8 ps | met (run 39's slice: 59.6 ps) |
| Power (workload, TT) | for the drop analysis | slice 39.38 mW; core 176.70 mW | 176.72 mW | |
| Cells | slice 50,000, core 18,000 (twice the plan) | slice 26,917 synthesized (31,926 placed); core 11,483 synthesized (15,472 placed) | core 15,472 placed | met |
| SRAM orientation | R0, R180, MX, MY only | every SRAM at both levels | unchanged | met |
| ECO: basis pins | southern 45% of the east edge (below 108.97 um), same order | | 64.08 to 106.97 um, same order (`[frozen]` pin order kept) | met |
| ECO: port budgets | 405 ps in, 450 ps out | | setup +11.48 ps, hold +6.64 ps with them | met |
| ECO: cells added, resized or moved | 5% of the top's standard cells, 2% of each slice's | | core 529 of 15,472 (3.42%: 0 added, 0 resized, 529 moved); slice 0 of 31,926 | met |
| ECO: clock tree frozen, latency unchanged | no tree change, new or moved flops on existing leaves | | `[frozen]` clock tree passes with 5 named leaves excepted; the own `eco-clock-tree` check: 755 tree cells unchanged, 159 moved registers on existing east-strip leaves; latency 28 | met |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)) and the review tables
([doc/design_review.rst](doc/design_review.rst), findings 1 to 26), the RTL
of both levels (frozen at `da7e6f1` after the change to three basis
multipliers, and changed once after the freeze at `d3a66dc` so that every
map part is done exactly once across `rst_n`; see the plan, RTL freeze),
the reference model and the self-checking testbench (12 runs at the core, 9
at the slice, all passing), coverage (core 99.55% of lines and 98.60% of
branches at `d3a66dc`, slice 99.20% and 98.62%) and mutants (core 29 of 30
and 20 of 20, slice 28 of 30 and 18 of 20). Across the runs every gain word
of both energies of every slice and every reference entry of every stream
is checked. The slice is signed off in both revisions of release 1.4 (and
of releases 1.0 to 1.3). The core meets setup and hold at every corner in
both modes and both revisions, in sign-off and in flat timing, with each
slice's own reset register at its pins, a designed clock tree whose
register clock pins meet the 60 ps clock-pin slew and whose tree pins all
meet the SDC's clock-path transition limit (releases 1.3 and 1.4), a power
grid whose stacks keep within the width and enclosure rules (the deck's DRC
passes), the routed closure and hold stages, and the I/O ECO as a scripted
stage on a frozen clock tree whose route converges on the new grid. The
hand-off views of both revisions build from a clean checkout (runs 27, 29,
31, 33, 35, 38 and 50).

Open, in [signoff/pending](signoff/pending) with its figure unless said
otherwise:

- **Core static IR drop, both revisions** (`tool:`). The analysis attaches
  each slice's whole current at one node in the middle of each of its M5 pin
  shapes, so the current runs along 0.12 um pins that the real slice feeds
  along their whole length: 2.66% on VDD and 1.88% on VSS on the grid of
  `92e298f` (runs 23, 24, 26 to 29, 31, 33, 35, 36, 38 and 50; 3.57% and
  3.96% on the older grid of runs 10 to 21), plan, Power grid, with the
  hand estimate. It stood again with signoff 1.6d in runs 29, 31, 33, 35,
  36, 38 (release 1.3) and 50 (release 1.4: 2.6586% and 1.881%).
  The own check `make ir-feed` stands in: it takes the stacks on every
  slice pin from the layout and the resistances and power from the
  analysis's own files, and adds the analysis's worst drop over the core's
  own cells; it passes in both revisions of release 1.4 (run 50: 1.040%
  and 0.877%; ECO 1.039% and 0.877%), of release 1.3 (run 38: 0.755% and
  0.896%) and of release 1.2 (run 31: 0.776% and 0.797%). Release 1.4's VDD
  figure is higher mostly from the core's own cells (0.787%, at a leaf
  buffer of the north strip), against a limit of 1.4%.
- The core has no row in `runs/signoff.csv` until it is signed off, in
  either revision (`dep_core:record`, `dep_core_eco:record`).
- **The slice's drop margin is thin**: 0.588% on VDD against 0.6% (run 50,
  at a buffer of the tree's trunk, `clkbuf_1_1__f_clk`); release 1.3's slice
  had 0.40%. It passes, and the node's feed has not been analysed further.
- **The own clock-path transition check in release 1.2** (`make
  clock-slew`): release 1.2 (run 31) has 1, 5 and 4 pins over at SS, TT and
  FF in both revisions (80.3 ps at SS), on three repeaters that
  `repair_clock_nets` puts on the long wires from the clock's root. From
  `1b32f11` on, the tree stage repeats those wires alone, and releases 1.3
  and 1.4 pass the check in both revisions. It is not in
  [signoff/pending](signoff/pending); it stays open for release 1.2 alone.

## Own checks

The sign-off command covers function, timing, layout, power and the decks.
These scripts cover the rest, and each is seen to fail on a bad input.
Results are release 1.4's (run 50, `make signoff` from a clean checkout of
`7d5e0e7`, both revisions) unless the row says otherwise; the records give
the earlier runs, release 1.3's in run 38's.

| Check | Command | Bad input | Result |
|---|---|---|---|
| Four-state reset simulation (Icarus), and the internal resets change only on their clock edges | `make xsim` | `make xsim-bad`, `make xsim-bad-reset` | pass on the RTL (CI) and on the final netlists of both revisions |
| Scan shift through every chain | `make scan-shift LEVEL=...`, `make eco-scan-shift` | `make scan-shift-bad` (CI) | slice: 4 chains of 682 flops; core: 20 chains of 86 to 965 flops, in both revisions |
| Flat timing of the core with every slice's netlist and SPEF | `make flat-timing`, `make eco-flat-timing` | `make flat-timing-bad` | pass: base func SS setup +5.17 ps, SS hold +25.04 ps, FF hold +5.34 ps, shift FF hold +4.85 ps; ECO +5.17, +25.04, +6.62, +6.62 ps (release 1.3: +15.19 ps setup, +3.18 ps hold) |
| Clock-path slew against the SDC's `set_max_transition -clock_path` | `make clock-slew LEVEL=...` | `make clock-slew-bad` | pass in both revisions (65.2 ps at SS, 54.2 ps at TT, 49.2 ps at FF; ECO 65.1, 54.2 and 50.2 ps). Release 1.2 FAILS: 1 pin over 78 ps at SS (80.3 ps), 5 over 60 ps at TT, 4 at FF. Slice not applicable (its SDC sets no limit, see Known weaknesses) |
| The slices' feed through the core's grid, standing in for the IR analysis | `make ir-feed` | `make ir-feed-bad` | pass: VDD 1.040%, VSS 0.877% (ECO 1.039% and 0.877%; release 1.3 0.755% and 0.896%) on the bound with the gain-SRAM pins at 2.5 times the mean; it failed on the older grid (run 21: 1.454% and 2.075%) |
| Utilization, outline, channels, pins, SRAM orientation | `make layout-check LEVEL=...` | `make layout-check-bad` | slice and core pass |
| Floorplan and scan targets at placement | `make floorplan-check` | `make floorplan-check-bad` (CI) | pass (CI) |
| SLVT share | `make vt-share ODB=...` | `make vt-share-bad` (CI) | 2.03% at most, both revisions |
| Port registers next to their pins | `make port-check-core`, `make eco-port-check` | `make port-check-core-bad` | pass: every ECO port register within 10 um of its pin (farthest of 276 at 3.9 um); base on run 10 (farthest of 276 at 3.4 um) |
| ECO clock tree: every tree cell keeps its cell, place, orientation and driver, excepted leaves included, and only basis registers leave or join a leaf | `make eco-clock-tree` | `make eco-clock-tree-bad` (CI) | pass: 755 tree cells unchanged; 11 leaves change loads (the 5 named leaves 7 to 11, and leaves 12 to 17), 318 load changes, all by basis registers |
| ECO change budget from the `[frozen]` figures | `make eco-budget` | `make eco-budget-bad` (CI) | pass: core 3.42% (529 of 15,472: 0 added, 0 resized, 529 moved), slice 0%; release 1.3 3.60% |

`make signoff` rebuilds both revisions to GDS and runs the sign-off command
with the release bars and every check above on both, with a summary in
`build/checks/signoff/summary.txt`. Release 1.4's, run 50's, is in its
[record](runs/033-map-parts-signoff.rst): 25 of 27 steps pass, every own
check of both revisions among them; the two that fail are both cores'
sign-offs, on the drop's `tool:` items and the records only. Release 1.3's
(run 38, [record](runs/030-release-1.3.rst)) passed 24 of 26 steps the same
way; the earlier invocations from a clean checkout (runs 15, 21, 24, 27,
29, 31, 33, 35 and 47) are in [runs/index.rst](runs/index.rst). Run 47 at
`92791b5` did not end: its ECO was stopped by hand and the machine stopped
during its base core's sign-off.

## Known weaknesses

- Releases 1.0 to 1.3 (RTL frozen at `da7e6f1`) do a map part twice when
  `rst_n` takes effect as its word is written: a bad-map row stored at the
  edge at which the core's reset takes effect, or a slice gain or
  coefficient word stored up to three edges after it (the slices are reset
  two edges after the top), is in its SRAM while its last part is staged
  again after the reset. The next part of another word then sets
  `STAGE_ERROR`, and a load of the same word again in part order stores it
  with the stale last part. Fixed in the RTL at `d3a66dc`, release 1.4.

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
