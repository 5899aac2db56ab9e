Run 11: routed repair of the core's clock wires, not taken
==========================================================

Run 11 was the third attempt on the core's clock-pin slew, after the stock
tree of run 7 and the designed tree of run 10. It started from the routed
core of run 10 (``5_3_fillcell.odb``, before the closure swaps) and added two
routed stages, which ``make CORE_CLOCK_REPAIR=1`` runs:
``flow/dep_core/clock_wires.tcl`` with ``clock_wires_apply.tcl`` (plan, Routed
clock wires), and ``flow/dep_core/hold_buffers.tcl``. It ran on 8 threads
beside another routing job. It fixed the slew and lost hold, and the hold
repair's routing did not converge, so run 10 stays the base.

Cause
-----

On run 10 the slew at the clock pins came from the wires. The tree builder's
level nets in the north region above slice 1 each drove 8 to 15 leaf buffers
over about 80 um of M4 and M5. The head switched in 39 ps, and its farthest
loads saw 103 ps at TT. The leaf nets lay on M2 and M3. This record first
gave the missing clock layer range as the reason (the flow's floorplan step
sets a range for signal nets only); run 14 showed that to be wrong. The global
router applies a clock layer range only to clock nets that drive no register,
so the leaf nets take the signal range (M2 to M7) either way: run 10's tree
routed with ``set_routing_layers -clock M4-M7`` gave the same global route,
and the 273 leaf nets of run 11, routed again after the platform's range was
read, still lie mostly on M2 and M3 (:doc:`012-clock-layer-trial`).

.. code-block:: text

   clknet_2_0_0_clock_region_north1_out BUFx12f in 25.0 out 38.8 cap 48.9 fF
     loads 49 103 103 96 100 100 93 102 42 49 70 63 59 102 102 (ps, TT)
     wire M5 36.7 um, M4 33.6 um, M6 6.9 um
   clknet_leaf_42_clock_region_north1_out BUFx12f in 48.8 out 17.1 cap 22.2 fF
     loads 74 to 78 ps (17 registers), wire M3 54.2 um, M2 27.7 um

Repair and result
-----------------

.. code-block:: text

   clock_wires: before, 49 clock nets over 50 ps, worst 108.4 ps
   clock_wires: 113 nets routed again, 32 buffers added, 6 resized
   clock_wires: after, 26 clock nets over 50 ps, worst 109.1 ps
   closure: after    SS setup WNS    13.0 ps TNS      0.0 ps (0 ends)
   closure: after    hold WNS SS   15.7 ps FF  -10.3 ps (8 ends)

Of the 49 nets over 50 ps, 27 were split among copies of their buffer (32
added) and all were routed again, with the platform's clock layer range of M4
to M7, which the router applies to the level nets only (run 14). Six data drivers within 5 ps of
the 320 ps slew limit at SS got about twice their drive. Detailed routing of
the 113 nets ended with no violation after about 85 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Register clock pins over 60 ps at TT (extracted)
     - 60 of 3,001, worst 77.8 ps
     - 0 of 3,011, worst 46.9 ps
   * - Clock-tree pins over 78 ps at SS
     - 38, worst 108.4 ps
     - not run as the check; the stage's own measure gives 26 nets over
       50 ps, worst 109.1 ps on ``clknet_0_clock_region_north1_out``
   * - Data pins over 320 ps at SS
     - 2, worst 328.1 ps
     - 0 within 5 ps of the limit
   * - Setup at SS
     - +9.5 ps
     - +13.0 ps
   * - Hold at FF
     - +2.5 ps
     - −10.3 ps, 8 endpoints

Two faults remain in the stage. A split leaves its parent net with two or
three times the loads, and the north region's level-0 net went from 4 to 12
loads and 109 ps. The copies also stand at different distances from the
parent: ``clock_split_10`` gave its registers the edge 22.6 ps after the
parent at FF and ``clock_split_9`` 44.4 ps after it. The hold misses are scan
paths (``QN`` to ``SI``) between registers of such sibling branches, for
example ``streams[0].u_sequencer.view_count[3]`` (clock at 227.8 ps at FF) to
``streams[1].u_sequencer.view_count[11]`` (290.2 ps), which Vt swaps cannot
mend.

The hold stage chose 11 endpoints and added 15 ``BUFx2`` cells. Its detailed
routing went through the whole core in each pass, and stood at 189 violations
after the first pass (25 minutes) and 188 after most of the second (35
minutes). It was stopped there.

What follows
------------

Run 10 stays the base revision, and the default chain of ``make`` rebuilds
it. The clock-pin slew stays open with run 10's figure after three attempts.
The next rebuild of the core's tree should shorten the leaf nets or lower
their resistance, and let the tree builder cluster the north region with more
levels, where it balances the branches itself. A clock layer range does not
reach the leaf nets (:doc:`012-clock-layer-trial`). That rebuild takes the
core from its tree stage onwards, about three hours.

Not run on run 11: the sign-off command, flat timing and the own clock-slew
check (the figures above come from the stage's own measuring sessions and an
extracted TT session on the register clock pins).
