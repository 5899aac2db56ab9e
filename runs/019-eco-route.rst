Run 26: the I/O ECO's route on the new grid
============================================

Run 24 built the base revision on the core's new grid (M8 every 5 um for
each net, ``92e298f``), and its I/O ECO did not route: with the retry of
``7f1a7f2`` for a pin without an access point, the detailed route of the
ECO's touched nets stopped changing at 233 markers in the east strip (run
records, Run 24). Run 26 finds a route that converges, on run 24's own
databases, and then builds and judges the ECO revision on them.

Every trial below ran in a fresh clone holding a copy of run 24's build
(``build/dep_core/6_final.odb`` as the base, its slice views and ECO
constraints), on 8 threads unless said otherwise, on 27 December 2026.

What the 233 markers are
------------------------

A diagnostic session read the stage's database just before its detailed
route (the edits made, the touched nets' wires destroyed, the incremental
global route ended) and the router's report of the 233 markers. Each short
is between a net that the ECO routes again and a net that keeps its base
wire, in the same gcell column, and the markers repeat at about 4 um
(7 gcells of 0.57 um), as if at the edges of the router's work regions;
that reading was not checked against the router's own settings:

.. code-block:: text

   Short net287 / net7368 on M3 at x 482.62, y 91.73, 95.75, 99.71, 103.73, ... 127.67
   net287   touched (output288/A, a moved output buffer, from _10127_/Y): guide on M3 x 482.22-482.79, y 87.78-137.37
   net7368  kept (wire7369/Y, a BUFx16f long-wire buffer, to _17125_/B): wire on M3 at x 482.625, y 83.24-130.53,
            guide on M3 x 482.22-482.79, y 83.22-130.53
   Short net7480 / net8304 on M3 at x 481.90 (net7480: the leaf that gains 22 registers; net8304 kept)

The kept wires lie inside their own guides. In the strip the core's grid has
a VDD M5 strap at x 490.92 and a VSS strap at x 488.22, with M2-to-M5 stacks
at every rail (M3 and M4 pads every 0.54 um), and the moved registers stand
one per row in the last 1.5 um of the core, under the VDD strap.

Trial T1: the strip's other nets and the markers' nets (commit ``0b07be1``)
---------------------------------------------------------------------------

The stage destroyed, with the touched nets, every signal net whose wire ran
through the strip (x from 5 um west of the moved cells to the core's edge, y
from 5 um below the lowest new pin to 5 um above the highest old register),
in the incremental session, and where markers remained it routed the nets
that they named again, up to twice (18:31 to 19:59, stopped in the second
round):

.. code-block:: text

   eco: 1180 signal nets routed through the strip, 461 of them untouched by the edits
   eco: 1199 nets to route again
   eco: u_bad_map.owner\[5\]$_SDFF_PN0_/SE has no access point; net net7270 routed again (attempt 1)
   violations after the router's iterations: 6023, 865, 717, 86, 82, 82, 81, then 81 to the last
   eco: 81 routing violations after detailed routing
   eco: 67 nets in the markers routed again (round 1)
   violations: 319, 86, 81, then 81 to the last
   eco: 81 routing violations after detailed routing
   eco: 67 nets in the markers routed again (round 2)
   violations: 321, ... (stopped)

The 81 markers of both rounds were the same: 50 Short, 24 Lef58EolKeepOut,
3 Metal Spacing, 2 Lef58SpacingEndOfLine, 1 Lef58CutSpacingTable and 1 Cut
Short; M2 37, M3 25, M4 17, V2 and V3 one each. They lay in three places:
M2 at x 490.73 among the moved registers (y 57 to 104), M4 along y 194.3
from x 450 to 475 at the same 4 um spacing (the channel between slice 3's
north edge and the north strip, where the rerouted long nets of the strip
ran west), and M3 at x 479 to 487, y 175 to 187. Routing the nets of a
marker again, both sides of it, changed nothing.

Trials E1 and E2: destroying wires after the incremental session
----------------------------------------------------------------

A wire destroyed after ``global_route -end_incremental`` leaves its net with
the base's guide. Two variants of the stage ran side by side from 19:59:

- E2 (7 threads): the strip's 461 other signal nets destroyed after the
  session, so that they follow their base guides. The route gave the same
  sequence as T1 (6023, 865, 717, 86, 82, 82, 81, then 81) and was stopped
  in its 48th iteration.
- E1: every signal net's wire destroyed after the session, 15,135 of them
  beside the 738 touched nets, the touched nets on their new guides and the
  others on the base's; clock nets keep their wires.

.. code-block:: text

   exp: all_kept: 15135 more wires destroyed, guides kept
   violations after the router's iterations: 6344, 531, 343, 5, 0
   eco: 0 routing violations after detailed routing
   [INFO ANT-0002] Found 0 net violations.
   detailed routing 40.5 minutes; the stage 44 minutes (19:59 to 20:43)
   wire length 375,761 um, 191,088 vias (the base's detailed route: 359,552 um, 198,388 vias)

One net, ``net6859`` (the output of a placement buffer with no load), has
neither wire nor guide in the base, as before the ECO.

The stage that the flow runs (commit ``f43bc56``)
-------------------------------------------------

``eco/dep_core/io_eco.tcl`` now does what E1 did: after the incremental
global route of the touched nets it destroys every other signal net's wire
and routes all of them in one detailed route; the strip and marker
procedures of ``0b07be1`` are gone, and a failed route writes its database
beside the output (``5_3_eco_failed.odb``) for diagnosis. The committed
script, run again on the same base (20:57 to 21:41), gave the same sequence
and a database and SDC identical to E1's to the byte (``cmp``), so the
ECO chain below stands on the committed script's stage.

The ECO revision on run 24's base
---------------------------------

In the same clone at ``f43bc56`` with E1's stage database in place, ``make
signoff`` kept the rows that run 24 wrote for the base and slice steps (their
flow and checks are the same at ``f43bc56``; only ``eco/`` and the documents
changed since ``e9bbf65``) and ran the ECO core's steps from 20:57:

.. code-block:: text

   closure: after    SS setup WNS    14.8 ps TNS      0.0 ps (0 ends), FF setup WNS  228.4 ps
   closure: after    hold WNS SS   24.6 ps FF    1.9 ps (0 ends), slew over limit SS 0 FF 0
   closure: 0 cells to swap
   hold_buffers: u_slice0/rst_n hold 1.9 ps, setup 557.6 ps, 1 buffers
   hold_buffers: 1 buffers added, 44 fill and decap cells removed around them
   hold_buffers: 0 routing violations after detailed routing
   flow-eco            pass  [29 min] views: typ wrote 229 clock-to-output arcs at the earliest arrival
   eco-flat-timing     pass  [7 min] flat_timing: PASS dep_core flat: setup at SS and hold at SS and FF met in func and shift, every net annotated
   eco-clock-slew      FAIL  [1 min] clock_slew: FAIL dep_core: 6 problems, first: func SS: 45 clock pins over the limit
   eco-port-check      pass  [0 min] ports: pass, every port register within 10 um of its pin
   eco-xsim            pass  [1 min] xsim_reset: PASS netlist: 882 clk cycles after rst_n, 808 after reg_rst_n, 0 unknown samples
   eco-vt-share        pass  [0 min] vt_share: PASS 2 inputs, highest SLVT share 1.91%
   eco-scan-shift      pass  [11 min] scan_shift: PASS dep_core: 20 chains of 86 to 964 flops traced and shifted

Flat timing with the ECO's budgets (405 ps in, 450 ps out):

.. code-block:: text

   mode   corner check         WNS          TNS violators  verdict
   func   SS     setup       14.80         0.00         0  pass
   func   SS     hold        24.46         0.00         0  pass
   func   FF     hold         2.26         0.00         0  pass
   shift  SS     setup      534.15         0.00         0  pass
   shift  SS     hold        24.46         0.00         0  pass
   shift  FF     hold         4.58         0.00         0  pass

Clock-path slew (``make eco-clock-slew``), the base's frozen tree: 45 pins
over 78 ps at SS (worst 116.3 ps), 139 over 60 ps at TT, 118 at FF; the worst
sink is ``streams[2].u_sequencer.wire_valid`` at 81.1 ps (SS), as in the base.

The ECO core's sign-off (``signoff run --release -j 8
signoff/dep_core_eco.toml``, 21:26 to 22:11) and the change budget:

.. code-block:: text

   signoff-core-eco    FAIL  [45 min] SIGNOFF FAIL dep_core-eco (not signed off): 28 passed; failed: ir, clocks, record; not applicable: antenna, rebuilt, faults
   PASS  frozen       6 of 6 items passed (ports, clock_tree, logic, outline, pin_order: 0 changes)
   PASS  slack        39 of 39 items passed    setup +14.804 ps (func SS), hold +1.309 ps (func FF)
   PASS  drc          3 of 3 items passed
   PASS  lvs, equiv, rtl, gatesim, routing, mutants, levels, goals, power (176.5 mW)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 78.021 ps (at most 60), streams[2].u_sequencer.wire_valid$_SDFF_PN0_/CLK; 86 of 3001 pins over
         port_skew/func/SS/clk 0.043425 ns (at most 0.045), u_output.basis_data[19]$_SDFFE_PN0P_/CLK
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 1.8861 % (at most 1.4), 13.2 mV at u_slice1 (176.008, 98.453)
         fail drop/VDD: 2.666 % (at most 1.4), 18.7 mV at u_slice0 (60.084, 95.992)
   ERROR record       0 of 1 items passed
   frozen figures: cells added 1, removed 0, resized 0, moved 534; nets rerouted 12,644
   eco-budget          pass  change_budget: pass dep_core: 535 of 15605 standard cells changed (1 added, 0 resized, 534 moved), 3.43%, within the 5% budget
                              change_budget: pass dep_slice: 0 of 32389 standard cells changed, 0.00%, within the 2% budget
   ir-feed-eco         pass  ir_feed: PASS 2 nets within 1.4% with the feed of the slices added

The ECO core fails only where the base does, on its items in
``signoff/pending``: the drop analysis (``tool:``; the base's figures to the
digit, 2.666% and 1.886%), the clock-pin slew of the frozen tree (86 pins,
78.02 ps at TT; the base has 81 pins, 78.25 ps) and the record. Its setup at
SS is 6.6 ps better than the base's (+14.80 against +8.21 ps), its hold at FF
1.7 ps worse (+1.31 against +3.02 ps; flat timing +2.26 ps). The port skew
of ``clk`` is 43.4 ps against 45 ps (the base: 17.7 ps): the worst port
register, ``basis_data[19]``, hangs on ``net7480``, the long-wire buffer's
net inside leaf 20 that takes 22 moved registers, which leaves 1.6 ps of
margin, the thinnest of the ECO's passing figures. The signal nets' new
metal is 4.5% longer than the base's detailed route (375,761 um against
359,552 um before the base's hold stages).

The summary of this invocation, with run 24's rows for the steps it kept:

.. code-block:: text

   flow-eco            pass  [29 min]
   signoff-core-eco    FAIL  [45 min] 28 passed; failed: ir, clocks, record
   eco-budget          pass  ir-feed-eco pass  eco-flat-timing pass  eco-scan-shift pass
   eco-port-check      pass  eco-xsim pass     eco-vt-share pass     eco-clock-slew FAIL (45 pins at SS)
   the base and slice steps: run 24's rows (flow-slice, flow-core, signoff-slice, signoff-slice-eco pass;
   signoff-core FAIL on ir, clocks, record; clock-slew-core FAIL; the other own checks pass)
   signoff: FAIL 4 of 26 steps failed (signoff-core, signoff-core-eco, clock-slew-core, eco-clock-slew)

What follows
------------

Both revisions are now built on the new grid and fail only on the items in
``signoff/pending``. This is not a ``make signoff`` from a clean checkout:
the base rows are run 24's at ``e9bbf65`` and the ECO's stage database came
from trial E1, which the committed script reproduces to the byte. The next
``make signoff`` from a clean checkout at a commit that holds ``f43bc56``
builds both revisions in one invocation; with the ECO's stage at 44 minutes
it should take about five hours.

Picture: ``doc/images/dep_core_eco_route_run26.png`` (the ECO core's final
database).
