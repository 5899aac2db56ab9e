Run 33: ``make signoff`` from a clean checkout at ``f909562``
=============================================================

Run 33 is the seventh ``make signoff`` from a clean checkout (after runs 15,
21, 24, 27, 29 and 31), at commit ``f909562``: the flow of release 1.2 with
the tree stage of run 32's variant 32b (repeaters in legs of at most 50 um on
the distribution's wires, the clock gates moved to their registers before
clustering; :doc:`025-distribution-repeaters`). It ran in a fresh clone with
the locked limits beside it and the defaults (8 threads for each flow step,
12 for the core's detailed route, up to three steps side by side), from
17:01 to 20:33 on 28 December 2026 (212 minutes, with the trials of run 34
on 4 more threads beside it).

The summary
-----------

.. code-block:: text

   flow-slice          pass  [49 min] views: wrote build/dep_slice/views/dep_slice.sdc
   flow-core           pass  [81 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   flow-eco-slice      pass  [0 min] cp -r build/dep_slice/views build/eco/dep_slice/views
   flow-eco            pass  [54 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   signoff-slice       pass  [26 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [34 min] SIGNOFF FAIL dep_core-base (not signed off): 27 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [26 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [28 min] SIGNOFF FAIL dep_core-eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   ir-feed             pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   flat-timing         pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   scan-shift-slice    pass  [1 min] scan_shift: PASS dep_slice: 4 chains of 682 to 682 flops traced and shifted
   scan-shift-core     pass  [6 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   clock-slew-slice    n/a   [1 min] clock_slew: N/A dep_slice: no clock-path slew limit to check; worst clock-pin slew 64.5 ps at u_coef.u_macro/clk (func, SS), for information
   clock-slew-core     pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   layout-slice        pass  [0 min] layout: PASS dep_slice: all checks passed / check: all passed
   layout-core         pass  [0 min] layout: PASS dep_core: all checks passed / check: all passed
   xsim-final          pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   vt-share-final      pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   ir-feed-eco         pass  [0 min] ir_feed: PASS 2 nets within 1.4% with the feed of the slices added
   eco-flat-timing     pass  [3 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-scan-shift      pass  [8 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted
   eco-clock-slew      pass  [1 min] clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   signoff: FAIL 2 of 26 steps failed

Two steps fail, both cores' sign-offs. The own clock-path check passes in
both revisions from a clean checkout for the first time (run 31: 1, 5 and 4
pins over in each). The ECO core fails only on its pending items, the
``tool:`` drop and the record. The base core fails on them and on one item
that is not pending: data slew at FF.

The base revision
-----------------

.. code-block:: text

   figures: setup_slack_ns=0.016546 hold_slack_ns=0.003966 clock_skew_ns=0.045631
            port_skew_ns=0.021928 clock_slew_ps=32.179 power_mw=177.67
   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 8 pins over; worst u_ref_log.entries[4].high_value[11]$_DFF_P_/D 0.3258 ns (at most 0.32),
              u_ref_log.entries[5].high_value[11]$_DFF_P_/D 0.3256 ns (at most 0.32)
         fail slew/shift/FF: the same 8 pins
   FAIL  ir     drop/VDD 2.666 % at u_slice0 (60.084, 95.992); drop/VSS 1.8861 % at u_slice1 (176.008, 98.453)

The drop analysis (signoff 1.6d) gives the figures of runs 23 to 31 to the
digit, tried again (the ``tool:`` rows). The own check ``ir-feed`` stands in
and passes: 0.754% on VDD, 0.896% on VSS, within 1.4%.

The core's stages give run 32b's figures up to global route (the same flow
and placement; run 32b ran the tree and global route on 4 threads):

.. code-block:: text

   tree stage      clock: 19 repeaters on the long wires of the distribution
                   clock: clk, 2912 registers, mean 539.4 ps, 507.3 to 566.6 ps, skew 59.3 ps
                   clock: west port registers, 100, mean 538.5 ps; east port registers, 176, mean 541.4 ps
   global route    grt_hold: before: worst setup -41.28 ps; after setup repair +10.30 ps
                   42 cells added, 32 resized; after: worst hold 10.07 ps, worst setup 10.13 ps
   detailed route  violations 6787, 1054, 878, 10, 2, 2, 0
   closure         before: SS setup -0.7 ps (1 end), FF hold +2.3 ps, slew over the limit at 33 pins (SS), 24 (FF)
                   after:  SS setup +16.5 ps, FF hold +4.0 ps, slew over the limit at 0 pins (SS), 8 (FF)
   routed hold     0 endpoints to repair, worst hold 4.0 ps at FF
   SLVT            857 of 107,023 standard cells (0.8%)

The closure's 8 FF pins are the ones that the electrical group fails: the
data inputs of the reference log's ``high_value[11]`` registers, on a net of
32 register inputs 50 um from its driver, routed over M2 and M3. Run 34
(:doc:`027-grt-slew-margin`) finds the cause and the fix.

Flat timing (func SS setup +16.59 ps, SS hold +25.13 ps, FF hold +3.97 ps;
shift SS setup +593.58 ps, FF hold +3.97 ps) and the sign-off command agree
to the hundredth of a picosecond. The own clock-path slew check:

.. code-block:: text

     mode   corner worst pin worst sink  over
     func   SS          54.1       37.1     0
     func   TT          49.7       32.2     0
     func   FF          48.7       30.7     0

Clock insertion of the top's registers (views, mean over 3,001 registers):
521.8 ps at SS, 395.5 ps at TT, 325.1 ps at FF (run 31: 459.3, 350.1 and
290.1 ps); mean arrival of ``clk`` 496.8, 377.2 and 310.6 ps.

The ECO revision
----------------

.. code-block:: text

   eco: basis pins from 58.58 to 106.97 um, registers within 17.9 um of a leaf
   route        violations 6991, 628, 402, 14, 0, 1, 1, 1, 0
   closure      before: SS setup -6.4 ps (1 end), FF hold +1.9 ps, slew over the limit at 0 pins (SS), 0 (FF)
                after:  SS setup +12.7 ps, FF hold +1.9 ps, 0 and 0 pins
   routed hold  1 endpoint to repair (u_output.east_data[39]$_DFF_P_/SI, 1.9 ps), 1 buffer; 0 routing violations
   sign-off     29 groups pass, among them frozen, electrical and clocks; fails ir (2.666 %, 1.8861 %) and record
   figures      setup_slack_ns=0.012701 hold_slack_ns=0.005145 clock_skew_ns=0.053107
                port_skew_ns=0.032555 clock_slew_ps=49.615 power_mw=177.69
   change_budget: pass dep_core: 541 of 15341 standard cells changed (1 added, 10 resized, 530 moved), 3.53%, within the 5% budget
   change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget

In the ECO revision the closure found no pin over the slew limit at either
corner before its swaps, and the electrical group passes; why the ECO's
route leaves the reference log's nets under the limit was not looked into.
ECO flat timing passes (func SS setup +12.70 ps, SS hold +23.06 ps, FF hold
+5.14 ps). The own clock-path check on the ECO revision (the base's frozen
tree) passes: the worst pin reads 64.5 ps at SS, 49.7 ps at TT and 48.7 ps
at FF. The worst register clock pin is ``u_output.basis_data[78]``, one of
the basis registers that the ECO moved onto an existing leaf of the east
strip: 64.5 ps at SS against the 78 ps limit and 49.6 ps at TT against
60 ps (the sign-off command's clock-pin slew, 49.615 ps; base 32.179 ps).
``ir-feed`` on the ECO: 0.754% and 0.894%. The port skew is 32.6 ps
against 45 ps (run 31: 36.4 ps).

What run 33 decides
-------------------

The tree stage of ``1b32f11``, built by ``make`` from a clean checkout at
its own thread counts, repeats run 32b to the tenth of a picosecond up to
global route, and its own clock-path check passes in both revisions. The
base core then misses the data-pin slew limit at FF on 8 pins by up to
5.8 ps, which release 1.2 (run 31) met. ``f909562`` is therefore not named
a release: release 1.2 (``0876ef6``, run 31) stays, with its own clock-path
misses, until a clean run of the flow with run 34's fix passes.

.. figure:: ../doc/images/dep_core_route_run33.png
   :width: 100%

   The core of run 33 after routing (``build/dep_core/route.png``).
