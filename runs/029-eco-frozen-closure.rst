Run 36: the ECO revision again, with the frozen tree kept by the closure
========================================================================

Run 35 (:doc:`028-clean-signoff-grt-margin`, ``make signoff`` from a clean
checkout of ``227a605``) failed the ECO core's ``[frozen]`` clock tree on one
leaf buffer that the closure stage's hold round had swapped from LVT to
SLVT. Commit ``7487c1a`` makes the closure leave every cell that drives a
clock net alone when ``CLOSURE_CLOCK_FROZEN=1``, which the ECO's closure
rule sets (plan, I/O ECO).

How it ran
----------

``make signoff`` at ``7487c1a`` in run 35's clone, on 29 December 2026 from
00:31 to 01:27 (56 minutes), with run 35's build kept: every file in the
build was given one time stamp after the checkout's, and the ECO core's
files from the closure stage on were deleted, so that ``make`` built again
only the ECO core's closure, routed hold, final report, GDS and views. The
slices and the base core are run 35's databases; the sign-off command and
every own check ran again on all four level configurations. This is not a
run from a clean checkout: the base core was not built again. The commit
changes the base's closure only by the branch that ``CLOSURE_CLOCK_FROZEN``
turns on, which the base does not set.

The summary
-----------

.. code-block:: text

   signoff-slice       pass  [20 min] SIGNOFF PASS dep_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-core        FAIL  [31 min] SIGNOFF FAIL dep_core-base (not signed off): 27 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   signoff-slice-eco   pass  [20 min] SIGNOFF PASS dep_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff-core-eco    FAIL  [29 min] SIGNOFF FAIL dep_core-eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults
   eco-budget          pass  [0 min] change_budget: pass dep_slice: 0 of 32389 standard cells changed (0 added, 0 resized, 0 moved), 0.00%, within the 2% budget
   (every own check of both revisions passes, as in run 35)
   signoff: FAIL 2 of 26 steps failed

The base core's sign-off is run 35's to the digit: its electrical group
fails only on the two pending rows of run 33's data-slew miss, which
``7487c1a`` still held (the commit that records this run removes them), and
its other failures are the pending drop and record. With those two rows
removed from signoff/pending, the electrical group on the same base
database passes (``signoff run signoff/dep_core.toml --only electrical``,
its own ``--out``, 01:35):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 43 s

The ECO revision
----------------

.. code-block:: text

   closure      before: SS setup -17.3 ps (8 ends), FF hold +1.3 ps, slew over the limit at 2 pins (SS), 0 (FF)
                closure: clock tree frozen, no clock cell is swapped
                after:  SS setup +11.4 ps, FF hold +1.3 ps, 0 and 0 pins; 22 cells swapped
   routed hold  u_output.east_data[39]$_DFF_P_/SI hold 1.3 ps, setup 677.4 ps, 1 buffers
                1 buffers added, 180 fill and decap cells removed around them; 0 routing violations
   PASS  frozen (6 of 6), electrical, slack, clocks, drc, lvs and the rest: 29 groups
   FAIL  ir     drop/VDD 2.666 %, drop/VSS 1.8861 % (the tool: rows)
   ERROR record runs/signoff.csv has no row for dep_core-eco
   figures      setup_slack_ns=0.011437 hold_slack_ns=0.005325 clock_skew_ns=0.053322
                port_skew_ns=0.032684 clock_slew_ps=48.414 power_mw=177.68
   change_budget: pass dep_core: 553 of 15359 standard cells changed (1 added, 22 resized, 530 moved), 3.60%, within the 5% budget

The closure's hold round found no data cell to slow and, with the tree
frozen, swapped nothing; the routed hold stage put one BUFx2 at the scan
input that was 1.3 ps above zero, under its 3 ps margin, as in run 33. Hold
is now +5.33 ps at FF (run 35's swap: +3.08 ps). The ECO revision thus fails
only on its pending items, the ``tool:`` drop and the record.

The worst data pin of the ECO revision reads 315.6 ps at FF
(``u_ref_log.entries[11].high_value[6]$_DFF_P_/D``) against 320 ps; the
ECO routes every signal net again (base: 290.2 ps on the same net). The ECO
stage's route does not repeat the global-route repair of the base, so this
net has 4.4 ps left in this revision.

Own checks of the ECO revision: flat timing passes (func SS setup
+11.44 ps, SS hold +24.17 ps, FF hold +5.33 ps; shift SS setup +593.85 ps,
FF hold +5.33 ps); clock-path slew passes (64.2 ps at SS, 50.0 ps at TT,
48.9 ps at FF; no pin over); ``ir-feed`` 0.754% and 0.894%; scan shift,
port check, netlist simulation and SLVT share pass. Insertion in the ECO's
views: mean 525.5 ps at SS, 398.1 ps at TT, 327.1 ps at FF; mean arrival of
``clk`` 500.4, 379.7 and 312.6 ps.

What run 36 decides
-------------------

With the fix, both revisions fail only on items in signoff/pending: the
drop (``tool:``) and the record, the base core also on the two rows that
this record's commit removes. This rests on run 35's clean build of the
slices and the base and on this run's ECO stage; no ``make signoff`` from a
clean checkout has built the commit yet (about three hours here), so it is
not named a release.
