Run 35: ``make signoff`` from a clean checkout at ``227a605``
=============================================================

Run 35 is the eighth ``make signoff`` from a clean checkout (after runs 15,
21, 24, 27, 29, 31 and 33), at commit ``227a605``: the flow of run 33 with
the global-route repair of every net within 10% of its slew limit
(``GRT_SLEW_MARGIN=10``; :doc:`027-grt-slew-margin`). It ran in a fresh
clone with the locked limits beside it and the defaults (8 threads for each
flow step, 12 for the core's detailed route, up to three steps side by
side), from 21:33 on 28 December 2026 to 00:23 on 29 December (170 minutes,
alone on the machine).

The summary
-----------

.. code-block:: text

   flow-slice          pass  [46 min] views: wrote build/dep_slice/views/dep_slice.sdc
   flow-core           pass  [66 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flow-eco-slice      pass  [0 min] cp -r build/dep_slice/views build/eco/dep_slice/views
   flow-eco            pass  [33 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice       pass  [17 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [28 min] SIGNOFF FAIL dep_core-base (not signed off): 27 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [18 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [24 min] SIGNOFF FAIL dep_core-eco (not signed off): 28 passed; failed: frozen, ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   ir-feed             pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   flat-timing         pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [0 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [6 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.5 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   ir-feed-eco         pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   eco-flat-timing     pass  [2 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [5 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   eco-clock-slew      pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   signoff: FAIL 2 of 26 steps failed

Both slices are signed off, and every own check passes in both revisions.
Both cores' sign-offs fail.

The base revision
-----------------

.. code-block:: text

   figures: setup_slack_ns=0.01519 hold_slack_ns=0.003178 clock_skew_ns=0.046134
            port_skew_ns=0.022258 clock_slew_ps=33.014 power_mw=177.67
   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/FF: nothing fails under the pending row dep_core:electrical:slew/func/FF: remove the row
         fail pending/slew/shift/FF: nothing fails under the pending row dep_core:electrical:slew/shift/FF: remove the row
   FAIL  ir     drop/VDD 2.666 % at u_slice0 (60.084, 95.992); drop/VSS 1.8861 % at u_slice1 (176.008, 98.453)
   ERROR record runs/signoff.csv has no row for dep_core-base

The electrical group's 12 slew and capacitance items all pass: the worst
data pin reads 290.2 ps at FF
(``u_ref_log.entries[11].high_value[6]$_DFF_P_/D``) and 307.9 ps at SS,
against 320 ps (run 33: 8 pins over, 325.8 ps). The group fails only
because the two pending rows of run 33's miss now cover nothing, and the
command asks for them to be removed; the commit that records this run
removes them. The drop analysis (signoff 1.6d) gives the figures of runs 23
to 33 to the digit, tried again (the ``tool:`` rows); ``ir-feed`` stands in
and passes (0.755% on VDD, 0.896% on VSS, within 1.4%).

The core's stages:

.. code-block:: text

   tree stage      clock: 19 repeaters on the long wires of the distribution
                   clock: clk, 2912 registers, mean 539.4 ps, 507.3 to 566.6 ps, skew 59.3 ps
   global route    grt_hold: before: 4 pins over their slew limit, worst setup -41.28 ps, worst hold 5.15 ps
                   after setup repair: worst setup 10.30 ps, 0 pins over their slew limit
                   60 cells added, 34 resized; after: worst hold 10.07 ps, worst setup 9.67 ps
   detailed route  violations 6633, 1144, 842, 25, 3, 3, 0
   closure         before: SS setup +3.4 ps, FF hold +3.2 ps, slew over the limit at 3 pins (SS), 0 (FF)
                   after:  SS setup +15.2 ps, FF hold +3.2 ps, 0 and 0 pins; 9 cells swapped
   routed hold     0 endpoints to repair, worst hold 3.2 ps at FF
   SLVT            859 of 107,051 standard cells (0.8%)

Up to the tree stage the figures are run 33's to the tenth of a
picosecond. The global-route repair now takes the reference log's
``high_value`` nets (run 34 found them 7% above their estimate after
routing), and the closure stage starts with no pin over the limit at FF
(run 33: 24).

Flat timing (func SS setup +15.19 ps, SS hold +25.12 ps, FF hold +3.18 ps;
shift SS setup +593.08 ps, FF hold +3.18 ps) and the sign-off command agree
to the hundredth of a picosecond. The own clock-path slew check:

.. code-block:: text

     mode   corner worst pin worst sink  over
     func   SS          54.6       38.4     0
     func   TT          50.0       33.0     0
     func   FF          49.0       31.2     0

Clock insertion of the top's registers (views, mean over 3,001 registers):
522.1 ps at SS, 395.8 ps at TT, 325.3 ps at FF; mean arrival of ``clk``
497.1, 377.4 and 310.8 ps.

The ECO revision
----------------

.. code-block:: text

   eco          176 registers hung on another leaf, each within 18.2 um of its leaf
   route        violations 6947, 690, 371, 6, 2, 2, 0
   closure      before: SS setup -17.3 ps (8 ends), FF hold +1.3 ps, slew over the limit at 2 pins (SS), 0 (FF)
                setup 1: SS setup +11.4 ps; hold 1: FF hold +3.1 ps; 23 cells swapped
   routed hold  0 endpoints to repair, worst hold 3.1 ps at FF
   FAIL  frozen 5 of 6 items passed
         fail clock_tree: 1 changes: clkbuf_leaf_35_clock_region_north1_out (was BUFx12f_ASAP7_75t_L on
              clkbuf_2_2_0_clock_region_north1_out.Y at 239.544 194.13 MX, is BUFx12f_ASAP7_75t_SL ...)
   FAIL  ir     drop/VDD 2.666 %, drop/VSS 1.8861 % (the tool: rows)
   figures      setup_slack_ns=0.011437 hold_slack_ns=0.00308 clock_skew_ns=0.053322
                port_skew_ns=0.032692 clock_slew_ps=48.414 power_mw=177.69
   change_budget: pass dep_core: 553 of 15359 standard cells changed (0 added, 23 resized, 530 moved), 3.60%, within the 5% budget

The ECO revision fails the ``[frozen]`` table's clock tree on one cell.
The cause is in the closure stage (``flow/lib/closure.tcl``), which the
ECO runs on its routed database as the base does: its hold round slows the
cells of each path under its 3 ps margin and, where none can be slowed,
speeds up the capture clock's last buffer instead. The ECO's route left FF
hold at +1.3 ps (run 33: +1.9 ps, run 34: +2.9 ps; in those runs no swap of
that round was kept), and the round sped up the leaf buffer
``clkbuf_leaf_35_clock_region_north1_out`` from LVT to SLVT, which brought
hold to +3.1 ps. In the base that is part of the tree's closure; in the
ECO the tree is the base's and frozen, and the specification allows no
change to it. Every other group passes, among them electrical, slack,
clocks, DRC and LVS, and so do every own check of the ECO revision (flat
timing func SS setup +11.44 ps, SS hold +24.17 ps, FF hold +3.08 ps;
clock-path slew 64.2 ps at SS, 50.0 ps at TT, 48.9 ps at FF, no pin over;
``ir-feed`` 0.754% and 0.894%). The change budget counts the swapped leaf
buffer among its 23 resized cells.

The fix (commit ``7487c1a``): the closure stage takes no cell that drives a
clock net as a swap candidate when ``CLOSURE_CLOCK_FROZEN=1``, which the
ECO's closure rule sets; the base's closure is unchanged. Run 36
(:doc:`029-eco-frozen-closure`) builds the ECO again with it.

What run 35 decides
-------------------

The global-route repair of ``227a605`` clears the data-slew miss of run 33
from a clean checkout: no pin over at any corner in either revision, and
the base core's sign-off fails only on its pending items and on the two
pending rows that it asks to remove. The ECO revision's closure stage
changed the frozen clock tree on one buffer, which no earlier run had met.
``227a605`` is therefore not named a release.

.. figure:: ../doc/images/dep_core_route_run35.png
   :width: 100%

   The base core of run 35 after routing (``build/dep_core/route.png``).
