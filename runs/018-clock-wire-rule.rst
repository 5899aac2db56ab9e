Run 25: double-width clock wires, estimated, globally routed, routing stopped
============================================================================

The core's clock-pin slew is the one open sign-off item that is a fault of
the layout rather than of the analysis (runs 7, 10, 11 and 14; run 23: 81 of
3,001 register clock pins over 60 ps at TT, worst 78.08 ps). Runs 11 and 14
found its cause in the wires: the leaf nets lie on M2 and M3, which the
global router keeps in the signal range whatever the clock range, and the
level nets of the north region have 8 to 15 loads over about 80 um. Run 14
left one remedy on the wires themselves: a wider routing rule on the clock
nets. Run 25 estimated it on a routed core, tried it on run 24's tree at
global route, and started a detailed route that was stopped in its second
iteration. Nothing of it is in the default flow.

Estimate on run 23's routed core
--------------------------------

``scripts/scale_spef.py`` multiplies the resistance and the capacitance of
chosen nets in an extracted SPEF, and ``scripts/clock_pin_slew.tcl`` counts
the register clock pins over 60 ps at TT on it. The SPEF is the extraction of
run 23's routed core (``5_3_fillcell.odb``, the committed grid) that
``flow/dep_core/clock_wires.tcl`` writes. A rule of double width and double
spacing halves a wire's resistance; its capacitance grows by less, since the
area share doubles while the coupling to neighbours falls with the spacing.
The estimate takes 0.5 and 1.15, and 0.6 and 1.3 as a pessimistic bound.

.. code-block:: text

   clock_pin_slew: run23: 3007 clock pins, 81 over 60 ps, worst 78.08 ps at u_registers.access_data[3]$_DFFE_PP_/CLK
   clock_pin_slew: n41: 3007 clock pins, 0 over 60 ps, worst 51.89 ps at u_ref_log.entries[6].high_value[19]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Nets scaled
     - R, C factors
     - Register clock pins over 60 ps at TT
     - Worst (ps)
     - TT setup, hold (ps)
   * - none (run 23 as extracted)
     - 
     - 81 of 3,007
     - 78.08
     - +141.9, +12.2
   * - the 41 clock nets whose loads see over 55 ps at TT or SS
     - 0.5, 1.15
     - 0
     - 51.89
     - +157.5, +12.2
   * - all 517 clock nets
     - 0.5, 1.15
     - 0
     - 48.41
     - +150.3, +12.8
   * - all 517 clock nets
     - 0.6, 1.3
     - 1
     - 60.00
     - +148.6, +12.9

Unscaled, the measure gives sign-off's figure for run 23 to the picosecond
and at the same pin (sign-off counts 3,001 pins, the measure 3,007: it takes
every register clock pin that the timer lists). On this estimate a wider
rule on the slow clock nets alone meets the limit with 8 ps to spare, and on
all clock nets with 11.6 ps; the pessimistic factors leave it at the limit.

Global route on run 24's tree
-----------------------------

From run 24's ``5_1_grt_flow.odb`` (the flow's global route of the committed
tree), the core's global-route session (``flow/dep_core/grt_hold.tcl``) ran
with every one of the 517 clock nets on a rule of twice the width and
spacing on M2 to M7 (``create_ndr -width {M2:M7 *2} -spacing {M2:M7 *2}``),
3 threads. The global route ended without congestion.

.. code-block:: text

   grt_hold: 517 clock nets with clock_2w2s
   grt_hold: before: worst hold 9.21 ps, 1 endpoints under the 10 ps margin
   grt_hold: before: worst setup -41.64 ps
   grt_hold: before: 109 pins over their slew limit
   grt_hold: after setup repair: worst setup 10.97 ps, 0 pins over their slew limit
   grt_hold: 32 cells added, 26 resized
   grt_hold: after: worst hold 10.56 ps, 0 endpoints under the 10 ps margin
   grt_hold: after: worst setup 8.25 ps, 0 pins over their slew limit

.. list-table::
   :header-rows: 1

   * - Global-route session
     - Run 24 (default rule)
     - Run 25 (clock nets at 2W2S)
   * - Hold before repair (worst, endpoints under 10 ps)
     - −28.36 ps, 166
     - +9.21 ps, 1
   * - Setup before repair
     - −76.31 ps
     - −41.64 ps
   * - Cells added, resized
     - 310, 57
     - 32, 26
   * - After: setup, hold
     - −12.87 ps, +9.98 ps
     - +8.25 ps, +10.56 ps

On the global router's parasitics the rule takes most of the skew out of the
tree: hold repair needs a tenth of the buffers, and setup ends 21 ps better.

Detailed route
--------------

The detailed route of that database (the flow's ``do-5_2_route``, 4 threads
at the lowest priority beside run 24) ended its first iteration with 26,557
violations after 112 minutes; run 24's own route of the default rule had
7,371 after its first iteration (26 minutes, 12 threads) and 0 at the end.
It was stopped in its second iteration, to leave the machine to run 24's
sign-off and ECO. A doubled rule on M2, the layer of the register pins'
access and of the cells' rails, is the likely cost; the violation classes
were not written before the stop.

A second trial gave the rule to the 41 slow nets of run 23's routed core and
routed them again (6 threads): the detailed route stopped after 89 minutes
of pin access with DRT-1231 on a scan enable pin of a net that it had not
touched (``u_ref_log.streams[2].upcoming_low[7]$_DFF_P_/SE``), before any
iteration.

The slow nets alone, after run 26's route (27 December, 22:40 to 23:09)
-----------------------------------------------------------------------

After run 26 showed that the routed core converges when every signal net is
routed again along its guides, a third trial took the rule on the slow nets
alone on run 24's routed base, in one session on 6 threads beside a ``make
signoff``: extraction and the clock pins at TT, the clock nets with a load
over 55 ps, the rule on them (their wires destroyed in an incremental global
route, the tree's root rule taken off as the ECO does), fill and decap
removed, every signal net's wires destroyed, one detailed route:

.. code-block:: text

   trial: before: 81 register clock pins over 60 ps at TT, worst 78.25 ps at streams[2].u_sequencer.wire_valid$_SDFF_PN0_/CLK; TT setup 147.6 ps, hold 12.0 ps
   trial: 31 clock nets with a load over 55 ps at TT
   trial: 15854 signal nets routed again along their guides
   Completing 100% with 51537 violations.   (the first iteration, 26 minutes)
   Error: net7481 2 pin not visited #guides = 17
   ... (24 clock nets, among them clk and the tree's root and delay nets)
   Error: checkConnectivity break, net clk

The measurement before the change gives sign-off's own figure (81 pins,
78.25 ps), so the script reads the clock pins as sign-off does. The route
did not come through: its first iteration ended at 51,537 violations (E1 of
run 26, the same route without the rule: 6,344), and the router's
connectivity check then stopped on 24 clock nets that kept their wires,
among them nets outside the rule. Which of the session's steps broke those
nets (the root rule taken off, or fill removed under kept wires) was not
found. The trial script is not in the repository.

What follows
------------

The clock-pin slew stays open in ``signoff/pending`` (runs 7, 10 and 11 are
its three attempts; runs 14 and 25 are trials). The estimate says that
wider wires on the clock nets fix it; what is left is a rule that the router
completes (the slow nets alone after the route did not, as above): double width on M3 to M7 with M2 at the default, or the rule on
the slow nets alone, chosen at global route, then a detailed route with the
whole machine and an extracted sign-off of the clocks and slack groups.

Commands
--------

.. code-block:: text

   python3 scripts/scale_spef.py clock_wires.spef scaled.spef nets.txt 0.5 1.15
   LIB_FILES="<TT libraries, SRAM views, dep_slice_typ.lib>" DATABASE=5_3_fillcell.odb \
     SDC_FILE=constraints/dep_core_func.sdc SPEF=scaled.spef LABEL=n41 LIMIT_PS=60 \
     openroad -exit scripts/clock_pin_slew.tcl

The global-route trial added, ahead of the session's ``global_route``:

.. code-block:: text

   create_ndr -name clock_2w2s -width {M2:M7 *2} -spacing {M2:M7 *2}
   foreach net [$block getNets] {
     if {[$net getSigType] eq "CLOCK"} { $net setNonDefaultRule [$block findNonDefaultRule clock_2w2s] }
   }
