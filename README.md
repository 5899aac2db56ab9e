# Nagano-DEP

Nagano-DEP is the dual-energy preprocessing core of a rapid-kVp-switching CT
data-acquisition ASIC, in ASAP7 at 1.11 GHz. Four hardened slices
(`dep_slice`, instances `u_slice0` to `u_slice3`) each take one detector stream
of 64 x 64 channels, scale every sample by its energy's gain, take a
piecewise-quadratic log less the view's reference, pair the low- and
high-energy line integrals and evaluate a second-order polynomial for water and
one for iodine. The top (`dep_core`) holds the register port, the view
sequencer, the reference log and the bad-channel maps.

![Placed core](doc/images/dep_core_place.png)

The picture is the placed core of run 5 in [runs/index.rst](runs/index.rst):
four slices in a row under the north strip with the two bad-map SRAMs.

The design is **not signed off**. It is placed at both levels; the clock tree,
routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures are from commit `af55afb` unless a row says otherwise; the run
numbers refer to [runs/index.rst](runs/index.rst).

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.9009 ns (900 ps in the SDC) | slice WNS +12.4 ps, core +37.1 ps, at placement | 4, 5 | open: not yet routed |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | not yet timed with a clock tree | | open |
| Throughput | a basis pair every 2 cycles | 2 cycles (`FIGURE pair_interval_cycles`) | bench `workload` | met in RTL |
| Latency | at most 28 cycles, fixed | 27 on every word of every run | bench, all runs | met in RTL |
| Slice utilization | 53% within 1 point | 53.03% predicted at global placement (CI run of `9561588`) | 4 | open: measured on the routed slice |
| Outline | about 2:1 | 490.2 x 238.2 um (2.06) | 5 | placed |
| Channels between slices | at most 10 um | 5 um | 5 | placed |
| SLVT share | at most 25% of cells | slice 1 cell of 33,576, core 0% (placed) | 4, 5 | open: final layout |
| Static IR drop | 2% per rail (0.6% slice, 1.4% core) | not yet run | | open |
| Cells | slice 50,000, core 18,000 (twice the plan) | slice 32,749, core 10,617 (synthesized) | 3 | met |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the RTL of both levels at full
size, the reference model, the self-checking testbench (nine runs, all passing
at both levels), mutants (CI run of `9561588`: core 30 of 30 and 20 of 20
caught, slice 28 of 30 and 18 of 20), the constraints of both modes, and the
flow through placement of both levels with placed timing met at SS.
`BASIS_MULTIPLIERS` stays at 5: three multipliers come nearest the planned
25,000 cells (24,767 against 32,749) but miss the throughput and latency
targets, as [runs/002-trial-synthesis.rst](runs/002-trial-synthesis.rst)
shows.

Open, each in [signoff/pending](signoff/pending) once the full sign-off run
exists: the clock trees, routing, GDS and hand-off views; every layout, timing,
power and deck check of `signoff`; scan stitching and the scan shift
simulation; flat timing; the clock-path slew script; IR drop; the I/O ECO.

## Known weaknesses

- Four slice mutants survive the bench (CI run of `9561588`). The reset of
  the log's valid bits (`dep_slice_log.sv`) is redundant, because a reset of the
  minimum length flushes the log into stages that are held in reset. A flipped
  bit of the log's column delay (`stage_column[n-1]`) and a slower map
  acknowledge (`map_request` in `dep_slice_map.sv`) change nothing that legal
  traffic shows. The slice's own decode of `SLICE_STATUS` at 0x1FFF is never
  reached, because the top answers that address from `map_error` without asking
  the slice; that is unused logic in the slice, to be removed or used.
- A slice map part is staged twice when `rst_n` comes in the two cycles before
  the top registers the slice's acknowledgement (see the interface, Resets).
- The bench loads the gains of only the first and last quarter of the
  channels in its workload run, and checks data there; the middle half is
  checked for timing and latency only. View references are exercised for
  entries 0 to 2.
- The four-state reset simulation covers one reset order and clock phase.
- The slice outline assumes 5% growth from placement to routing; no routed
  slice has measured it yet.

## Using the repository

| Command | What it does |
|---|---|
| `make place-slice`, `make place-core` | synthesis, floorplan, power grid and placement of a level, with its worst paths in `build/LEVEL/reports/place_paths.txt` and a picture |
| `make trial-synth` | synthesis of the slice with 3, 4 and 5 basis multipliers |
| `make floorplan-check`, `make floorplan-check-bad` | holds the placed slice to the floorplan and scan targets; the second must see the check fail on a bad floorplan |
| `make xsim`, `make xsim-bad` | four-state reset simulation in Icarus |
| `make vt-share NETLIST=...` | SLVT share of a netlist or database |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases` from the reference model |
| `bash .ci/run` | the continuous-integration run: the test command |

`build/` holds every result; make it a link to a folder outside the checkout
if you like. The sign-off tool is the installed `signoff` command, configured
in `signoff/dep_core.toml` and `signoff/dep_slice.toml`, which include the
specification's locked limits. The flow uses the OpenROAD flow scripts and
the ASAP7 platform installed on the machine, Yosys, Verilator and Icarus
Verilog.
