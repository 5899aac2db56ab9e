Run 38: ``make signoff`` from a clean checkout at ``230d211``, release 1.3
=========================================================================

Run 38 is the ninth ``make signoff`` from a clean checkout (after runs 15,
21, 24, 27, 29, 31, 33 and 35), at commit ``230d211``: the flow of run 35
(:doc:`028-clean-signoff-grt-margin`) with the ECO's closure kept off the
frozen clock tree (``7487c1a``; :doc:`029-eco-frozen-closure`), and the two
pending rows of run 33's data-slew miss removed. It ran in a fresh clone in
an empty build folder, with the locked limits beside it and the defaults (8
threads for each flow step, 12 for the core's detailed route, up to three
steps side by side), on 29 December 2026 from 03:26 to 07:03 (217
minutes, alone on the machine). Its result makes ``230d211`` release 1.3.

The summary
-----------

.. code-block:: text

   flow-slice          pass  [54 min] views: wrote build/dep_slice/views/dep_slice.sdc
   flow-core           pass  [85 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flow-eco-slice      pass  [0 min] cp -r build/dep_slice/views build/eco/dep_slice/views
   flow-eco            pass  [51 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice       pass  [25 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [32 min] SIGNOFF FAIL dep_core-base (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [25 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [26 min] SIGNOFF FAIL dep_core-eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   ir-feed             pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   flat-timing         pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [8 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.5 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   ir-feed-eco         pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   eco-flat-timing     pass  [2 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [6 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   eco-clock-slew      pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   signoff: FAIL 2 of 26 steps failed

Both slices are signed off. Both cores' sign-offs fail on their items in
signoff/pending alone: the static drop (``tool:``) and the record that
waits on it. Every own check passes in both revisions.

Repeatability
-------------

Run 38's slice and base core are run 35's, byte for byte: the routed
slice's and the base core's ``6_final.def`` have the same MD5 sums as run
35's (``6180425e...`` and ``648bb019...``), and the base core's stage
figures below are run 35's to the tenth of a picosecond. The ECO core's
``6_final.def`` equals that of run 36 (``b90b499b...``), which built the
ECO from its closure stage on at ``7487c1a``. The GDS files differ only as
their time stamps do. The layout picture of the base is therefore run 35's
(``dep_core_route_run35.png``, the same file to the byte as run 38's
``route.png``); the ECO revision's picture,
``dep_core_eco_route_run38.png``, was drawn from run 38's ECO database by
``flow/lib/image.tcl``.

The base revision
-----------------

.. code-block:: text

   figures: setup_slack_ns=0.01519 hold_slack_ns=0.003178 clock_skew_ns=0.046134
            port_skew_ns=0.022258 clock_slew_ps=33.014 power_mw=177.67
   PASS  electrical   13 of 13 items passed
   FAIL  ir           drop/VDD 2.666 % (at most 1.4), 18.7 mV at u_slice0 (60.084, 95.992)
                      drop/VSS 1.8861 % (at most 1.4), 13.2 mV at u_slice1 (176.008, 98.453)
   ERROR record       runs/signoff.csv has no row for dep_core-base
   SIGNOFF FAIL dep_core-base (not signed off): 28 passed; failed: ir, record

The electrical group passes 13 of 13 with run 33's rows gone (run 35 failed
it only on them). Slack by mode and corner, from the report: func SS setup
+15.19 ps, SS hold +25.12 ps, TT hold +11.70 ps, FF hold +3.18 ps; shift
SS setup +593.08 ps, FF hold +3.18 ps. The drop analysis (signoff 1.6d)
gives the figures of runs 23 to 36 to the digit, tried again (the
``tool:`` rows); ``ir-feed`` stands in and passes:

.. code-block:: text

     net   feed, even  feed, bound  core cells  sum, even  sum, bound  limit
     VDD       0.102%       0.254%      0.501%     0.603%      0.755%   1.4%
     VSS       0.117%       0.291%      0.605%     0.722%      0.896%   1.4%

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
                14728 nets of the other signals routed again along the base's guides; 0 routing violations
   closure      before: SS setup -17.3 ps (8 ends), FF hold +1.3 ps, slew over the limit at 2 pins (SS), 0 (FF)
                closure: clock tree frozen, no clock cell is swapped
                after:  SS setup +11.4 ps, FF hold +1.3 ps, 0 and 0 pins; 22 cells swapped
   routed hold  u_output.east_data[39]$_DFF_P_/SI hold 1.3 ps, setup 677.4 ps, 1 buffers
                1 buffers added, 180 fill and decap cells removed around them; 0 routing violations
   PASS  frozen (6 of 6), electrical (13 of 13), slack, clocks, drc, lvs and the rest: 29 groups
   FAIL  ir     drop/VDD 2.666 %, drop/VSS 1.8861 % (the tool: rows)
   ERROR record runs/signoff.csv has no row for dep_core-eco
   figures      setup_slack_ns=0.011437 hold_slack_ns=0.005325 clock_skew_ns=0.053322
                port_skew_ns=0.032684 clock_slew_ps=48.414 power_mw=177.68
   slew         worst data pin u_ref_log.entries[11].high_value[6]$_DFF_P_/D: 310.7 ps SS, 305.6 TT, 315.6 FF
   change_budget: pass dep_core: 553 of 15359 standard cells changed (1 added, 22 resized, 530 moved), 3.60%, within the 5% budget
   change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget

Own checks of the ECO revision: flat timing passes (func SS setup
+11.44 ps, SS hold +24.17 ps, FF hold +5.33 ps; shift SS setup +593.85 ps,
FF hold +5.33 ps); clock-path slew passes (64.2 ps at SS, 50.0 ps at TT,
48.9 ps at FF; no pin over); ``ir-feed`` 0.754% and 0.894%; scan shift (20 chains of 86
to 964 flops), port check (276 port registers, the farthest 3.5 um from its
pin), netlist simulation and SLVT share (1.91% at most) pass. Insertion in
the ECO's views: mean 525.5 ps at SS, 398.1 ps at TT, 327.1 ps at FF; mean
arrival of ``clk`` 500.4, 379.7 and 312.6 ps.

What run 38 decides
-------------------

``230d211`` is release 1.3: from a clean checkout it builds both levels of
both revisions to GDS with their hand-off views, both slices are signed off,
and both cores fail only on their pending items, the ``tool:`` drop and the
record, with every own check passing. Against release 1.2 (run 31) the own
clock-path check now passes in both revisions, and setup at SS is +15.19 ps
in the base (release 1.2: +5.87 ps) and +11.44 ps in the ECO revision
(+13.04 ps). The ECO revision's worst data pin has 4.4 ps left
against the 320 ps limit at FF (315.6 ps), which stays listed as a
weakness. What stays open is the core's static drop, a fault of the command's
analysis that the own check ``ir-feed`` stands in for, and the records that
wait on it.
