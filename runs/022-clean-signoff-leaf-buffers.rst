Run 29: ``make signoff`` from a clean checkout at ``cd4ef5e`` (release 1.1)
===========================================================================

Run 29 is the fifth ``make signoff`` from a clean checkout (after runs 15,
21, 24 and 27), at commit ``cd4ef5e``: the flow of release 1.0 with the core
tree stage of ``38f4acb`` (leaf buffers moved with the tree builder's dummy
loads, slow tree nets split; run 28). Commits after ``38f4acb`` up to
``cd4ef5e`` change records, the README and pending texts only. It ran in a
fresh clone with the locked limits beside it and the defaults (8 threads for
each flow step, 12 for the core's detailed route, up to three steps side by
side), from 05:32 to 09:32 on 28 December 2026 (239 minutes, with the trials
of run 30 on 4 to 10 more threads beside it). It is the first invocation
from a clean checkout that builds the new tree stage at ``make``'s own
thread counts, and its commit is release 1.1.

The summary
-----------

.. code-block:: text

   flow-slice          pass  [56 min] views: wrote build/dep_slice/views/dep_slice.sdc
   flow-core           pass  [100 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flow-eco-slice      pass  [0 min] cp -r build/dep_slice/views build/eco/dep_slice/views
   flow-eco            pass  [48 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice       pass  [30 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [42 min] SIGNOFF FAIL dep_core-base (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [30 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [35 min] SIGNOFF FAIL dep_core-eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   ir-feed             pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   flat-timing         pass  [4 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [9 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.5 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 6 clock pins over the limit
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   ir-feed-eco         pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   eco-flat-timing     pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [9 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   eco-clock-slew      FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 11 clock pins over the limit
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   signoff: FAIL 4 of 26 steps failed

The four failing steps are the two cores' sign-offs and the own clock-path
slew check of both revisions; each fails on items in ``signoff/pending``
only. Against run 27 (release 1.0), both cores' sign-offs no longer fail
the clock group: they fail only the static IR drop (``tool:``) and the
record that waits on it.

The base revision
-----------------

The core's sign-off passes 28 groups, among them the clock group:

.. code-block:: text

   figures: setup_slack_ns=0.014228 hold_slack_ns=0.003399 clock_skew_ns=0.072471
            port_skew_ns=0.020108 clock_slew_ps=33.357 power_mw=176.4 placed_cells=15140
   FAIL  ir     drop/VDD 2.666 % at u_slice0 (60.084, 95.992); drop/VSS 1.8861 % at u_slice1 (176.008, 98.453)
   ERROR record runs/signoff.csv has no row for dep_core-base

The drop analysis gives the figures of runs 23, 24, 27 and 28 to the digit with
signoff 1.6d (the ``tool:`` rows, tried again). The own check ``ir-feed``
stands in and passes: VDD 0.760%, VSS 0.748% (run 27: 0.783% and 0.949%).

The core's stages against run 28 (the same tree stage and placement, at 4
threads for the tree, global and detailed route):

.. code-block:: text

   tree stage      clock: clk, 2912 registers, mean 446.6 ps, 425.2 to 469.3 ps, skew 44.1 ps   (run 28: the same)
   global route    23 cells added, 18 resized, worst setup +6.09 ps   (run 28: the same)
   detailed route  violations 7079, 1083, 736, 12, 1, 1, 0            (run 28: 7080, 1097, 736, 10, 0)
   closure         before: SS setup -4.5 ps (3 ends), FF hold -1.3 ps (1 end), 2 slew pins
                   after:  SS setup +14.2 ps, FF hold +0.5 ps, 0 slew pins   (run 28: +5.6, +0.5)
   routed hold     1 buffer (u_output.east_data[39] scan input, 0.5 ps at FF), 0 routing violations

The detailed route differs from run 28's by its thread count, and the
closure stage then ends 8.7 ps better at SS. The clock-pin slew (33.357 ps),
port skew (20.1 ps) and the own clock-slew check's figures equal run 28's.
Flat timing:

.. code-block:: text

     func   SS     setup       14.23         0.00         0  pass
     func   SS     hold        23.94         0.00         0  pass
     func   FF     hold         3.40         0.00         0  pass
     shift  SS     setup      526.54         0.00         0  pass
     shift  FF     hold         3.40         0.00         0  pass

The own clock-path slew check fails on the pins of run 28:

.. code-block:: text

     mode   corner worst pin worst sink  over
     func   SS         103.8       62.9     6
     func   TT          95.8       41.8    23
     func   FF          93.0       32.0    23
   func SS: slice_trunk_west_repeater/A 103.8 ps, slice_trunk_east_repeater/A 86.4 ps,
            u_bad_map.u_bad_low.u_macro_clock_buffer/Y 83.4 ps, wire7488/A 83.4 ps

Run 30 (:doc:`023-slice-trunk`) works on these pins.

The ECO revision
----------------

.. code-block:: text

   eco: basis pins from 58.58 to 106.97 um, registers within 17.9 um of a leaf
   eco: 731 nets to route again; 14665 nets of the other signals routed again along the base's guides
   route        violations 6608, 542, 307, 15, 0
   closure      before: SS setup -18.9 ps (1 end); after: SS setup +7.3 ps, FF hold +3.6 ps
   routed hold  0 endpoints to repair, worst hold 3.6 ps at FF
   sign-off     29 groups pass, among them frozen and clocks; fails ir (2.666 %, 1.8861 %) and record
   figures      setup_slack_ns=0.007305 hold_slack_ns=0.003561 port_skew_ns=0.024065
                clock_slew_ps=51.229 power_mw=176.41
   change_budget: pass dep_core: 538 of 15140 standard cells changed (0 added, 9 resized, 529 moved), 3.55%, within the 5% budget
   change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget

ECO flat timing passes (func SS setup +7.31 ps, SS hold +23.30 ps, FF hold
+3.56 ps, shift FF hold +3.56 ps); ``ir-feed`` gives 0.759% and 0.749%. The
own clock-path check on the ECO revision (the base's frozen tree) fails on
11 pins at SS (102.4 ps), 24 at TT and 23 at FF; its worst register clock
pin is 67.1 ps at SS, ``u_output.basis_data[78]``, a moved register.

What run 29 decides
-------------------

The tree stage of ``38f4acb`` gives, built by ``make`` from a clean
checkout, what run 28 showed on its trial: the sign-off command's clock
group passes in both revisions (33.357 ps and 51.229 ps against 60 ps at
TT), so both cores now fail only the ``tool:`` drop items and their
records. Release 1.1 is ``cd4ef5e``.

.. figure:: ../doc/images/dep_core_route_run29.png
   :width: 100%

   The core of run 29 after routing (``build/dep_core/route.png``).
