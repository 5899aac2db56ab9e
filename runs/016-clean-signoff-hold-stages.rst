Run 21: ``make signoff`` from a clean checkout with the hold stages
===================================================================

Run 21 is the second ``make signoff`` from a clean checkout (after run 15),
at commit ``75ac5cd``: the flow with the hold repair at global route in a
session of its own and the routed hold stage (runs 17 to 20), and the I/O ECO
with the tree's spacing rule taken off. It ran in a fresh clone, with the
default settings (8 threads for each flow step, up to three steps side by
side), from 06:02.

The base revision
-----------------

.. code-block:: text

   flow-slice          pass  [85 min] views: wrote build/dep_slice/views/dep_slice.sdc
   signoff-slice       pass  [32 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   flow-core           pass  [144 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-core        FAIL  [99 min] SIGNOFF FAIL dep_core-base (not signed off): 27 passed; failed: ir, clocks, record; not applicable: frozen, antenna, rebuilt, faults
   ir-feed             FAIL  [0 min] ir_feed: FAIL 2 problems on 2 nets
   flat-timing         pass  [5 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [8 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.5 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 58 clock pins over the limit
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%

The slice's timing views are those of run 15 to the byte, and it passes the
sign-off with the release bars again.

The core's hold stage at global route gave run 19's figures (worst hold
-2.40 ps and 70 endpoints under the 10 ps margin before, 78 buffers, +10.08 ps
after), the detailed route ended with no violation in 103 minutes, and the
closure stage ended at +5.9 ps of setup at SS and +5.2 ps of hold at FF with
no slew miss; the routed hold stage found nothing within its margin and
passed the database on. The final database is run 19's to the byte
(``6_final.odb``, with 6 threads there), so run 19's figures stand for the
committed flow.

The sign-off command with the release bars passes 27 groups: setup +7.296 ps
at SS, hold +3.557 ps at FF, data slew, port skew (33.6 ps against 45 ps),
equivalence with the RTL, gate simulation, mutants, DRC, LVS, routing and
power (176.5 mW at TT). It fails only on its three open items:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 84.952 ps (at most 60), u_ref_log.entries[1].high_value[18]$_DFF_P_/CLK; 101 of 3001 pins over
   FAIL  ir       drop/VSS: 3.9563 % (at most 1.4), 27.7 mV at u_slice3 (416.392, 98.453)
                  drop/VDD: 3.5707 % (at most 1.4), 25 mV at u_slice0 (60.084, 95.992)
   FAIL  record   runs/signoff.csv has no row for dep_core-base

Under the release bars an open item fails its run, so these appear as
failures although each is in ``signoff/pending``. The own check that stands
in for the drop analysis fails as on run 15, on this grid:

.. code-block:: text

   ir_feed: FAIL VDD 1.454% over 1.4% (feed 0.755% + core cells 0.699%)
   ir_feed: FAIL VSS 2.075% over 1.4% (feed 1.265% + core cells 0.810%)

Runs 22 and 23 (:doc:`015-core-grid`) change the grid for this, after run
21's commit.

Flat timing: func SS setup +7.26 ps, SS hold +24.20 ps, FF hold +3.56 ps;
shift FF hold +6.20 ps. The hold miss of run 15 (-4.45 ps at FF) is closed in
both sign-off and flat timing.

The ECO revision
----------------

.. code-block:: text

   flow-eco            pass  [42 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice-eco   pass  [34 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   eco-flat-timing     pass  [4 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [7 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   eco-clock-slew      FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 58 clock pins over the limit
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%

The ECO stage moved the 176 basis ports and the 534 cells behind them, and
routed 737 nets again with no violation, as on run 19's base. Its flat timing
with the ECO's budgets: func SS setup +7.30 ps, FF hold +4.00 ps, shift FF
hold +4.00 ps. The ECO slice passes its sign-off with the release bars and
its ``[frozen]`` table.

The ECO core's sign-off (``signoff/dep_core_eco.toml`` with the release
bars) had judged 24 groups when this record was written: slack (39 of 39
items), electrical, equivalence, LVS, routing, bench, coverage, power, grid,
placement, crossings, sdc and the rest pass; clocks and ir fail on their
pending items (the base's figures); and ``[frozen]`` failed one item:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
         fail listed: 1 frozen.except names that match no change: balance_clock_buffer_*

The balance buffers of the tree changed in run 13, on run 10's base; on this
base no ECO change touches one, and the command fails an exception that
matches nothing. The name is taken out of ``frozen.except`` (``46835e2``),
and ``signoff run signoff/dep_core_eco.toml --only frozen`` on run 21's ECO
then passes 6 of 6 items (181 clock-tree changes allowed). Gate simulation,
the RTL comparison, mutants, DRC, levels and goals of the ECO core, the
change budget and the ECO's drop check had not ended when the run was
stopped at the end of the working session, so their rows are missing.

The stage hangs each moved register on the nearest existing leaf of the east
strip: 20, 26, 26, 26, 26, 26 and 4 registers on leaves 20 to 14, and 22 on
``net7480``, the output of ``max_length7481`` (a BUFx12f that the flow's
repair put on leaf 20's net for its length), which already drove four spare
registers and leaf 20's own next buffer. It is part of leaf 20's tree, and
these registers meet the ECO's timing in sign-off and flat timing; their
clock pins are among those that the clock-pin slew item counts.
