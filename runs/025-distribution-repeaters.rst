Run 32: repeaters on the clock's distribution wires, and the clock gates where the tree builder puts them
==========================================================================================================

After run 31 (release 1.2) the own clock-path check (``make clock-slew``:
the SDC's 78 ps at SS and 60 ps at TT and FF on every pin of the clock
network) failed on 1, 5 and 4 pins at SS, TT and FF, on three nets. Run 32
reads those nets on run 30d's routed core (the same flow and placement as
run 31, whose pins it repeats to the tenth of a picosecond), changes the
tree stage, and builds the core from run 27's placement again.

Every step below ran in a clone of ``6a9a75d`` with the changed files
copied in, from a copy of run 30's build up to the core's ``3_place.odb``
(the placement of run 27), on 28 December 2026 from 12:05, beside run 31.
The tree and global-route stages ran on 4 threads (``NUM_CORES=4``), the
detailed route and the stages after it at ``make``'s defaults (8 threads,
12 for the detailed route). The flow files of variant 32b are those of the
commit that this record comes with.

The cause
---------

A session on run 30d's ``6_final.odb`` listed every clock net whose driver
is not a buffer of the tree builder (the root, region, gate-cluster and
delay buffers, and the repeaters of ``repair_clock_nets``), with the
Manhattan distance from its driver to its farthest load and the routed
length. Of 45 such nets over 30 um, the three with pins over the limit:

.. code-block:: text

   driver         cell      farthest load            distance  routed   over the limit (TT)
   wire7478       BUFx16f   wire7490 (BUFx6f)        100.6 um  102 um   wire7490/A 77.2 ps
   max_length7485 BUFx6f    wire7477 (BUFx16f),       56.1 um   85 um   wire7477/A 66.3 ps,
                            clock_gate_root (BUFx12f)                   clock_gate_root/A 66.0 ps

Every other such wire of up to 50 um met 60 ps at TT; between 50 and 95 um
some met it and some did not, by load and layer. ``repair_clock_nets
-max_wire_length 80`` judges its own estimate of a wire and left these two
(its repeaters are the ``wire*`` and ``max_length*`` cells themselves).
Setting its length to 40 or 60 um repeats the tree builder's own nets too
and spread the registers over 102 and 52 ps (run 30, variants 30a and 30c).

The change
----------

``flow/dep_core/tree.tcl``, ``clock.tcl``, ``clock_repair.tcl`` and
``config.mk`` (plan, Structure; Target insertion):

- ``repeat_clock_wires`` runs right after ``repair_clock_nets`` and before
  the branches are lined up again. On every clock net driven by a buffer
  that the tree builder did not make, wherever a load pin is further than
  ``CLOCK_REPEAT_LENGTH`` (50 um, pin to pin, Manhattan) from the driver's
  pin, it leads a chain of ``BUFx12f`` in equal legs from the driver to that
  load and the loads within a quarter of that length of it. The tree
  builder's nets are left to ``split_slow_clock_nets`` as before.
- ``center_clock_gates`` (variant 32b) moves each clock gate to the middle
  of the box of its registers before the gates are clustered. The tree
  builder moves every clock gate there itself (its clock gater move), but
  only after the gates have been clustered by their placed positions.

Variant 32a, the repeaters alone
--------------------------------

.. code-block:: text

   clock: 21 repeaters on the long wires of the distribution
   clock: clk, 2912 registers, mean 536.0 ps, 492.2 to 564.3 ps, skew 72.2 ps   (run 30d: 470.7, 446.5 to 493.7, 47.2)
   global route (the flow's repair)   worst setup -97.13 ps before, +0.14 ps after
   own check at global route          0, 0 and 0 pins over at SS, TT and FF  (run 30d: 0, 3 and 2)

The repeaters cleared the check at global route, but the top's registers
spread 25 ps more. Their arrivals at SS on the tree stage's database, by the
branch head above them (min, mean, max in ps; run 30d's in brackets):

.. code-block:: text

   clock_gate_cluster_2   120 registers  499.5  535.7  573.7   (452.9  468.8  491.0)
   clock_region_east      331 registers  516.1  550.0  561.1   (464.1  479.8  491.3)
   every other branch     1 to 32 ps wide, as in run 30d

Gate cluster 2 holds the three reference gates of streams 0 to 2, placed
at x = 167 to 197 um on run 27's placement, within the 30 um of a
cluster. The tree builder then moved them to their registers, at x = 43,
160 and 273 um (the same on run 30d's database), so one cluster buffer fed
gates 230 um apart, and the repeaters went onto only some of their ways.
Variant 32a was stopped at global route.

Variant 32b, the flow: with the clock gates where the tree builder puts them
--------------------------------------------------------------------------------

.. code-block:: text

   clock: 52 clock gates moved to the middle of their registers
   clock: 13 gate clusters (12 before)
   clock: 19 repeaters on the long wires of the distribution
   clock: clk, 2912 registers, mean 539.4 ps, 507.3 to 566.6 ps, skew 59.3 ps
   clock: west port registers, 100, mean 538.5 ps, 535.3 to 547.2 ps
   clock: east port registers, 176, mean 541.4 ps, 535.3 to 546.9 ps
   global route (the flow's repair)   worst setup -97.03 ps before, -6.58 ps after
   grt_hold: before: worst setup -41.28 ps, worst hold 5.15 ps (7 endpoints under 10 ps)
   grt_hold: after setup repair: worst setup 10.30 ps; 42 cells added, 32 resized
   grt_hold: after: worst hold 10.07 ps, worst setup 10.13 ps     (run 30d: -9.40 ps)
   own check at global route          0, 0 and 0 pins over at SS, TT and FF

Every gate cluster's registers now lie within 4 ps of each other (run 30d:
up to 38 ps). The top's spread comes from the regions: the east region
517.5 to 562.4 ps (run 30d: 27 ps wide), where one repeater went between
the region's head and one of the tree builder's two top buffers
(``clock_region_east`` to ``clkbuf_split_14``, 57.3 um), and the north
region above slice 0, 542.3 to 573.9 ps (as wide as in run 30d). The
distribution's repeaters add about 70 ps to the mean insertion at SS
(470.7 to 539.4 ps): the way from the clock pin to the east strip is about
380 um.

Variant 32b was routed (detailed route, closure, routed hold, fill, GDS and
views at ``make``'s thread counts), and judged by the own clock-path check,
the sign-off command's slack and clocks groups (``--only slack,clocks`` with
its own ``--out``) and flat timing:

.. code-block:: text

   detailed route  violations 6797, 1079, 910, 32, 2, 2, 0
   closure         before: SS setup -0.8 ps (1 end), FF hold +3.8 ps, slew over the limit at 31 pins (SS), 23 (FF)
                   after:  SS setup +16.5 ps, FF hold +3.8 ps, slew over the limit at 0 pins (SS), 18 (FF)
   routed hold     0 endpoints to repair, worst hold 3.8 ps at FF
   SLVT            856 of 107,023 standard cells (0.8%)

   clock_slew: summary (ps)
     mode   corner worst pin worst sink  over
     func   SS          54.1       37.7     0
     func   TT          49.7       32.4     0
     func   FF          48.7       30.7     0
   clock_slew: PASS dep_core: every clock-tree pin within the SDC's clock-path limit in every mode and corner

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.016531 hold_slack_ns=0.003802 clock_skew_ns=0.045791
            port_skew_ns=0.022103 clock_slew_ps=32.366

   flat timing  func SS setup +16.58 ps, SS hold +25.13 ps, FF hold +3.80 ps; shift SS setup +593.57 ps, FF hold +3.80 ps: PASS

Against run 30d (the flow of release 1.2 on the same placement): the own
clock-path check goes from 1, 5 and 4 pins over (80.3 ps at SS) to none
(54.1 ps at SS, 49.7 ps at TT), setup from +5.87 to +16.53 ps, hold from
+4.69 to +3.80 ps, port skew from 27.8 to 22.1 ps, and the register clock
pins' worst slew from 31.6 to 32.4 ps at TT.

Not run on run 32: the sign-off command's other groups (among them DRC,
LVS, power, the drop and the electrical checks), the ECO revision, scan
shift and the netlist simulation. The closure stage leaves 18 pins over the
slew limit at FF (0 at SS; run 31: 0 and 0), which the sign-off command's
electrical group was not asked to judge here; a ``make signoff`` from a
clean checkout of the commit is the next step.

.. figure:: ../doc/images/dep_core_route_run32.png
   :width: 100%

   The core of run 32, variant 32b, after routing (``build/dep_core/route.png``).
