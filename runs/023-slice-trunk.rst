Run 30: a slice trunk of short legs, a stronger SRAM clock buffer, smaller gate clusters and tree roots on their way
=====================================================================================================================

After run 28 the sign-off command's clock-pin slew passed, but the own
clock-path check (``make clock-slew``: the SDC's 78 ps at SS and 60 ps at TT
and FF on every pin of the clock network) still failed on 6 pins at SS and
23 at TT and FF, none of them a register clock pin. Run 29 (``make
signoff`` of ``cd4ef5e``, the same tree stage) gave the same 6, 23 and 23
pins. Run 30 read those pins by net on run 28's routed core, changed the
tree stage, and built the core from run 27's placement again.

Every step below ran in clones of ``cd4ef5e`` with the changed files
copied in, from a copy of run 28's build up to the core's ``3_place.odb``
(the placement of run 27), from 05:38 to 10:30 on 28 December 2026, beside
run 29. The tree and global-route stages ran on 4 threads, the core's
detailed route on 4 (30b) or 6 (30d) threads (``NUM_CORES=4
CORE_ROUTE_CORES=4`` or ``6``), where ``make`` uses 8 and 12. The flow files
of variant 30d are those of the commit that this record comes with.

The cause
---------

A session on run 28's ``6_final.odb`` with its extracted parasitics
listed every clock pin over the limit with its net, driver and loads
(``func``; the SS list in full, TT and FF in groups):

.. code-block:: text

   SS  103.8  slice_trunk_west_repeater/A       net slice_trunk_root_out, 2 loads, driver BUFx12f at 52.0 ps
   SS   86.4  slice_trunk_east_repeater/A       same net
   SS   83.4  wire7488/A                        a repeater of the long clock wires, driver BUFx10 at 31.4 ps
   SS   83.4  u_bad_map.u_bad_low.u_macro_clock_buffer/Y    BUFx4f into the SRAM's clock pin
   SS   82.5  u_bad_map.u_bad_high.u_macro_clock_buffer/Y   the same for the other SRAM
   SS   79.7  u_slice3_clock_driver/A           net slice_trunk_east_out, 2 loads, driver BUFx12f at 42.4 ps
   TT  61-66  11 clock gates' CLK pins          nets clock_gate_cluster_0_out and _4_out: 12 gates each
   TT  72-74  4 buffers under clkbuf_0_u_ref_log.streams[3].reference_clock
   TT  65-78  wire7488/A, wire7486/A, wire7480/A, wire7477/A, clock_gate_root/A   long-wire repeaters
   TT  77-96  the trunk's repeaters and slice 3's driver, as at SS

- **The slice trunk.** Its root buffer at x = 229.2 um feeds two repeaters
  60 um to each side. The net was routed over 197 um (M5 76.5 um, M6
  120.2 um; 3,142 ohm and 35.3 fF extracted): the global route's guides
  already left the trunk's row at y = 194 um and climbed to y = 208 and
  225 um for a horizontal track, in a staircase of M4, M5 and M6. The pair
  buffer's net (two loads 60 um apart each way) went over 184 um. The row
  just above the slices holds the wiring between the slices' north pins
  and the top's logic.
- **The SRAMs' clock buffers.** A ``fakeram7_64x256`` clock pin loads 25 fF;
  a ``BUFx4f`` gives it 83 ps at SS.
- **Gate clusters.** One cluster buffer fed 12 clock gates over up to 60 um
  (79 um of wire, 2.2 kOhm), and its farthest gates saw 61 to 66 ps at TT.
- **The tree builder's first buffer under a reference gate.** The gate
  ``u_ref_log.streams[3].u_reference_gate.u_icg`` stands at x = 280 um, its
  tree's first buffer (``clkbuf_0_...``) at x = 238 um, and that buffer's
  four loads at x = 276 to 284 um again; the 40 um back were routed over
  78 um.
- **Long-wire repeaters.** ``repair_clock_nets -max_wire_length 80`` leaves
  wires of up to about 90 um on the placement, routed up to 98 um.

The change
----------

``flow/dep_core/tree.tcl``, ``clock_repair.tcl`` and ``config.mk`` (plan,
Clock tree):

- ``build_slice_trunk`` divides the run from the trunk's root to each pair
  and from each pair buffer to each slice into legs of equal length of at
  most ``CLOCK_TRUNK_SEGMENT`` (40 um), so a buffer that feeds both ways
  feeds at most one leg each way. On this placement: 4 legs of 30.0 um to
  each pair and 2 of 30.0 um to each slice, seven buffers and six wires for
  every slice (four and three before);
- ``SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L`` beside each SRAM's clock pin,
  in place of ``BUFx4f``;
- ``GATE_CLUSTER_SPAN = 30`` and ``GATE_CLUSTER_SIZE = 6`` (60 and 12): 12
  gate clusters in place of 7;
- ``pull_tree_roots`` (variant 30d below) moves the tree builder's first
  buffer of each tree to the middle of its loads, with its dummy loads,
  where it stands more than ``CLOCK_LEAF_DISTANCE`` (15 um) off the way
  from its driver to its loads.

The tree and global route
-------------------------

Five variants went through the tree and global-route stages on run 27's
placement. The pins over the limit are counted on the global router's
parasitics, on every clock pin as the own check counts them (SS against
78 ps, TT and FF against 60 ps), and the spread is that of the top's
registers at SS on the placement's estimate after the line-up:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Pins over, SS / TT / FF
     - Spread of the top's registers
     - Global-route session: setup, cells added
   * - run 28 (the flow of ``cd4ef5e``)
     - 9 / 21 / 18, worst 98.8 ps at SS
     - 44.1 ps (mean 446.6 ps)
     - +6.09 ps, 23 added, 18 resized
   * - 30a: the change, and ``CLOCK_WIRE_LENGTH = 40``
     - 2 / 0 / 0, worst 79.2 ps at SS
     - 102.0 ps (mean 592.1 ps)
     - −31.66 ps, 87 added, 18 resized
   * - 30c: the change, and ``CLOCK_WIRE_LENGTH = 60``
     - 2 / 9 / 7
     - 52.0 ps (mean 491.3 ps)
     - −10.13 ps, 120 added, 47 resized
   * - 30b: the change (``CLOCK_WIRE_LENGTH = 80`` as before)
     - 2 / 7 / 7, worst 80.4 ps at SS
     - 37.4 ps (mean 472.6 ps)
     - +7.24 ps, 16 added, 27 resized
   * - 30d: 30b, and each tree's first buffer moved to its loads
     - 0 / 3 / 2, worst 66.4 ps at TT
     - 47.2 ps (mean 470.7 ps)
     - −9.40 ps, 71 added, 18 resized

A shorter long-wire rule repeats the tree builder's own level nets too: at
40 um ``repair_clock_nets`` put 71 buffers into 40 nets (15 into 9 at
80 um), the line-up then delayed the slices through nine steps, and the
branches of one region no longer matched. 30a and 30c were therefore
stopped at global route.

30d adds a step that moves the tree builder's first buffer of each tree
(``clkbuf_0_*``) to the middle of its loads where the way from its driver
through it is more than 15 um longer than the straight way: 53 buffers on
this placement, up to 93 um of detour (the first buffers under the
reference and upcoming gates stood at x = 238 to 240 um or on the strip's
north edge, their gates and loads elsewhere). It clears the reference
gate's pins at global route, but the tree's branches came 10 ps further
apart and the global-route session ended 9.4 ps short at SS after its hold
repair.

Variants 30b and 30d were both routed (below), and 30d, which is better on
every figure measured after the route, is the flow.

The routed core, 30b
--------------------

.. code-block:: text

   detailed route     violations 7273, 1132, 762, 11, 1, 1, 0     (run 28: 7080, 1097, 736, 10, 0)
   closure            before: SS setup -3.6 ps (2 ends), FF hold +5.3 ps, 9 slew pins at SS
                      after:  SS setup +5.8 ps, FF hold +4.0 ps, 0 slew pins; 903 cells SLVT (0.8%)
   routed hold stage  0 endpoints to repair, worst hold 4.0 ps at FF
   views, slow        clock insertion mean 454.1 ps over 3001 registers (run 28: 434.4 ps)

The sign-off command on it (``signoff run signoff/dep_core.toml --only
slack,clocks``, with its own ``--out``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.005758 hold_slack_ns=0.003994 clock_skew_ns=0.055728
            port_skew_ns=0.02221 clock_slew_ps=38.229

Flat timing (``make flat-timing``) passes:

.. code-block:: text

     func   SS     setup        5.79         0.00         0  pass
     func   SS     hold        23.36         0.00         0  pass
     func   FF     hold         3.99         0.00         0  pass
     shift  SS     setup      528.08         0.00         0  pass
     shift  FF     hold         3.99         0.00         0  pass

The own clock-path check (``make clock-slew LEVEL=dep_core``) still fails,
on fewer and smaller misses:

.. code-block:: text

     mode   corner worst pin worst sink  over
     func   SS          78.8       42.0     2     (runs 28 and 29: 103.8, 62.9, 6)
     func   TT          77.1       38.2     7     (95.8, 41.8, 23)
     func   FF          79.7       37.1     7     (93.0, 32.0, 23)
   SS: clkbuf_2_3__f_ and clkbuf_2_2__f_u_ref_log.streams[3].reference_clock/A 78.8 ps
   TT: the four loads of clkbuf_0_u_ref_log.streams[3].reference_clock 74.2 to 77.1 ps;
       wire7477/A 64.1, clock_gate_root/A 63.9, wire7490/A 62.2 ps (long-wire repeaters)

The trunk, the SRAM buffers and the gate clusters are all within the limit
now; what is left is the reference gate's first tree buffer (the detour
that 30d removes) and three long-wire repeaters ahead of the tree's roots.
Against run 28, setup at SS is +5.76 ps (+5.56), hold at FF +3.99 ps
(+2.79), port skew 22.2 ps (20.1) and the worst register clock pin 38.2 ps
(33.4).

The routed core, 30d
--------------------

.. code-block:: text

   detailed route     violations 6548, 1137, 883, 31, 1, 1, 0 (6 threads)
   closure            before: SS setup +3.3 ps, FF hold +6.3 ps, 6 slew pins at SS
                      after:  SS setup +5.9 ps, FF hold +4.7 ps, 0 slew pins
   routed hold stage  0 endpoints to repair, worst hold 4.7 ps at FF
   views, slow        clock insertion mean 459.3 ps over 3001 registers
   sign-off, slack and clocks   PASS 39 of 39, PASS 16 of 16
   figures: setup_slack_ns=0.005866 hold_slack_ns=0.004685 clock_skew_ns=0.048891
            port_skew_ns=0.02783 clock_slew_ps=31.578
   flat timing        func SS setup +5.87, SS hold +23.45, FF hold +4.68, shift FF hold +4.68 ps: pass

The global-route session's setup miss (−9.4 ps) did not last: the routed
core ends as 30b does at SS and 0.7 ps better at FF. The own clock-path
check:

.. code-block:: text

     mode   corner worst pin worst sink  over
     func   SS          80.3       35.7     1     (30b: 78.8, 42.0, 2)
     func   TT          77.2       31.6     5     (30b: 77.1, 38.2, 7)
     func   FF          76.4       30.2     4     (30b: 79.7, 37.1, 7)
   SS: wire7490/A 80.3 ps
   TT: wire7490/A 77.2, wire7477/A 66.3, clock_gate_root/A 66.0 ps
   FF: wire7490/A 76.4, wire7477/A 64.6, clock_gate_root/A 64.3 ps

The reference gate's tree is within the limit now. What is left are three
repeaters that ``repair_clock_nets`` puts on the long wires from the
clock's root buffer and its delay line to the branch heads (``wire7490``
at x = 99.5 um in the west of the strip, and ``wire7477`` and
``clock_gate_root``, which hang on one ``max_length`` buffer): wires of up to 90 um on the placement
that the router takes round the strip's crowded rows. Shorter repeat
lengths reached into the tree builder's own nets (30a, 30c), so the next
attempt has to repeat these wires alone.

Summary of the routed variants against runs 28 and 29 (the flow of
``cd4ef5e``, the same placement):

.. list-table::
   :header-rows: 1

   * - Core
     - Own check, pins over at SS / TT / FF
     - Setup at SS, hold at FF
     - Register clock pins, worst
     - Port skew
   * - run 29 (``make signoff``)
     - 6 / 23 / 23, 103.8 ps
     - +14.23 ps, +3.40 ps
     - 33.4 ps
     - 20.1 ps
   * - 30b
     - 2 / 7 / 7, 78.8 ps
     - +5.76 ps, +3.99 ps
     - 38.2 ps
     - 22.2 ps
   * - 30d (the flow)
     - 1 / 5 / 4, 80.3 ps
     - +5.87 ps, +4.69 ps
     - 31.6 ps
     - 27.8 ps

Run 28, on the same placement and thread counts as 30b, gave +5.56 ps of
setup; run 29's +14.23 ps comes from ``make``'s thread count in the
detailed route, which changes the route and so what the closure stage
meets.

What was not run on 30b and 30d: the sign-off command's other groups (DRC,
LVS, equivalence, power and the rest), the I/O ECO, and ``make signoff`` from
a clean checkout; their layouts are not the ones that ``make`` gives at its
own thread counts.

.. figure:: ../doc/images/dep_core_route_run30.png
   :width: 100%

   The core of run 30d after routing (``make build/dep_core/route.png``).
