Runs 39 and 40: the RTL of ``d3a66dc`` laid out again; two faults of the slice flow
=====================================================================================

Commit ``d3a66dc`` changed the RTL after the freeze (plan, RTL freeze): a
map part that completed a word was done twice when ``rst_n`` met its write.
The register crossing now takes, during its reset, the acknowledgement of a
map write stored in the cycle at whose end the reset takes effect (a bad-map
row) or by a slice in the two edges after it, and the slice gates its SRAM
write enables with its own reset. The bench's staged sweep in ``sweep_core``
resets the core in every cycle of the transfer of a word's last part (a
bad-map row, a gain word and a coefficient word), reads the word back and
probes the staging with a part of the next word and a ``STATUS`` read. On
the RTL before ``d3a66dc`` it fails 9 times (the bad-map row at 1 offset,
the gain word at 4, the coefficient word at 4, each a stored word whose
last part was staged again); on ``d3a66dc`` the bench passes, and so do
coverage and mutants at both levels (the same survivors as before).

Both revisions had to be laid out again on the new RTL.

Run 39: ``make signoff`` from a clean checkout of ``d3a66dc``
------------------------------------------------------------

It ran in a fresh clone in an empty build folder with the locked limits
beside it and the defaults (8 threads a flow step, 12 for the core's
detailed route, up to three steps side by side), on 29 and 30 December 2026
from 21:14. It was stopped at 02:08 on 30 December, three minutes into the ECO core's
sign-off, so that this record could land within the session; it has no
summary. The rows that it wrote:

.. code-block:: text

   flow-slice          pass  [100 min] views: wrote build/dep_slice/views/dep_slice.sdc
   signoff-slice       FAIL  [31 min] SIGNOFF FAIL dep_slice-base (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-slice-eco   FAIL  [30 min] SIGNOFF FAIL dep_slice-eco (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical, record; not applicable: antenna, rebuilt, levels, goals, faults
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.7 ps at u_coef.u_macro/clk (func, SS), for information
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   flow-core           pass  [120 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flat-timing         pass  [5 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-core     pass  [7 min] scan_shift: PASS dep_core: 20 chains of 86 to 965 flops traced and shifted
   clock-slew-core     pass  [2 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   layout-core         pass  [1 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [2 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 2.77%
   signoff-core        FAIL  [56 min] SIGNOFF FAIL dep_core-base (not signed off): 27 passed; failed: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
   ir-feed             FAIL  [0 min] ir_feed: FAIL 2 problems on 2 nets
   flow-eco            pass  [71 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival

The slice
~~~~~~~~~

.. code-block:: text

   FAIL  equiv        fail registers: 4 of 2728 registers' next states differ from the synthesised netlist:
                      u_gain.g_word[2].gain_word[48], u_gain.g_word[2].gain_word[96],
                      u_gain.g_word[3].gain_word[48], u_gain.g_word[3].gain_word[96]
   FAIL  rtl          the same 4 of 2769 registers differ from the RTL
   FAIL  gatesim      9 of 18 items passed: every run fails on the final netlist (a wrong basis word)
   ERROR power, ir    the workload fails on the final netlist
   FAIL  electrical   slew/func/SS: 2 pins over; worst clkbuf_leaf_69_clk_regs/A 0.3212 ns (at most 0.32)
                      slew/func/FF: 8 pins over; worst clkbuf_leaf_69_clk_regs/A 0.3396 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.059637 ns (at most 0.045); 112 of 203 port registers over
                      port_skew/func/FF/clk: 0.064932 ns; 143 of 203 port registers over
   FAIL  record       power_mw not measured
   figures            setup_slack_ns=0.007762 hold_slack_ns=0.003759 synth_cells=26917 cell_area_um2=4016.4

Everything else passes, DRC, LVS, slack, routing, bench, coverage and
mutants among them. The two faults:

1. **Registers hung on another clock.** The routed clock-leaf stage
   (``flow/lib/clock_leaves.tcl``) moves each register farther than 25 um
   from its leaf buffer to the nearest leaf with room. It took any leaf:

   .. code-block:: text

      clock_leaves: u_gain.g_word\[2\].gain_word\[48\]$_DFF_P_ moved from clknet_4_12_0_u_gain.g_word\[2\].u_word_gate.gated_clk (25.5 um) to clknet_leaf_12_u_pair.coefficient_clk (2.3 um)
      clock_leaves: u_gain.g_word\[2\].gain_word\[96\]$_DFF_P_ moved from clknet_4_2_0_u_gain.g_word\[2\].u_word_gate.gated_clk (28.6 um) to clknet_leaf_80_clk_regs (3.7 um)
      (and the same two bits of g_word[3])

   Four gain-word registers, gated by their word's clock gate, were clocked
   by the coefficient gate's and the ungated register clock. In earlier
   runs no register stood beyond the reach, or the nearest leaf was its own
   clock's. Commit ``fa8c2af`` lets a register move only to a leaf of its
   own clock (the same clock port or clock gate, through inverters modulo
   2). On run 39's ``5_3_fillcell.odb`` the stage then finds no leaf of
   their own clocks within 25 um and moves none of them (``4 registers
   beyond 25 um of their leaf, 0 moved``), so they keep 25.5 to 28.6 um
   of leaf wire; whether their clock pins then meet 60 ps at TT has not
   been routed and judged.

2. **Late leaves piled on one net.** The tree stage
   (``advance_late_leaves`` in ``flow/lib/clock.tcl``, 20 ps of tolerance)
   found 32 leaves whose registers are clocked 20 to 58 ps after the
   registers' mean and moved 20 of them up their branch. All 20 went to the
   same net, ``clknet_1_1_0_clk_regs``, which had 4 loads: its driver, a
   BUFx12f at (69.9, 119.9) um, then drove 24 leaf buffers up to about
   90 um away, and their inputs reach 321 ps at SS and 340 ps at FF, over
   the 320 ps data-slew limit. The slice's port skew is 59.6 ps at SS
   against 45 ps (release 1.3: 39.2 ps). The RTL change moved the slice's
   placement enough for the tree builder to leave this branch late; the
   stage's balance is not robust to it. Open.

Run 40: a cap on the late-leaf move, at the tree stage only
-----------------------------------------------------------

``make cts-slice`` on run 39's placement (4 threads), with the late-leaf
move limited to 4 leaves on one net, the latest first. The stage moved 4
leaves, which then came 22.8 to 24.0 ps ahead of the mean, and left the
other 28 late. A cap alone does not balance the branch, so it was not
committed; the run was stopped in the stage's timing repair.

The core
~~~~~~~~

The base core was built on run 39's slice views, so it inherits the slice's
faults through the ``levels`` check; it is a trial of the core's flow on the
new RTL, not a candidate.

.. code-block:: text

   tree stage      clock: 15 repeaters on the long wires of the distribution
                   clock: clk, 2914 registers, mean 528.0 ps, 514.8 to 550.4 ps, skew 35.7 ps
   global route    grt_hold: before: worst hold 5.54 ps, worst setup -36.02 ps, 91 pins over their slew limit
                   after: worst hold 10.02 ps, worst setup 1.41 ps, 0 pins over; 42 cells added, 45 resized
   closure         before: SS setup -31.9 ps (56 ends), FF hold +3.3 ps, slew over the limit at 49 pins (SS), 63 (FF)
                   after:  SS setup +14.3 ps, FF hold +3.3 ps, slew over the limit at 44 pins (SS), 62 (FF)
   SLVT            1071 of 107,122 standard cells (1.0%)
   FAIL  electrical   slew/func/SS: 44 pins over; worst _11987_/A2 0.3275 ns (at most 0.32)
                      slew/func/FF: 62 pins over; worst _11890_/A2 0.3505 ns
   FAIL  levels       dep_slice: build/signoff/dep_slice-base/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for dep_core-base
   PASS  ir           drop 0.56% VDD, 0.51% VSS
   figures            setup_slack_ns=0.014258 hold_slack_ns=0.003416 power_mw=19.373

Setup (+14.26 ps at SS) and hold (+3.42 ps at FF) are met, and flat timing,
scan shift, the clock-path slew check, the layout check and the netlist
simulation pass. The data slew is missed: the routed closure stage mended
only 5 of the 49 pins at SS, where release 1.3 started its closure at 3
and ended at 0. The pins are inputs of the core's logic (``_11890_/A2``,
``_11950_/A2``); which nets they are, and why the global-route margin of
10% left them, has not been read yet.

The static drop passes here (0.56% on VDD, 0.51% on VSS, against 2.666%
and 1.886% in every run since run 23), but not because the ``tool:`` fault
is mended: the slices' power was not measured (their workload fails on the
faulty slice netlist), so the analysis gave each slice 0 W
(``"u_slice0" "0.0"`` in its script) and the core 19.4 mW in all. The own
check ``ir-feed`` fails on exactly that (``the analysis gives u_slice0 no
power``), as it should. The ``tool:`` rows stay until a run with the slices'
power shows the drop again.

The ECO revision
~~~~~~~~~~~~~~~~

The ECO stage moved the basis pins to 40.58 to 106.97 um and hung the 176
basis registers on the east-strip leaves nearest them, each within 17.9 um:
they left or joined the 13 leaves ``clknet_leaf_9`` to ``clknet_leaf_21`` of
``clock_region_east_out`` (from the stage's log). Seven of them (10 to 16)
clocked only basis registers and clock none after the ECO.

.. code-block:: text

   eco      176 registers hung on another leaf, each within 17.9 um of its leaf
            14656 nets of the other signals routed again along the base's guides; 0 routing violations
   closure  before: SS setup +11.8 ps, FF hold +4.1 ps, slew over the limit at 0 pins (SS), 33 (FF)
            after:  the same (no swap kept)

The ECO revision keeps the base's data-slew misses at FF (33 pins). Its
sign-off and own checks did not run to their end.

Commit ``7c60154`` named the 13 leaf buffers in the ``[frozen]`` except
list. ``signoff run signoff/dep_core_eco.toml --only frozen`` on run 39's
ECO (in a checkout of ``88345aa`` beside run 39's build) failed:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 81 s
         fail listed: 6 frozen.except names that match no change: clkbuf_leaf_9_clock_region_east_out,
              clkbuf_leaf_17_clock_region_east_out, ... and 1 more
         note: clock_tree: frozen.except allows 183 changes

The command counts as a change of the tree the 7 leaves that clock nothing
after the ECO, and counts a leaf that keeps other sinks, or gains moved
registers, under the registers' own exception (183 = 176 registers and 7
leaves). Commit ``ab9ab0d`` names those 7, and the same run passes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 76 s
         note: clock_tree: frozen.except allows 183 changes

``make eco-clock-tree``'s script, run by hand on run 39's base and ECO
databases with that list:

.. code-block:: text

   clock_tree: PASS 782 tree cells keep cell, place, orientation and driver; 13 leaves changed loads,
               only by excepted registers (352 load changes): clkbuf_leaf_10_clock_region_east_out ...

With one load of ``u_output.east_data`` taken off leaf 9 in the ECO's tree
file it fails (``load u_output.east_data\[143\]$_DFF_P_/CLK of
clkbuf_leaf_9_clock_region_east_out changed, and no except pattern names
it``), and ``make eco-clock-tree-bad`` fails a hand-written ECO whose
excepted leaf was swapped to SLVT. The ECO's own sign-off step of run 39
ran on ``d3a66dc``'s configuration, with the pattern, and was stopped.

What is open
------------

- The slice's tree stage on the new placement (fault 2), then a
  ``make signoff`` from a clean checkout of both levels and revisions.
- The I/O ECO's ``[frozen]`` except list names the east-strip leaves by a
  pattern until a signed-off base gives their names; ``make
  eco-clock-tree`` fails on the pattern by design.
- No release holds the RTL of ``d3a66dc``; release 1.3 (``230d211``) stays
  the latest.
