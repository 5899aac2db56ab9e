Nagano-DEP integration
======================

``dep_core`` is a hard block of 492.96 x 242.16 um (119,375 um²) in ASAP7. Its
core area is inset by 1.08 um on every side. Four copies of the hardened
slice ``dep_slice`` stand in a row along the south edge. A 50 um strip along
the north edge holds the top's logic and its two bad-map SRAMs, and a 15 um
strip runs down the east edge. Release 1.4 (commit ``7d5e0e7``) holds the
block routed to GDS with its hand-off views in both revisions, built and
judged from a clean checkout in run 50 (run records, Run 50). It is not
signed off, because its static drop is still open (a fault of the drop
analysis; Nagano-DEP, What is closed and what is open). Every figure on this
page is run 50's unless it names another run. Releases 1.0 (``9196e3e``, run
27), 1.1 (``cd4ef5e``, run 29), 1.2 (``0876ef6``, run 31) and 1.3
(``230d211``, run 38) have the same pins and budgets, the RTL before the
map-part change of ``d3a66dc`` and older flow stages; their ECO basis pins
lie at y = 51.552 (release 1.0) or 58.560 (releases 1.1 to 1.3) to
106.968 um.

This page gives you what you need to place and time the block on the chip.
The ports and protocols themselves are in :doc:`interface`.

The block
---------

=========================  ===========  ================  ================
Instance                   Orientation  Lower left (um)   Upper right (um)
=========================  ===========  ================  ================
``u_slice0``               R0           1.104, 1.080      116.304, 191.080
``u_slice1``               R0           121.296, 1.080    236.496, 191.080
``u_slice2``               R0           241.488, 1.080    356.688, 191.080
``u_slice3``               R0           361.680, 1.080    476.880, 191.080
bad-map SRAM, low energy   MY           102.155, 194.016  135.405, 240.816
bad-map SRAM, high energy  R0           342.555, 194.016  375.805, 240.816
=========================  ===========  ================  ================

The slices are 115.2 x 190 um with 5 um channels between them (plan,
Partitions and floorplan). Signals are routed on M1 to M7, and power is
carried on M8 and M9. The abstract obstructs every layer from M1 to M9 over
the whole outline, so no chip wire can cross the block.

.. image:: images/dep_core_route_run50.png
   :width: 90%

The picture is the routed base core of run 50: the four slices at the south, the
bad-map SRAMs upright at the top of the north strip above the channels
between slices 0 and 1 and between slices 2 and 3, and the east strip.

Pins
----

Coordinates are in um from the block's lower-left corner and give the outer
edges of the first and last pin shape in the abstracts of run 50 (base and
ECO revision). Each bus is
placed lowest bit first, south to north on the west and east edges and west
to east on the north edge. The M4 pins are 0.24 x 0.024 um and the M5 pins
0.024 x 0.24 um.

=====  =====  =======================================================  ====================
Edge   Layer  Pins, in order                                           Range (um)
=====  =====  =======================================================  ====================
west   M4     ``sample0_valid``, ``sample0_data[0]`` to ``[23]``,      y 192.048 to 240.168
              then streams 1, 2 and 3 alike (100 pins)
east   M4     ``basis0_valid``, ``basis0_data[0]`` to ``[42]``,        y 76.080 to 166.104
              then streams 1, 2 and 3 alike (176 pins)
north  M5     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,     x 19.968 to 236.472
              ``reg_addr``, ``reg_wdata``, ``reg_ack``,
              ``reg_rdata`` (85 pins)
north  M5     ``clk``, ``rst_n``                                       x 245.472 to 247.512
north  M5     ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[19]``,  x 256.464 to 472.968
              ``scan_out[0]`` to ``[19]`` (42 pins)
=====  =====  =======================================================  ====================

The sample pins lie level with the north strip and the basis pins in the
middle 90 um of the east edge. Each stream's pins are grouped as follows.

======  =========================  ========================
Stream  Sample pins, west (y, um)  Basis pins, east (y, um)
======  =========================  ========================
0       192.048 to 203.736         76.080 to 98.184
1       204.192 to 215.880         98.688 to 120.840
2       216.336 to 228.024         121.344 to 143.448
3       228.480 to 240.168         143.952 to 166.104
======  =========================  ========================

In the ECO revision the 176 basis pins move, in the same order and on M4, to
the southern 45% of the east edge (below y = 108.97 um). Every other pin stays
where it is.

In the ECO revision of run 50 the basis pins take y = 64.080 to 106.968 um
in the same order, stream 0 lowest (stream 0 from 64.080 to 74.616, stream 1
from 74.832 to 85.416, stream 2 from 85.632 to 96.216, stream 3 from 96.432
to 106.968 um), 44 pins a stream on the M4 tracks, closer than the base's
0.48 um.

Clocks
------

===========  =============================================  =====  =========================
Clock        func                                           shift  Uncertainty, setup / hold
===========  =============================================  =====  =========================
``clk``      1.11 GHz, period 900.9 ps (900 ps in the SDC)  10 ns  27 ps / 8 ps
``reg_clk``  50 MHz, asynchronous to ``clk``                10 ns  27 ps / 8 ps
===========  =============================================  =====  =========================

Scan shift runs both clocks at 100 MHz. The register port crosses to ``clk``
inside the block, so treat the two clocks as asynchronous.

The views give the following clock insertion delays at the registers of run
50. The insertion covers all 3,003 register clock pins of both clocks (2,914
on ``clk``), so the low end of each spread is the ``reg_clk`` tree. The mean
arrival is that of ``clk`` alone, midway between early and late, and it is the
figure the port budgets count from.

=========  ===================  ==============  ============================  ============================
Corner     Mean insertion (ps)  Spread (ps)     Mean arrival of ``clk`` (ps)  ECO: mean arrival, spread
=========  ===================  ==============  ============================  ============================
slow (SS)  472.0                152.3 to 497.4  449.2                         452.7 ps, 152.7 to 514.0 ps
typ (TT)   358.3                116.1 to 385.3  341.6                         344.2 ps, 116.4 to 398.3 ps
fast (FF)  295.3                96.2 to 323.8   282.0                         284.2 ps, 96.4 to 335.4 ps
=========  ===================  ==============  ============================  ============================

Balance the chip's registers that launch the samples and capture the basis
words against the ``clk`` pin's arrival plus this mean. Any difference comes
off the port budgets below. The core's own port registers stand within 10 um
of their pins (3.4 um in run 10's check of the base, 3.9 um in run 50's
check of the ECO revision), and their port skew is 14.8 ps against 45 ps in
the base and 29.8 ps in the ECO revision, whose moved registers hang on the
frozen tree's east-strip leaves.

Each clock pin drives one root buffer (``BUFx12f``) just inside the edge. The
SDC drives ``clk`` and ``reg_clk``, like every input, from a
``BUFx2_ASAP7_75t_R``, and holds every clock path to a transition of 78 ps at
SS and 60 ps at TT and FF (``set_max_transition -clock_path``, plan,
Clock-path transition). Your clock edge at the pin must be at least as sharp
as that driver gives. The views were written without a driving cell, so they
start from an ideal edge at the clock pin, and your driver's slew is not in
their insertion. Inside the block every register clock pin is within
49.3 ps at TT in the base and 52.1 ps in the ECO revision (60 ps allowed;
release 1.0: 81 and 86 pins over), and every pin of the tree is within the
SDC's clock-path transition limit (the project's own check: at most 65.2 ps
at SS and 54.2 ps at TT in the base, 65.1 and 54.2 ps in the ECO revision).
Release 1.2 had three repeaters over it (up to 80.3 ps at SS).

Port budgets
------------

Every budget is an outside delay against the mean clock arrival at the core's
own registers, with the slices' flops and the SRAMs left out
(``at_mean_arrival`` in ``constraints/dep_core.sdc``). An input budget is the
time your logic may take after that edge before the data is at the pin. An
output budget is the time your logic needs after the pin before its capturing
edge. Every minimum is 0. Your inputs must not change before that edge, and
the block's outputs do not change before it.

=========================================================  ===========  ==========  =========  =====
Ports                                                      Clock        func, base  func, ECO  shift
=========================================================  ===========  ==========  =========  =====
``sample*_valid``, ``sample*_data`` (in)                   ``clk``      315 ps      405 ps     5 ns
``basis*_valid``, ``basis*_data`` (out)                    ``clk``      360 ps      450 ps     5 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)  ``reg_clk``  8 ns        8 ns       5 ns
``reg_ack``, ``reg_rdata`` (out)                           ``reg_clk``  8 ns        8 ns       5 ns
``scan_in[0]`` to ``[18]``, ``scan_out[0]`` to ``[18]``    ``clk``      225 ps      225 ps     5 ns
``scan_in[19]``, ``scan_out[19]``                          ``reg_clk``  10 ns       10 ns      5 ns
=========================================================  ===========  ==========  =========  =====

In ``func`` the scan ports carry nothing. Chains 0 to 15 pass straight
through the top to the slices, so only a quarter of the period is left
outside. ``scan_en`` and ``test_mode`` are static, 0 in ``func`` and 1 in
``shift``, and have no budget. The resets are under Resets.

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input and a load of
5 fF on every output. A weaker driver or a larger load comes off the budget,
so time your own side with the driver and load you place.

Resets
------

Each clock domain has its own active-low reset pin, which is asserted
asynchronously and may change at any time. Its domain's synchronizer (two
asynchronous-reset stages, then two flops) asserts and releases the reset at
rising edges of the domain's clock (plan, Clocks and resets). Counting the
rising edges after the pin changes, the logic is reset from edge 3 after the
pin falls and runs from edge 5 after it rises, each one edge later when the
pin changes close to an edge (interface, Resets). The clock must therefore run
while the reset is low.

=============  ==============================================  =============  ====================
Pin            Clears                                          Keeps          Minimum length
=============  ==============================================  =============  ====================
``rst_n``      ``CTRL``, ``STATUS``, view counts, sequencer    SRAM contents  16 ``clk`` cycles
               positions, references, staging words, pipeline
               valids, basis outputs, the ``clk`` side of the
               register crossing
``reg_rst_n``  the ``reg_clk`` side of the register crossing,  everything on  4 ``reg_clk`` cycles
               ``reg_ack``, ``reg_rdata``                      ``clk``
=============  ==============================================  =============  ====================

The SDC bounds the wire from each reset pin to its synchronizer to 900 ps and
gives it no hold check. In test mode the synchronizers are bypassed and the
logic takes the pin's level at each edge. Hold both resets high while the
chains shift. The synchronizers' two asynchronous stages are not on the scan
chains.

Power
-----

The supply pins are vertical M9 straps, 1.6 um wide, with a pitch of 20 um
for each net and VDD and VSS 10 um apart. They run to y = 240.849 um, the
VDD straps from y = 1.071 um and the VSS straps from y = 0.930 um.

===  ======  ========================
Net  Straps  x of the left edges (um)
===  ======  ========================
VSS  25      4.28 + 20k, k = 0 to 24
VDD  24      14.28 + 20k, k = 0 to 23
===  ======  ========================

Below them, horizontal M8 straps of 1.5 um cross the whole block every 5 um
for each net (1.6 um every 10 um up to run 21) and drop
through stacks to the slices' M5 pins and to the core's own M5 straps
(``flow/dep_core/pdn.tcl``, plan, Power grid). Connect the
chip's grid to every M9 strap of both nets. The drop analysis feeds each net
over these pins, so every figure below counts from them, and whatever your
grid drops before the pins comes on top.

The specification allows a static drop of 2% per rail in total, of which
1.4% is the core's grid and 0.6% lies inside a slice, with each SRAM counted
at 3 mW. At the workload the block draws 176.70 mW at TT (176.72 mW in
the ECO revision). The slices meet
their 0.6% (0.588% on VDD, 0.436% on VSS; release 1.3's slice 0.40%).

The core's drop sign-off is open. The sign-off analysis attaches each slice's
whole current at the middle of its M5 pin shapes, where the slice does not
draw it, and gives 3.57% on VDD and 3.96% on VSS with the straps 10 um apart
(runs 10 and 21) and 2.66% and 1.88% with the straps 5 um apart (runs 23,
24, 27, 29, 31, 38 and 50). The project's own feed check stands in for it. On
its conservative bound it gave 1.517% on VDD and 1.994% on VSS on run 10's
older grid, over the 1.4% share, and gives 1.040% and 0.877% (1.039% and 0.877% in
the ECO revision) on the grid with the straps 5 um apart (run 38: 0.755%
and 0.896%; run 31: 0.776% and 0.797%; run 27: 0.783% and 0.949%). The reasons are given in
Nagano-DEP, What is closed and what is open. Until the sign-off analysis
passes, the core's share rests on the project's own check alone.

Views and models
----------------

The hand-off holds the same files at each level and for each revision. The
base files are in ``build/dep_slice`` and ``build/dep_core``.

====================  ========================================  =============================================
File                  Slice                                     Core
====================  ========================================  =============================================
routed database       ``6_final.odb``                           ``6_final.odb``
GDS                   ``6_final.gds``                           ``6_final.gds``, with the slice's layout
LEF abstract          ``views/dep_slice.lef``                   ``views/dep_core.lef``
Liberty, each corner  ``views/dep_slice_slow.lib``, typ, fast   ``views/dep_core_slow.lib``, typ, fast
netlist               ``views/dep_slice.v``                     ``views/dep_core.v``, the slices as instances
SPEF, each corner     ``views/dep_slice_slow.spef``, typ, fast  ``views/dep_core_slow.spef``, typ, fast
SDC (func)            ``views/dep_slice.sdc``                   ``views/dep_core.sdc``
====================  ========================================  =============================================

The corners are slow = SS at 0.63 V and 100 C, typ = TT at 0.70 V and 25 C,
and fast = FF at 0.77 V and 0 C. The kit has one set of extraction rules, so
the three SPEF files hold the same parasitics. The netlists leave out fill,
tap and other physical-only cells.

========  =================================================================
Revision  Make targets
========  =================================================================
base      ``make final-slice views-slice final-core views-core`` (``make``)
ECO       ``make eco-slice``, ``make eco-core``, ``make eco-views``
========  =================================================================

The ECO revision keeps the base slice, and its targets write their files in
the ECO's own build folder.

What the models leave out (plan, Timing views):

- Each setup and hold value is measured again with the 5% derates and
  written as a table over the pin's transition at 5, 40, 80, 160, 320 and
  640 ps (682 checks in the core's views).
- Each clocked output has a second clock-to-output arc at its earliest
  arrival, marked with ``sdf_cond "earliest"``, for hold. Your timer takes the
  later arc for setup. The arcs carry no derate, so your timer applies its
  own. At SS the earliest arrival is up to 43.7 ps before the latest (43.4 ps in the ECO revision).
- The SDC used for the views sets no driving cell, so every input, the clock
  pins included, sees an ideal edge, and each clock pin's load is one lumped
  capacitance.
- The SRAMs have only the kit's typical model (0.70 V, 25 C), which every
  corner uses under a 10% derate. Their 3 mW each in the drop analysis is an
  estimate, and the kit has no layout of them, so their cells are empty in
  both GDS files.

Differences between the revisions
---------------------------------

The ECO revision is made by a scripted stage on the routed base core, and
every figure of it comes from its own run.

=============================  ========================  ======================================
Item                           Base (run 50)             ECO (run 50)
=============================  ========================  ======================================
Basis pins                     middle of the east edge,  southern 45% of the east edge, same
                               y 76.080 to 166.104 um    order, on M4, y 64.080 to 106.968 um
Other pins                     as in Pins                unchanged
Budgets in ``func``            samples 315 ps in,        samples 405 ps in,
                               basis 360 ps out          basis 450 ps out
Other budgets, drivers, loads  as in Port budgets        unchanged
Cells changed                  none                      529 of the top's 15,472 standard cells
                                                         (3.42%) and none of a slice's,
                                                         against 5% and 2%
Clock tree                     built by the flow         frozen, and a new or moved register
                                                         joins an existing leaf
Latency                        28 cycles                 28 cycles, no stage added
Signal wiring                  the base's route          every signal net routed again on the
                                                         base's placement and global routes,
                                                         clock wires kept (since ``f43bc56``,
                                                         run 26)
Slice                          built in run 50           the base slice
=============================  ========================  ======================================
