Runs 41 to 46: the slice tree's late branches, the core's data slew
===================================================================

Run 39 (:doc:`031-map-parts-layout`) left two faults open on the layout of
the RTL of ``d3a66dc``: the slice's tree stage piled 20 late leaves on one
upper net (port skew 59.6 ps against 45 ps, leaf inputs at 340 ps at FF),
and the base core missed the 320 ps data slew at 62 pins at FF. These runs
find the causes and change the slice's tree stage and the core's
global-route stage. The slice's inputs up to its tree stage, and so its
placement, are the same in all of them as in run 39.

The slice's late branches
-------------------------

On run 39's placement the tree builder's H-tree has 112 leaves under eight
branch buffers. Each branch buffer stands in the middle of its region, and
at the slice's north end the registers crowd at one end of two regions:
``clkbuf_3_7_0_clk_regs`` drives 24 leaves, 16.5 to 58.2 ps after the
registers' mean, and ``clkbuf_3_5_0_clk_regs`` 12 leaves, 11 of them 23.6
to 31.6 ps late, over long wires (placement estimate, the tree stage's own
measure). The other branches' leaves are 26.6 ps early to 11.7 ps late.
The old stage moved the late leaves up their branch, all 20 of them onto
``clknet_1_1_0_clk_regs``, which then drove 24 leaf inputs over up to 90 um.

The new stage, ``split_late_branches`` (``flow/lib/clock.tcl``), gives a
late branch a copy of its branch buffer on the same input net. Three forms
were tried on run 39's CTS database (``make cts-slice`` with a tree stage
that does nothing after the builder, then each form in a session of its
own), and the last two were routed:

.. code-block:: text

   form                                          leaves from the mean (placement estimate)
   none (the builder's tree)                     -26.6 to 58.2 ps
   leaf move of run 39 (not routed again)        20 of 32 late leaves on one net
   halves at their centres, 2 rounds             -23.7 to 31.4 ps   (runs 41 and 42)
   halves, 3.5 um clear of the SRAMs             -23.8 to 32.3 ps   (run 44)
   late leaves to the copy, others stay          -24.0 to 25.1 ps   (run 46)

Run 41: ``make signoff`` from a clean checkout of ``652460e``
--------------------------------------------------------------

Started at 03:32 and stopped at 03:55 in the slice's tree stage, once the
stage had been seen to split as in the trial (the log's figures are the
table's), because the core's slew fix of that commit (a placement-stage
slew margin) did not address the misses; see below.

Run 42: ``make signoff`` from a clean checkout of ``f79213a``, resumed at ``a0e89fb`` and ``b6e1e20``
----------------------------------------------------------------------------------------------------

A fresh clone in an empty build folder, started at 03:55 with the defaults
(8 threads a flow step). It was stopped twice for changes of the core's
flow alone (``a0e89fb``: the fanout limit; ``b6e1e20``: the order of the
global-route stage's repairs), each time with the checkout brought to the
new commit and ``make signoff`` invoked again in the same folder: the
slice's stages that had ended were kept by ``make``, since none of their
inputs changed, and the invocation went on from the stage that had been
stopped (the slice's tree stage at 04:09, its closure at 04:53). The slice
is therefore what a clean checkout of ``b6e1e20`` builds.

.. code-block:: text

   flow-slice          pass  [12 min, resumed at the closure] views: wrote build/dep_slice/views/dep_slice.sdc
   signoff-slice       FAIL  [39 min] SIGNOFF FAIL dep_slice-base (not signed off): 27 passed; failed: ir
   signoff-slice-eco   FAIL  [38 min] SIGNOFF FAIL dep_slice-eco (not signed off): 28 passed; failed: ir
   flow-core           FAIL  [48 min] make[2]: *** [Makefile:278: build/dep_core/5_1_grt.odb] Error 1

The slice now passes equiv, rtl, gatesim, power, electrical and clocks
(port skew 37.9 ps at SS), and fails only its drop:

.. code-block:: text

   FAIL  ir     drop/VSS: 1.4839 % (at most 0.6), 10.4 mV at clkbuf_3_5_0_clk_regs_split (39.366, 178.74)
   figures      setup_slack_ns=0.009254 hold_slack_ns=0.004926 port_skew_ns=0.037922 power_mw=39.44

The copy of the branch buffer stood at the centre of its leaves, which the
legalizer put on the first row above the coefficient SRAM's halo. The VSS
rail at the bottom of that row has no via stack to the M5 straps from x =
23 to 56 um (the stacks of the SRAM grid's halo are left out there; at x =
40 um the first stack is at y = 179.28 um), so the rail is fed from its
ends, 16 um apart, and the 51 nodes over 3 mV all lie on it. ``f1a0173``
keeps a split buffer 3.5 um clear of every macro.

The core stopped in its global-route stage: ``DPL-0036`` on ``wire9242``,
a repeater that the stage's slew repair put over a slice and that the
stage's legalization, in its default reach, could not move out. The flow's
own stages legalize with ``-max_displacement {1200 400}``
(``flow/dep_core/legalize.tcl``); ``f1a0173`` gives the stage the same.

The core's data slew
--------------------

Run 39's 62 misses at FF (44 at SS) are all on two nets, each driven by a
``BUFx10`` SLVT at (167, 212) and (147, 208) um:

.. code-block:: text

   net      loads  wire cap   driver out   far pin     at global route (FF)
   net6214  103    21.0 fF    18.6 ps      348.2 ps    265.6 to 273.5 ps
   net6071   56    32.3 fF    20.7 ps      335.9 ps    211.1 to 215.3 ps

The driver's output edge is sharp; the far pins sit behind 112 to 116 ps of
wire delay on the routed nets. Global route had repaired them to within its
10% margin (288 ps), but the routed slews are 1.27 to 1.58 times the
estimate on the 62 pins (read from a new global route of run 39's
``5_1_grt.odb`` against the closure's report), and up to 1.80 times on
other pins of such nets that stay under the limit. A margin alone would
have to be about 40%. ``a0e89fb`` limits data nets to 32 loads in the
flow's SDC (``set_max_fanout``; the sign-off SDC sets no fanout limit), so
that every repair splits such nets, and ``f79213a`` raises the global-route
margin to 25%.

Run 43: the core's global-route stage on run 39's core
------------------------------------------------------

Run 39's core from its tree stage, with the fanout limit added to the
tree stage's SDC, through the flow's global route and the project's
global-route stage (6 threads). With the slew repair after the setup
repair, as the stage had it, the 25% margin left:

.. code-block:: text

   grt_hold: before: worst hold 5.08 ps, worst setup -48.04 ps, 8 pins over their slew limit
   grt_hold: after setup repair: worst setup -97.59 ps, 13 pins over their slew limit

The slew repair undoes the setup repair. ``b6e1e20`` repairs slews first,
then setup, then any slew that the setup repair leaves, and on the same
database the stage ends at:

.. code-block:: text

   grt_hold: after slew repair: worst setup -101.51 ps, 13 pins over their slew limit
   grt_hold: after setup repair: worst setup 10.18 ps, 0 pins over their slew limit
   grt_hold: after: worst hold 10.11 ps, worst setup 8.20 ps, 0 pins over their slew limit

The detailed route of the first form was stopped, since its setup was
lost; the second was not routed.

Run 44: ``make signoff`` at ``f1a0173`` in run 42's folder
----------------------------------------------------------

Invoked at 05:58 in run 42's folder with the checkout at ``f1a0173``
(``flow/lib/clock.tcl`` changed, so the slice was built again from its tree
stage; the core from its synthesis, on the new slice's views).

.. code-block:: text

   flow-slice          pass  [68 min] views: wrote build/dep_slice/views/dep_slice.sdc
   signoff-slice       FAIL  [38 min] SIGNOFF FAIL dep_slice-base (not signed off): 27 passed; failed: clocks
   signoff-slice-eco   FAIL  stopped at 07:32, since it signs off the same slice
   FAIL  clocks   port_skew/func/SS/clk: 0.050017 ns (at most 0.045), u_map.map_read_data[14]$_SDFFE_PP0P_/CLK at 0.3219, mean 0.2718; 25 of 203 port registers over
                  port_skew/func/TT/clk: 0.048993 ns; 2 of 203 over
                  port_skew/func/FF/clk: 0.048517 ns; 2 of 203 over
   PASS  ir       drop 0.599% (at most 0.6)
   figures        setup_slack_ns=0.008583 hold_slack_ns=0.006139 power_mw=39.47 cell_area_um2=3984.8

The drop passes with the split buffers clear of the SRAMs, by 0.001 points
(release 1.3's slice: 0.40%; where the worst node is was not read), but the port
skew misses by 5 ps at SS. The map's read-data port registers hang on
``clkbuf_leaf_49_clk_regs``, a leaf of ``clkbuf_3_5_0_clk_regs`` that was
17 ps early on the placement. Cutting that branch in halves by x sent it
with the far half, whose buffer stands at the slice's north end 35 um from
it. ``2ff8e3f`` gives the copy only the late leaves and leaves the branch
buffer in place with the others (run 46).

The core's flow on this slice (not a candidate, since the slice fails):

.. code-block:: text

   placement       repair_design: 115 buffers, 24 resized, 60 nets repaired (the fanout limit among them)
   tree stage      clock: 12 repeaters on the long wires of the distribution
                   clock: clk, 2914 registers, mean 534.2 ps, 521.5 to 552.6 ps, skew 31.1 ps
   global route    grt_hold: before: worst hold 9.83 ps, worst setup -21.60 ps, 8 pins over their slew limit
                   after slew repair: worst setup -21.60 ps, 0 pins over
                   after setup repair: worst setup 10.05 ps, 0 pins over
                   after: worst hold 10.07 ps, worst setup 10.00 ps, 0 pins over; 94 cells added, 45 resized

It was in its second detailed-routing iteration at 08:55, when this record
was written, and was stopped there; its routed data slew has not been
measured.

Run 45: the core's global-route stage of ``f1a0173`` on run 42's core
---------------------------------------------------------------------

Run 42's core from its tree stage, through the flow's global route and the
project's global-route stage of ``f1a0173`` (6 threads):

.. code-block:: text

   grt_hold: before: worst hold 2.63 ps, worst setup -36.27 ps, 8 pins over their slew limit
   grt_hold: after slew repair: worst setup -25.44 ps, 0 pins over their slew limit
   grt_hold: after setup repair: worst setup -3.18 ps, 0 pins over their slew limit
   grt_hold: after: worst hold 10.02 ps, worst setup -12.98 ps, 0 pins over their slew limit

The repeater that stopped run 42 was legalized. The run was stopped at
07:32 in detailed routing to free the cores for run 46.

Run 46: the slice at ``2ff8e3f`` from run 42's placement
--------------------------------------------------------

``make final-slice views-slice`` with 8 threads in a clone at ``2ff8e3f``
with run 42's slice stages up to placement, which a clean checkout of
``2ff8e3f`` builds the same; then the sign-off command's ``clocks`` and
``ir`` groups on it.

.. code-block:: text

   tree stage   clock: round 1, clkbuf_3_7_0_clk_regs split, its 24 leaves 6.3 to 19.4 ps from the mean instead of at most 58.2
                clock: round 1, clkbuf_3_5_0_clk_regs split, its 12 leaves -17.3 to 20.2 ps from the mean instead of at most 31.6
                clock: round 2, clkbuf_3_5_0_clk_regs_split split, its 11 leaves 6.2 to 12.0 ps from the mean instead of at most 20.2
                clock: leaves -24.0 to 25.1 ps from the registers' mean
   closure      closure: after    SS setup WNS     5.2 ps TNS      0.0 ps (0 ends), FF setup WNS  272.0 ps
                closure: after    hold WNS SS   22.8 ps FF    6.6 ps (0 ends), slew over limit SS 0 FF 0
   views        views: slow clock insertion delay mean 214.8 ps, 184.0 to 247.7 ps over 2728 registers (skew 63.8 ps)

   signoff run signoff/dep_slice.toml --only clocks,ir (SIGNOFF PARTIAL: 2 passed)
   PASS  clocks   port_skew/func/SS/clk: 0.031367 ns (at most 0.045), reset_n$_DFF_P_/CLK at 0.2984, mean 0.267; 0 of 203 port registers over
                  port_skew/func/TT/clk: 0.030689 ns; port_skew/func/FF/clk: 0.030313 ns
                  slew/func/TT: 23.621 ps (at most 60)
   PASS  ir       drop/VSS: 0.43586 % (at most 0.6), 3.05 mV at clkbuf_3_6_0_clk_regs (64.962, 125.28)
                  drop/VDD: 0.58814 % (at most 0.6), 4.12 mV at clkbuf_1_1__f_clk (61.668, 161.73)

The port skew passes with 14 ps to spare (run 44: 50.0 ps). The drop
passes by 0.012 points on VDD, at a buffer of the tree's trunk that no
split moved; its margin is thin (release 1.3's slice: 0.40%), and the
node's feed was not analysed further. Only ``clocks`` and ``ir`` were run on
this slice; the full sign-off of this tree stage is run 47's
(:doc:`033-map-parts-signoff`).
