Runs
====

Each row is one run of the flow that decided something. Setup is at SS
(0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, hold at FF with
8 ps. Runs 1 to 5 were timed on the placed database with estimated parasitics
and ideal clocks, later runs on the routed database with extracted parasitics
by the sign-off command. Area is the area of the placed standard cells and
taps, without SRAMs and slices. DRC counts the router's markers and the
sign-off deck's judged markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - 1
     - slice
     - detailed placement
     - −508.9
     - −134,550
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`001-slice-first-placement`
   * - 2
     - slice
     - detailed placement
     - −95.9
     - −23,053
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`001-slice-first-placement`
   * - 3
     - slice
     - synthesis, 3 to 5 multipliers
     - 
     - 
     - 
     - 
     - 
     - 3,140 to 3,997
     - :doc:`002-trial-synthesis`
   * - 4
     - slice
     - detailed placement
     - +12.4
     - 0
     - not timed
     - not routed
     - not routed
     - 4,396
     - :doc:`003-placement-met`
   * - 5
     - core
     - detailed placement
     - +37.1
     - 0
     - not timed
     - not routed
     - not routed
     - 2,206
     - :doc:`003-placement-met`
   * - 6
     - slice
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +4.4
     - 0
     - 0, 0
     - 4,550
     - :doc:`004-slice-first-full-pass`
   * - 7
     - core
     - GDS, sign-off run whole
     - −24.6
     - −320.8
     - −5.5
     - 0
     - 0, 504
     - 2,598
     - :doc:`005-core-first-full-pass`
   * - 8
     - core
     - closure ECO on a copy, timing sign-off only
     - +22.2
     - 0
     - +1.9
     - 0
     - not run
     - 2,598
     - :doc:`006-core-closure-eco`
   * - 9
     - slice
     - GDS, sign-off PASS (three multipliers)
     - +19.3
     - 0
     - +9.3
     - 0
     - 0, 0
     - 4,082
     - :doc:`007-three-multiplier-slice`
   * - 10
     - core
     - GDS, sign-off in two parts (three-multiplier slices)
     - +9.5
     - 0
     - +2.5
     - 0
     - 0, 0
     - 2,323
     - :doc:`008-core-closure`
   * - 11
     - core
     - routed clock and hold repair on run 10, stopped in the hold stage's routing
     - +13.0
     - 0
     - −10.3
     - not rerouted
     - 189 (hold stage, stopped)
     - not recorded
     - :doc:`009-core-clock-wires`
   * - 12
     - slice and core
     - base revision, sign-off whole with the release bars (runs 9 and 10 layouts)
     - +19.3, +9.5
     - 0, 0
     - +9.3, +2.5
     - 0, 0
     - 0, 0
     - 4,082, 2,323
     - :doc:`010-base-release`
   * - 13
     - core (ECO), slice (ECO)
     - I/O ECO on the routed base core, GDS, views, sign-off
     - +9.1
     - 0
     - +3.2
     - 0
     - 0, 0
     - 2,323
     - :doc:`011-io-eco`
   * - 14
     - core
     - clock layer range, leaf clusters and buffer distance on run 10's placement, to global route
     - 
     - 
     - 
     - 
     - not routed
     - not recorded
     - :doc:`012-clock-layer-trial`
   * - 15
     - slice and core
     - ``make signoff`` from a clean checkout: both levels to GDS and views, release sign-off, own checks; ECO stopped at its routing
     - +19.3, +18.95
     - 0, 0
     - +9.3, −4.45
     - 0, 0
     - 0, 0
     - 4,082, 2,336
     - :doc:`013-clean-signoff`
   * - 16
     - core
     - routed hold buffers on run 15, stopped in detailed routing
     - 
     - 
     - 
     - 
     - 220 (stopped)
     - not recorded
     - :doc:`013-clean-signoff`
   * - 17
     - core
     - analysis of run 15's hold misses at global route and on the routed database
     - 
     - 
     - −2.40 at global route (new session), −4.5 routed
     - 
     - not routed
     - not recorded
     - :doc:`014-hold-repair`
   * - 18
     - core
     - hold margin 25 ps in the flow, from run 15's placement to the closure stage; not taken
     - +9.1 (closure)
     - 0
     - −3.9 (closure)
     - 0
     - 0
     - not recorded
     - :doc:`014-hold-repair`
   * - 19
     - core
     - hold repair at global route in a session of its own, from run 15's global route to the views; timing sign-off
     - +5.9 (closure)
     - 0
     - +5.2 (closure)
     - 0
     - 0
     - not recorded
     - :doc:`014-hold-repair`
   * - 20
     - core
     - routed hold stage with fill cleared locally on run 15's closure output
     - 
     - 
     - +3.5 (measured on the result)
     - 
     - 0
     - not recorded
     - :doc:`014-hold-repair`
   * - 21
     - slice and core
     - ``make signoff`` from a clean checkout at ``75ac5cd``: both revisions to GDS and views, release sign-off, own checks
     - +19.3, +7.30
     - 0, 0
     - +9.3, +3.56
     - 0, 0
     - 0, 0
     - 4,082, 2,342
     - :doc:`016-clean-signoff-hold-stages`
   * - 22
     - core
     - grids on copies of run 15's routed and tree databases: drop analysis, and global route with the hold stage
     - −24.5 to −82.9 (global route, new session)
     - 
     - 
     - 0
     - not routed
     - not recorded
     - :doc:`015-core-grid`
   * - 23
     - core
     - M8 every 5 um and setup repair at global route (``92e298f``), from run 15's tree to the final database; timing and drop sign-off
     - +11.37
     - 0
     - +3.81
     - 0
     - 0 (router)
     - not recorded
     - :doc:`015-core-grid`
   * - 24
     - slice and core
     - ``make signoff`` from a clean checkout at ``e9bbf65`` (the new grid): base revision to GDS, views, release sign-off and own checks; the ECO's route stopped on DRT-1231; with the retry of ``7f1a7f2`` it ends at 233 violations
     - +19.3, +8.21
     - 0, 0
     - +9.3, +3.02
     - 0, 0
     - 0, 0
     - 4,082, 2,358
     - :doc:`017-clean-signoff-new-grid`
   * - 25
     - core
     - clock nets at double width and spacing: estimate on run 23's extraction, global route on run 24's tree, detailed route stopped in its second iteration; the 31 slow nets alone on run 24's routed base with every signal net routed again: 51,537 violations after the first iteration, then the router's connectivity check stopped
     - +8.25 (global route)
     - 0
     - +10.56 (global route)
     - 0
     - 26,557 after the router's first iteration (stopped)
     - not recorded
     - :doc:`018-clock-wire-rule`
   * - 26
     - core (ECO)
     - the I/O ECO on run 24's base: the strip's nets and the markers' nets routed again (81 markers stay), then every signal net on its guides (0); ECO revision to GDS, views, release sign-off and own checks at ``f43bc56``
     - +14.80
     - 0
     - +1.31
     - 0
     - 0, 0
     - not recorded
     - :doc:`019-eco-route`
   * - 27
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``9196e3e`` (release 1.0): both revisions to GDS and views, release sign-off on four configurations, change budget and own checks; 4 of 26 steps fail, all on pending items
     - +19.3, +8.21; ECO +14.80
     - 0, 0
     - +9.3, +3.02; ECO +1.31
     - 0, 0
     - 0, 0
     - 4,082, 2,358
     - :doc:`020-release-signoff`
   * - 28
     - core
     - the tree stage of ``38f4acb`` (leaf buffers moved with their dummy loads, slow tree nets split) on run 27's placement, 4 threads, to GDS and views; sign-off without the release bars; the I/O ECO on it
     - +5.56
     - 0
     - +2.79
     - 0
     - 0, 0
     - not recorded
     - :doc:`021-leaf-buffers`
   * - 29
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``cd4ef5e`` (release 1.1, the tree stage of ``38f4acb``): both revisions to GDS and views, release sign-off on four configurations, change budget and own checks; 4 of 26 steps fail, all on pending items; both cores fail only ir (``tool:``) and record
     - +19.3, +14.23; ECO +7.31
     - 0, 0
     - +9.3, +3.40; ECO +3.56
     - 0, 0
     - 0, 0
     - slice not recorded; core 2,323 (sign-off's cell area)
     - :doc:`022-clean-signoff-leaf-buffers`
   * - 30
     - core
     - tree stage trials on run 27's placement (4 threads): slice trunk in legs of at most 40 um, ``BUFx12f`` at the SRAM clock pins, gate clusters of 6 gates over 30 um (30b), and the tree builder's first buffers moved to their loads (30d, the flow); long-wire rules of 40 and 60 um (30a, 30c) stopped at global route; 30b and 30d to GDS and views, sign-off's slack and clocks groups, flat timing and the own clock-slew check
     - +5.87 (30b +5.76)
     - 0
     - +4.69 (30b +3.99)
     - 0
     - 0, not run
     - not recorded
     - :doc:`023-slice-trunk`
   * - 31
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``0876ef6`` (release 1.2, the tree stage of run 30d): both revisions to GDS and views, release sign-off on four configurations, change budget and own checks; 4 of 26 steps fail, all on pending items; both cores fail only ir (``tool:``) and record; own clock-path check 1, 5 and 4 pins over in both revisions
     - +19.3, +5.87; ECO +13.04
     - 0, 0
     - +9.3, +4.69; ECO +4.33
     - 0, 0
     - 0, 0
     - slice not recorded; core 2,342 (sign-off's cell area)
     - :doc:`024-clean-signoff-slice-trunk`
   * - 32
     - core
     - tree stage trials on run 27's placement: repeaters in legs of at most 50 um on the distribution's wires (32a, stopped at global route: registers spread over 72 ps), and the clock gates moved to their registers before clustering (32b, the flow) to GDS and views; own clock-path check passes (0 pins over); sign-off's slack and clocks groups and flat timing pass; other groups and the ECO not run
     - +16.53
     - 0
     - +3.80
     - 0
     - 0, not run
     - not recorded
     - :doc:`025-distribution-repeaters`
   * - 33
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``f909562`` (the tree stage of run 32b): both revisions to GDS and views, release sign-off on four configurations, change budget and own checks; 2 of 26 steps fail; the own clock-path check passes in both revisions; the ECO core fails only ir (``tool:``) and record, the base core also data slew at FF (8 pins, 325.8 ps against 320 ps)
     - +19.3, +16.55; ECO +12.70
     - 0, 0
     - +9.3, +3.97; ECO +5.15
     - 0, 0
     - 0, 0
     - slice not recorded; core 2,370 (sign-off's cell area)
     - :doc:`026-clean-signoff-repeaters`
   * - 34
     - core
     - global-route repair with a 10% slew margin, on run 32b's global route, to GDS and views (detailed route on 4 threads): no data pin over its slew limit after the closure (run 33: 8 at FF); sign-off's electrical, slack, clocks and routing groups, the own clock-path check and flat timing pass; the ECO revision built on it passes the same groups (setup +10.81 ps, hold +4.39 ps)
     - +11.95
     - 0
     - +4.52
     - 0
     - 0, not run
     - not recorded
     - :doc:`027-grt-slew-margin`
   * - 35
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``227a605`` (the global-route repair of every net within 10% of its slew limit): 2 of 26 steps fail; no data pin over its slew limit (290.2 ps worst at FF; run 33: 325.8 ps); the base core fails only its pending items and the two pending rows of run 33's data-slew miss, which now cover nothing; the ECO core fails ``[frozen]`` on one leaf buffer that the closure's hold round swapped to SLVT, besides its pending items
     - +19.3, +15.19; ECO +11.44
     - 0, 0
     - +9.3, +3.18; ECO +3.08
     - 0, 0
     - 0, 0
     - slice not recorded; core 2,372 (sign-off's cell area)
     - :doc:`028-clean-signoff-grt-margin`
   * - 36
     - core, ECO revision
     - ``make signoff`` at ``7487c1a`` (the closure leaves the frozen tree alone) on run 35's build, the ECO core built again from its closure stage: the ECO core fails only its pending items (drop ``tool:``, record); ``[frozen]`` passes; 1 hold buffer; the base core's electrical group passes with run 33's two pending rows removed
     - +11.44
     - 0
     - +5.33
     - 0
     - 0, 0
     - not recorded
     - :doc:`029-eco-frozen-closure`
   * - 38
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``230d211``, release 1.3 (the ECO's closure kept off the frozen tree): 2 of 26 steps fail, both cores' sign-offs, on their pending items alone (drop ``tool:``, record); both slices signed off; every own check passes in both revisions; slices and base core the same DEF as run 35, the ECO core the same as run 36
     - +19.3, +15.19; ECO +11.44
     - 0, 0
     - +9.3, +3.18; ECO +5.33
     - 0, 0
     - 0, 0
     - slice not recorded; core 2,372 (sign-off's cell area)
     - :doc:`030-release-1.3`
   * - 39
     - slice and core, both revisions
     - ``make signoff`` from a clean checkout at ``d3a66dc`` (map parts done once across ``rst_n``): both slices fail sign-off, on four gain-word registers that the clock-leaf stage hung on other clocks (fixed in ``fa8c2af``) and on a tree branch with 20 late leaves on one net (slew 340 ps at FF, port skew 59.6 ps); the base core misses data slew at 62 pins at FF; stopped at 02:08 in the ECO core's sign-off
     - slice +7.8
     - not recorded
     - slice +3.8
     - not recorded
     - slice 0 judged markers
     - slice 4,016 (sign-off's cell area)
     - :doc:`031-map-parts-layout`
   * - 40
     - slice
     - tree stage on run 39's placement with the late-leaf move capped at 4 leaves a net: 4 moved, 28 of 32 late leaves stay late; not committed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`031-map-parts-layout`
   * - 41
     - slice
     - ``make signoff`` from a clean checkout at ``652460e`` (late slice branches split in halves): stopped at the slice's tree stage, leaves -23.7 to 31.4 ps from the mean
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - :doc:`032-slice-tree-core-slew`
   * - 42
     - slice and core
     - ``make signoff`` from a clean checkout at ``f79213a``, resumed at ``a0e89fb`` and ``b6e1e20`` for changes of the core's flow alone: the slice passes equiv, rtl, gatesim and clocks (port skew 37.9 ps) and fails its drop (1.48% on VSS at a split buffer above an SRAM); the core stopped in its global-route stage (DPL-0036)
     - slice +9.3
     - 0
     - slice +4.9
     - not recorded
     - slice passes the deck
     - slice 3,973 (sign-off's cell area)
     - :doc:`032-slice-tree-core-slew`
   * - 43
     - core
     - global-route stage on run 39's core with the fanout limit: slew repair after setup leaves -97.6 ps; slew repair first, then setup: +8.2 ps, hold +10.11 ps, 0 pins over
     - not routed
     - not routed
     - not routed
     - not recorded
     - not routed
     - not recorded
     - :doc:`032-slice-tree-core-slew`
   * - 44
     - slice and core
     - ``make signoff`` at ``f1a0173`` in run 42's folder (split buffers clear of the SRAMs; the global-route stage in the flow's reach): the slice passes its drop and fails port skew (50.0 ps at SS); the core's global-route stage ends at setup +10.00 ps, hold +10.07 ps, 0 pins over; stopped in the core's detailed route
     - slice +8.6
     - 0
     - slice +6.1
     - not recorded
     - slice passes the deck
     - slice 3,985 (sign-off's cell area)
     - :doc:`032-slice-tree-core-slew`
   * - 45
     - core
     - global-route stage of ``f1a0173`` on run 42's core: the repeater legalized, setup -12.98 ps, hold +10.02 ps, 0 pins over; stopped in detailed routing
     - not routed
     - not routed
     - not routed
     - not recorded
     - not routed
     - not recorded
     - :doc:`032-slice-tree-core-slew`
   * - 46
     - slice
     - ``make final-slice views-slice`` at ``2ff8e3f`` on run 42's placement (late leaves to the copy, the others stay), then the sign-off command's clocks and ir groups: leaves -24.0 to 25.1 ps from the mean; clocks pass (port skew 31.4 ps at SS), drop passes (0.588% on VDD, limit 0.6%); the other groups not run
     - slice +5.2 (closure)
     - 0
     - slice +6.6 (closure, FF)
     - 0
     - not judged
     - not recorded
     - :doc:`032-slice-tree-core-slew`
   * - 47
     - slice and core
     - ``make signoff`` from a clean checkout at ``92791b5`` (core sign-offs at ``de18549``): both slices signed off; base core flow, flat timing, scan shift, clock-path slew, layout, xsim and vt-share pass; ECO stopped by hand; the machine stopped during the base core's sign-off (every group that had ended passed but the ``tool:`` drop)
     - slice +5.2, core +13.9
     - 0
     - slice +6.6, core +3.6 (closure)
     - 0
     - slice passes the deck; core not ended
     - slice 3,956 (sign-off's cell area)
     - :doc:`033-map-parts-signoff`
   * - 48
     - core
     - the core on run 46's slice (run 47's base to the byte), then the I/O ECO: 158 registers re-hung, ``clkbuf_split_0`` among the leaves; the ECO's sign-off fails clock-pin slew (72.6 ps at TT, limit 60) besides the ``tool:`` drop
     - ECO +5.8 (closure)
     - 0
     - ECO +5.8 (closure, FF)
     - 0
     - not ended
     - not recorded
     - :doc:`033-map-parts-signoff`
   * - 49
     - core
     - the ECO of ``9f15dff`` (leaf rule) on run 48's base: ``clkbuf_split_0`` left out, 159 registers re-hung, leaves 7 to 11 emptied; lost when the machine stopped in detailed routing
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not recorded
     - :doc:`033-map-parts-signoff`
   * - 50
     - slice and core
     - ``make signoff`` from a clean checkout at ``7d5e0e7``, release 1.4 (158 min): 25 of 27 steps pass, both slices signed off, both cores fail only on the ``tool:`` drop and the record, every own check passes in both revisions
     - slice +5.2, core +13.9, ECO +11.5
     - 0
     - slice +6.6, core +5.3, ECO +6.6 (FF)
     - 0
     - 0 judged markers at every level
     - slice 3,956, core 2,335 (sign-off's cell area)
     - :doc:`033-map-parts-signoff`
