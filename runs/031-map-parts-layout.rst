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
from 21:14. The session's time ran out before its end (STOPPED_AT), so it
has no summary; the rows that it wrote:

.. code-block:: text

   flow-slice          pass  [100 min] views: wrote build/dep_slice/views/dep_slice.sdc
   signoff-slice       FAIL  [31 min] SIGNOFF FAIL dep_slice-base (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-slice-eco   FAIL  [30 min] SIGNOFF FAIL dep_slice-eco (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical, record; not applicable: antenna, rebuilt, levels, goals, faults
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.7 ps at u_coef.u_macro/clk (func, SS), for information
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   flow-core           pass  [120 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flat-timing         pass  [5 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
CORE_ROWS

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

CORE_TEXT

What is open
------------

- The slice's tree stage on the new placement (fault 2), then a
  ``make signoff`` from a clean checkout of both levels and revisions.
- The I/O ECO's ``[frozen]`` except list names the east-strip leaves by a
  pattern until a signed-off base gives their names; ``make
  eco-clock-tree`` fails on the pattern by design.
- No release holds the RTL of ``d3a66dc``; release 1.3 (``230d211``) stays
  the latest.
