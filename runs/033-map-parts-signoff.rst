Runs 47 to 50: the layout of the RTL of ``d3a66dc`` and its I/O ECO
===================================================================

The layout of the RTL of ``d3a66dc`` (every map part done exactly once
across ``rst_n``) with the slice's tree stage of ``2ff8e3f`` (late leaves to
a copy of their branch buffer) and the core's global-route stage of
``f1a0173`` (slew repair 25% under the limit, then setup, then the slews
that setup left, with the flow's legalizer reach, and a fanout limit of 32
in the flow's SDC).

Run 47: ``make signoff`` from a clean checkout of ``92791b5``
-------------------------------------------------------------

A fresh clone in an empty build folder with the defaults (8 threads a flow
step, 12 for the core's detailed route), started on 30 December 2026 at
15:57. At 19:53, while the core was in detailed routing, the checkout was
brought to ``de18549``, which changes documents and the ECO's ``[frozen]``
except list alone (no built stage reads either), so every sign-off of the
core ran at ``de18549``; the slices' sign-offs ran at ``92791b5``. At
20:19 the ECO's first stage was stopped, six minutes in, to free the cores
for the base core's sign-off and for run 48, which had built the same ECO an
hour and a half earlier on a base identical to run 47's (below); the ECO
steps of run 47 therefore did not run.

.. code-block:: text

   flow-slice          pass  [80 min] views: wrote build/dep_slice/views/dep_slice.sdc
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   clock-slew-slice    n/a   [2 min] worst clock-pin slew 63.4 ps at u_coef.u_macro/clk (func, SS), for information
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   signoff-slice       pass  [50 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-slice-eco   pass  [51 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   flow-core           pass  [175 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flat-timing         pass  [6 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   clock-slew-core     pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 2.03%
   scan-shift-core     pass  [7 min] scan_shift: PASS dep_core: 20 chains of 86 to 965 flops traced and shifted
   flow-eco            FAIL  [6 min] stopped by hand (see above)

At about 21:00 the machine stopped, and every process with it, while the
base core's sign-off was in its DRC windows; its verdict, ``ir-feed``, the
ECO steps and the summary were never written, and the build folder was lost
with the machine. The groups that the log had reported by then are below.

The slice
~~~~~~~~~

The slice is run 46's to the byte (the same DEF and netlist): its tree
stage splits the same branches, and its sign-off figures are those that run
46 read with ``clocks`` and ``ir`` alone.

.. code-block:: text

   figures  setup_slack_ns=0.005174 hold_slack_ns=0.006625 port_skew_ns=0.031367 clock_slew_ps=23.621
            ir_drop_pct=0.5881 power_mw=39.38 cell_area_um2=3956.2 utilisation_pct=52.85 placed_cells=31,926
   electrical  slew/func/SS: 0 pins over; worst u_log.reference[19]$_DFF_P_/D 0.3118 ns (at most 0.32)
   ir          drop/VDD: 0.58814 % (at most 0.6), 4.12 mV at clkbuf_1_1__f_clk (61.668, 161.73)

Both revisions of the slice are signed off. The drop passes by 0.012
points, at a buffer of the tree's trunk (release 1.3's slice: 0.40%); the
node's feed was not analysed further.

The base core
~~~~~~~~~~~~~

The core's flow on this slice (the same figures in run 48, whose base is
run 47's to the byte):

.. code-block:: text

   tree stage      clock: 12 repeaters on the long wires of the distribution
                   clock: clk, 2914 registers, mean 493.6 ps, 479.8 to 516.5 ps, skew 36.7 ps
   global route    grt_hold: before: worst hold 6.71 ps, worst setup -59.80 ps, 9 pins over their slew limit
                   grt_hold: after slew repair: worst setup -118.80 ps, 0 pins over their slew limit
                   grt_hold: after setup repair: worst setup -106.05 ps, 0 pins over their slew limit
                   grt_hold: after: worst hold 10.03 ps, worst setup -105.48 ps, 0 pins over; 117 cells added, 59 resized
   detailed route  6564, 994, 726, 21, 1, 1, 0 violations
   closure         closure: before   SS setup WNS    -5.3 ps TNS     -5.3 ps (1 ends), FF setup WNS  234.4 ps
                   closure: after    SS setup WNS    13.9 ps TNS      0.0 ps (0 ends), FF setup WNS  234.4 ps
                   closure: after    hold WNS SS   29.1 ps FF    3.6 ps (0 ends), slew over limit SS 0 FF 0
                   closure: 1153 of 107517 standard cells are SLVT (1.1%); swap: 9 masters swapped

The global-route stage's own worst setup (-105.48 ps) is on paths from
``scan_en`` and ``test_mode``, which the flow's SDC leaves free with an
input delay at the clock's mean arrival so that both get buffer trees
(``constraints/dep_core.sdc``, Test pins); the sign-off modes hold both
pins by case analysis, and those paths are not timed there. The same
database read with the sign-off's func SDC at global route (a session of
its own, 4 threads) has its worst setup at -17.2 ps, on
``u_registers.access_data[18]`` to ``u_slice3/map_wdata[18]``; the routed
closure ends at +13.9 ps with no pin over its slew limit at SS or FF.

The base core's sign-off (``signoff run --release -j 8
signoff/dep_core.toml`` at ``de18549``), as far as its log went before the
stop: every group that had ended passed (among them ``electrical``,
``clocks``, ``slack``, ``routing``, ``power``, ``lvs`` and ``gatesim``)
except ``ir``, the ``tool:`` item in ``signoff/pending``: 2.6586% on VDD
at ``u_slice0``'s pin and 1.881% on VSS, the figures of every run on this
grid. ``drc`` had not ended.

Run 48: the ECO of run 47's base
--------------------------------

Run 46's clone (``2ff8e3f``, then ``de18549`` for the sign-off) built the
core from the slice of run 46 with ``make final-core NUM_CORES=6`` (12
threads for the detailed route, as in run 47), 15:59 to 18:47, and then
the I/O ECO with ``make eco-core NUM_CORES=4``, 18:48 to 20:26. Its slice
and base core are run 47's to the byte (the same DEF and netlist files,
compared by checksum), and its ECO stage hung the same 158 registers on the
same leaves as run 47's stopped ECO stage (the same log lines):

.. code-block:: text

   eco: 176 basis ports from basis0_valid to basis3_data[42], 529 cells behind them
   eco: 158 registers hung on another leaf, each within 18.8 um of its leaf: clknet_leaf_17_clock_region_east_out 32
        clknet_leaf_16_clock_region_east_out 32 clknet_leaf_15_clock_region_east_out 32 clknet_leaf_14_clock_region_east_out 32
        clknet_leaf_13_clock_region_east_out 32 clkbuf_split_0_out 16
   eco: 733 nets to route again; 14913 nets of the other signals routed again along the base's guides
   detailed route  6621, 512, 331, 3, 0 violations
   closure: after    SS setup WNS     5.8 ps TNS      0.0 ps (0 ends), FF setup WNS  229.5 ps
   closure: after    hold WNS SS   29.0 ps FF    5.8 ps (0 ends), slew over limit SS 0 FF 0
   closure: clock tree frozen, no clock cell is swapped; 0 cells to swap

The except list
~~~~~~~~~~~~~~~

Leaves 7 to 12 of the east strip clock 16 basis registers each in the base
and none after the ECO; leaves 13 to 16 keep their 16 basis registers and
gain 16 more, leaf 17 and ``clkbuf_split_0`` keep other sinks and gain
basis registers (read from the ECO stage's moves against the base's tree,
written by ``scripts/clock_tree.tcl``). ``de18549`` names leaves 7 to 12.

.. code-block:: text

   make eco-clock-tree
   clock_tree: PASS 755 tree cells keep cell, place, orientation and driver; 12 leaves changed loads, only by
               excepted registers (316 load changes): clkbuf_leaf_10 ... clkbuf_leaf_9_clock_region_east_out clkbuf_split_0;
               excepted by name: clkbuf_leaf_7 to clkbuf_leaf_12 (_clock_region_east_out)

The ECO's sign-off (``signoff run --release -j 8 signoff/dep_core_eco.toml``
at ``de18549``, with run 47's ECO slice report) failed one check besides
the ``tool:`` drop:

.. code-block:: text

   frozen      pass 6 of 6 items (the except list of de18549)
   clocks      FAIL slew/func/TT: 72.564 ps (at most 60) at u_output.above_data[153] CLK, 2 of 3003 pins over

``clkbuf_split_0``, at (483.2, 113.1), clocks ``u_output.above_data[150]``
and ``[153]`` from 66 to 70 um away, at 49.3 ps of clock-pin slew in the
base; the 16 basis registers that the ECO hung on it loaded its long wires
further. ``eco-port-check`` (farthest register 3.9 um from its pin) and
``eco-vt-share`` passed; the other ECO checks were not run.

``9f15dff`` keeps such a leaf out of the ECO: a leaf whose own sinks, those
that stay, lie farther than twice the reach (2 x 18 um) from it takes no
moved register, and the registers go to the next leaves within reach.

Run 49: the ECO of ``9f15dff`` on run 48's base
-----------------------------------------------

A clone at ``7d5e0e7`` with run 48's routed slice and base core copied in
(their time stamps set after the sources', so that make rebuilt no base
stage), ``make eco-core eco-slice eco-views NUM_CORES=8``, started at
20:40. The ECO stage left ``clkbuf_split_0`` out (its farthest own sink
70.7 um away), hung 159 registers on the leaves of the east strip from
leaf 12 to leaf 17, and emptied leaves 7 to 11, so ``991e6ff`` names those
five in the except list. The machine stopped about 21:00, in the ECO's
detailed routing, and the run was lost with it.

Run 50: ``make signoff`` from a clean checkout of ``7d5e0e7``, release 1.4
--------------------------------------------------------------------------

A fresh clone of ``7d5e0e7`` in an empty build folder, with the locked
limits beside it and the defaults (8 threads for each flow step, 12 for the
core's detailed route, up to three steps side by side), on 30 December 2026
from 21:09 to 23:47 (158 minutes; a continuous-integration run shared the
machine for its first 26 minutes). Its result makes ``7d5e0e7`` release
1.4.

.. code-block:: text

   flow-slice          pass  [35 min] views: wrote build/dep_slice/views/dep_slice.sdc
   flow-core           pass  [59 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flow-eco-slice      pass  [0 min] cp -r build/dep_slice/views build/eco/dep_slice/views
   flow-eco            pass  [35 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice       pass  [17 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [31 min] SIGNOFF FAIL dep_core-base (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [17 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [28 min] SIGNOFF FAIL dep_core-eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 31926 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   ir-feed             pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   flat-timing         pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [0 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [6 min] scan_shift: PASS dep_core: 20 chains of 86 to 965 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 63.4 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 2.03%
   ir-feed-eco         pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   eco-flat-timing     pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [6 min] scan_shift: PASS dep_core: 20 chains of 86 to 965 flops traced and shifted
   eco-clock-slew      pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-clock-tree      pass  [0 min] clock_tree: PASS 755 tree cells keep cell, place, orientation and driver; 11 leaves changed loads, only by excepted registers (318 load changes) ...
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 2.03%
   signoff: FAIL 2 of 27 steps failed

Both slices are signed off. Both cores' sign-offs fail on their items in
``signoff/pending`` alone: the static drop (``tool:``; the same figures as
every run on this grid, 2.6586% on VDD at ``u_slice0`` and 1.881% on VSS
at ``u_slice1``, again with signoff 1.6d) and the record that waits on it.
Every own check passes in both revisions, ``eco-clock-tree`` for the first
time at its ``make signoff`` step.

Repeatability: run 50's slice and base core are those of runs 47 and 48.
The routed layout pictures that ``make`` writes are byte for byte those of
run 47, every stage figure below equals run 47's and run 48's, and the
ECO stage's moves equal run 49's as far as run 49's log went.

Figures
~~~~~~~

.. code-block:: text

   slice, both revisions  setup +5.174 ps, hold +6.625 ps (FF), port skew 31.4 ps (SS), clock-pin slew 23.6 ps (TT),
                          data slew 311.8 ps (SS), drop 0.588% VDD at clkbuf_1_1__f_clk / 0.436% VSS (limit 0.6%),
                          39.38 mW, cell area 3956.2 um2, utilization 52.85%, 31,926 placed cells, SLVT 2.03%
   core, base             setup +13.90 ps (SS), hold +5.33 ps (FF), +29.13 ps (SS); port skew 14.8 ps (SS);
                          clock-pin slew 49.3 ps (TT); data slew 285.4 ps (SS), 247.5 ps (FF); 176.70 mW;
                          15,472 placed cells (11,483 synthesized), SLVT 1.76%; 0 DRC markers judged
   core, ECO              setup +11.48 ps (SS), hold +6.64 ps (FF); port skew 27.6 ps (SS), 29.8 ps at worst;
                          clock-pin slew 52.1 ps (TT); data slew 279.7 ps (SS), 251.8 ps (TT), 242.0 ps (FF); 176.72 mW
   flat timing            base: func SS setup +5.17 ps, SS hold +25.04 ps, FF hold +5.34 ps, shift FF hold +4.85 ps
                          ECO:  +5.17, +25.04, +6.62, +6.62 ps (the setup figure is a slice-internal path)
   clock-path slew (own)  base 65.2 / 54.2 / 49.2 ps at SS / TT / FF; ECO 65.1 / 54.2 / 50.2 ps (limits 78 / 60 / 60)
   ir-feed (own)          base VDD 1.040%, VSS 0.877%; ECO 1.039%, 0.877% (limit 1.4%); core cells 0.787% of VDD
                          at clkbuf_leaf_16_clock_region_north0_out
   scan shift (own)       slice 4 chains of 682; core 20 chains of 86 to 965, both revisions
   ECO                    basis pins 64.08 to 106.97 um, same order; 159 registers re-hung, farthest port register
                          3.9 um from its pin; 529 of 15,472 cells moved (3.42%, budget 5%), slice 0 of 31,926
   frozen                 6 of 6 items; clock_tree 0 changes with the 5 named leaves and u_output.basis_* excepted

The ECO's stage and closure:

.. code-block:: text

   eco: leaf clkbuf_split_0_out left out, its sinks reach 70.7 um from it (at most 36.0)
   eco: 19 clock leaves beside the east strip
   eco: basis pins from 64.08 to 106.97 um, registers within 17.9 um of a leaf
   eco: 159 registers hung on another leaf, each within 18.8 um of its leaf: clknet_leaf_17 33, clknet_leaf_16 33,
        clknet_leaf_15 33, clknet_leaf_14 33, clknet_leaf_13 33, clknet_leaf_12 11 (_clock_region_east_out)
   eco: 732 nets to route again; 14913 nets of the other signals routed again along the base's guides
   detailed route  6575, 565, 335, 11, 0 violations
   closure: after    SS setup WNS    11.5 ps TNS      0.0 ps (0 ends), FF setup WNS  238.0 ps
   closure: after    hold WNS SS   29.3 ps FF    6.6 ps (0 ends), slew over limit SS 0 FF 0
   closure: clock tree frozen, no clock cell is swapped; 0 cells to swap

The register clock pin that failed run 48's ECO, ``u_output.above_data[153]``,
is at 52.1 ps at TT (base 49.3 ps), since ``clkbuf_split_0`` takes no moved
register. The own check ``eco-clock-tree`` finds 11 leaves with changed
loads, all by basis registers: the 5 named leaves that the ECO empties and
leaves 12 to 17, which keep other sinks; the sign-off command counts only
the former, and ``[frozen]`` passes with ``listed`` at no name that matches
no change.

Layout pictures (``make``'s ``route.png`` of each level, and the same
script on the ECO database):
``doc/images/dep_core_route_run50.png``, ``doc/images/dep_slice_route_run50.png``
and ``doc/images/dep_core_eco_route_run50.png``.

