Run 34: slew repair at global route with a 10% margin
=====================================================

Run 33 (``make signoff`` from a clean checkout of ``f909562``) failed the
core's sign-off, besides the pending drop and record, on its electrical
group: 8 register data pins over the 320 ps slew limit at FF, in both
modes. Run 32's variant 32b, the same flow on the same placement, had left
18 such pins after its closure stage. Run 34 finds the cause on run 32's
databases and tries the fix on them.

Every step below ran on 28 December 2026, from 17:15, beside run 33, in a
clone of ``f909562`` with the changed files copied in, from run 32's build
(variant 32b) up to the output of the flow's own global route
(``5_1_grt_flow.odb``). The global-route repair session and the detailed
route ran on 4 threads (``NUM_CORES=4 CORE_ROUTE_CORES=4``), the stages
after it at ``make``'s defaults for those stages. The flow files are those
of the commit that this record comes with.

The cause
---------

The sign-off command's electrical group on run 33:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 8 pins over; worst u_ref_log.entries[4].high_value[11]$_DFF_P_/D 0.3258 ns (at most 0.32),
              u_ref_log.entries[5].high_value[11]$_DFF_P_/D 0.3256 ns (at most 0.32)
         fail slew/shift/FF: the same 8 pins

A session on run 32's ``6_final.odb`` at FF (its extracted SPEF) listed its
18 pins: the data inputs of the reference log's ``high_value[11]`` (8 pins)
and ``high_value[6]`` (10 pins) registers. Each of the two nets feeds the
bit's low and high value in all 16 entries of the log, 32 register inputs,
and 4 logic inputs. Net ``net5640`` (``high_value[11]``
and ``low_value[11]``):

.. code-block:: text

   driver place5641 (BUFx5, SLVT) at (161.0, 201.2) um, 18.7 ps at its output
   4 logic loads beside it; 32 register inputs at x = 204 to 216 um, y = 198 to 223 um
   routed length 128 um, 113 um of it on M2 and M3
   slew at the register inputs:   routed  SS up to 318.5 ps, FF 250.0 to 325.0 ps
                                  global route (new session on 5_1_grt.odb)  FF 264.3 to 302.7 ps

The slew comes from the wire, not from the driver: 50 um from its driver,
the cluster of 32 inputs is fed over M2 and M3, and the closure stage's
stronger drivers (it took the SS misses from 31 to 0) moved the FF pins
little (23 to 18). Global route read this net about 7% under what routing
gave (302.7 against 325.0 ps at FF), and the global-route repair session
(``flow/dep_core/grt_hold.tcl``), whose ``repair_design`` mends only the
nets over their limit, left it with 17 ps to spare.

The change
----------

``flow/dep_core/grt_hold.tcl`` and ``Makefile``: ``repair_design`` in the
global-route repair session takes ``-slew_margin $GRT_SLEW_MARGIN``, and the
core's build sets ``GRT_SLEW_MARGIN=10``: every net within 10% of its slew
limit at global route (288 ps on a register's data pin) is buffered or its
driver sized before detailed routing, which covers the 7% that routing
added here with some room.

Run 34 on run 32's global route
-------------------------------

.. code-block:: text

   grt_hold: before: worst hold 5.15 ps, 7 endpoints under the 10 ps margin; worst setup -41.28 ps; 4 pins over their slew limit
   repair_design (10% margin): found 15 slew violations, resized 3 instances, inserted 22 buffers in 15 nets
   grt_hold: after setup repair: worst setup 10.30 ps, 0 pins over their slew limit
   grt_hold: 60 cells added, 34 resized        (run 32b: 42 added, 32 resized)
   grt_hold: after: worst hold 10.07 ps, worst setup 9.67 ps   (run 32b: 10.07, 10.13)

   detailed route  violations 6668, 1108, 845, 24, 2, 2, 0
   closure         before: SS setup +2.4 ps, FF hold +2.7 ps, slew over the limit at 3 pins (SS), 0 (FF)
                   after:  SS setup +12.0 ps, FF hold +4.5 ps, slew over the limit at 0 pins (SS), 0 (FF)
                   (run 32b after: +16.5 ps, +3.8 ps, 0 and 18 pins; run 33 after: +16.5 ps, +4.0 ps, 0 and 8 pins)
   routed hold     0 endpoints to repair, worst hold 4.5 ps at FF
   SLVT            860 of 107,051 standard cells (0.8%)

On the routed core, ``net5640``'s registers hang behind a ``BUFx16f``
repeater that the repair put near them (142.9 ps at FF), and the
``high_value[6]`` net, driven by a ``BUFx5`` (LVT), reads 290.0 ps at FF,
the core's pin nearest its slew limit (30 ps under it).

The core was written to GDS and views and judged by the own clock-path
check, the sign-off command's electrical, slack, clocks and routing groups
(``--only electrical,slack,clocks,routing`` with its own ``--out``) and flat
timing:

.. code-block:: text

   clock_slew: summary (ps)
     mode   corner worst pin worst sink  over
     func   SS          54.6       38.4     0
     func   TT          50.0       33.0     0
     func   FF          49.0       31.1     0
   clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.011953 hold_slack_ns=0.004516 clock_skew_ns=0.046130
            port_skew_ns=0.022181 clock_slew_ps=33.002 router_violations=0

   flat timing  func SS setup +11.95 ps, SS hold +25.12 ps, FF hold +4.52 ps; shift SS setup +593.07 ps, FF hold +4.52 ps: PASS

The ECO revision was built on it (``make eco-core eco-views``, routes on
4 threads) and judged the same way (``--only electrical,slack,clocks,routing``
on the ECO configuration, ``make eco-clock-slew``):

.. code-block:: text

   closure      before: SS setup +2.2 ps, FF hold +2.9 ps, slew over the limit at 0 pins (SS), 0 (FF)
                after:  SS setup +10.8 ps, FF hold +2.9 ps
   routed hold  1 endpoint to repair (2.9 ps at FF), 1 buffer
   PASS  electrical, slack, clocks, routing
   figures: setup_slack_ns=0.010806 hold_slack_ns=0.004394 clock_skew_ns=0.053933
            port_skew_ns=0.035028 clock_slew_ps=48.554 router_violations=0
   clock_slew: PASS (64.3 ps at SS, 49.7 ps at TT, 48.7 ps at FF; worst register
               clock pin u_output.basis_data[78], 64.3 ps at SS)

Not run on run 34: the sign-off command's other groups (among them DRC,
LVS, power and the drop), scan shift, the netlist simulation, ECO flat
timing and the change budget. The detailed route ran on 4 threads, not ``make``'s 12, so a
``make signoff`` from a clean checkout of the commit routes differently; the
next step is that run.

.. figure:: ../doc/images/dep_core_route_run34.png
   :width: 100%

   The core of run 34 after routing (``build/dep_core/route.png``).
