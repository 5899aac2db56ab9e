Run 31: ``make signoff`` from a clean checkout at ``0876ef6`` (release 1.2)
===========================================================================

Run 31 is the sixth ``make signoff`` from a clean checkout (after runs 15,
21, 24, 27 and 29), at commit ``0876ef6``: the flow of release 1.1 with the
core tree stage of run 30's variant 30d (slice trunk in legs of at most
40 um, ``BUFx12f`` at the SRAM clock pins, gate clusters of at most 6 gates
over 30 um, the tree builder's first buffers moved onto their way;
:doc:`023-slice-trunk`). It ran in a fresh clone with the locked limits
beside it and the defaults (8 threads for each flow step, 12 for the core's
detailed route, up to three steps side by side), from 10:58 to 14:55 on
28 December 2026 (237 minutes, with the trials of run 32 on 4 more threads
beside it for the last hour). It is the first invocation from a clean
checkout that builds the tree stage of ``0876ef6``, and its commit is
release 1.2.

The summary
-----------

.. code-block:: text

   flow-slice          pass  [58 min] views: wrote build/dep_slice/views/dep_slice.sdc
   flow-core           pass  [94 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flow-eco-slice      pass  [0 min] cp -r build/dep_slice/views build/eco/dep_slice/views
   flow-eco            pass  [58 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice       pass  [28 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [38 min] SIGNOFF FAIL dep_core-base (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [29 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [27 min] SIGNOFF FAIL dep_core-eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   ir-feed             pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   flat-timing         pass  [4 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [10 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.5 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 1 clock pins over the limit
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [2 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   ir-feed-eco         pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   eco-flat-timing     pass  [2 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [5 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   eco-clock-slew      FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 1 clock pins over the limit
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   signoff: FAIL 4 of 26 steps failed

The same four steps fail as in run 29, each on items in ``signoff/pending``
only: both cores' sign-offs (the static IR drop, ``tool:``, and the record
that waits on it) and the own clock-path slew check of both revisions, now
on 1, 5 and 4 pins in place of 6, 23 and 23.

The base revision
-----------------

.. code-block:: text

   figures: setup_slack_ns=0.005866 hold_slack_ns=0.004685 clock_skew_ns=0.048891
            port_skew_ns=0.027830 clock_slew_ps=31.578 power_mw=176.92
   FAIL  ir     drop/VDD 2.666 % at u_slice0 (60.084, 95.992); drop/VSS 1.8861 % at u_slice1 (176.008, 98.453)

The drop analysis (signoff 1.6d) gives the figures of runs 23 to 29 to the
digit, tried again (the ``tool:`` rows). The own check ``ir-feed`` stands in
and passes.

The core's stages give run 30d's figures (the same flow and placement; run
30d ran the tree and global route on 4 threads and the detailed route on 6):

.. code-block:: text

   tree stage      clock: clk, 2912 registers, mean 470.7 ps, 446.5 to 493.7 ps, skew 47.2 ps
   global route    grt_hold: before: worst setup -26.12 ps; after setup repair +10.15 ps
                   71 cells added, 18 resized; after: worst hold 10.04 ps, worst setup -9.40 ps
   detailed route  violations 6548, 1137, 883, 31, 1, 1, 0
   closure         before: SS setup +3.3 ps, FF hold +6.3 ps, 6 slew pins at SS
                   after:  SS setup +5.9 ps, FF hold +4.7 ps, 0 slew pins
   routed hold     0 endpoints to repair, worst hold 4.7 ps at FF

Flat timing (func SS setup +5.87 ps, SS hold +23.45 ps, FF hold +4.68 ps;
shift SS setup +574.03 ps, FF hold +4.68 ps) and the sign-off command agree
to the hundredth of a picosecond. The own clock-path slew check:

.. code-block:: text

     mode   corner worst pin worst sink  over
     func   SS          80.3       35.7     1
     func   TT          77.2       31.6     5
     func   FF          76.4       30.2     4
   func SS: wire7490/A 80.3 ps
   func TT: wire7490/A 77.2 ps, wire7477/A 66.3 ps, clock_gate_root/A 66.0 ps

These are the pins of run 30d, to the tenth of a picosecond: the
repeaters that ``repair_clock_nets`` puts on the long wires from the
clock's root and delay line to the branch heads. Run 32
(:doc:`025-distribution-repeaters`) works on them.

The ECO revision
----------------

.. code-block:: text

   eco: basis pins from 58.58 to 106.97 um, registers within 17.9 um of a leaf
   route        violations 6951, 608, 359, 11, 0
   closure      before: SS setup +4.3 ps, FF hold -1.4 ps (1 end); after: SS setup +13.0 ps, FF hold +0.3 ps
   routed hold  0 routing violations after detailed routing
   sign-off     29 groups pass, among them frozen and clocks; fails ir (2.666 %, 1.8861 %) and record
   figures      setup_slack_ns=0.013039 hold_slack_ns=0.004332 port_skew_ns=0.036436
                clock_slew_ps=34.119 power_mw=176.94
   change_budget: pass dep_core: 543 of 15270 standard cells changed (1 added, 11 resized, 531 moved), 3.56%, within the 5% budget
   change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget

ECO flat timing passes (func SS setup +13.04 ps, SS hold +23.46 ps, FF hold
+4.33 ps). The own clock-path check on the ECO revision (the base's frozen
tree) fails on 1 pin at SS (81.7 ps, ``wire7490/A``), 5 at TT and 4 at FF,
the base's pins; its worst register clock pin is 38.8 ps at SS (run 29:
11, 24 and 23 pins, and 67.1 ps at a register). The port skew is 36.4 ps
against 45 ps (run 29: 24.1 ps).

What run 31 decides
-------------------

The tree stage of ``0876ef6``, built by ``make`` from a clean checkout at
its own thread counts, gives what run 30d showed on its trial, in both
revisions: the sign-off command passes every group but the ``tool:`` drop
and the record, and the own clock-path check is down to three repeaters
(1, 5 and 4 pins). Release 1.2 is ``0876ef6``; release 1.1 (``cd4ef5e``,
run 29) stays as recorded.

.. figure:: ../doc/images/dep_core_route_run31.png
   :width: 100%

   The core of run 31 after routing (``build/dep_core/route.png``).
