Design review
=============

The plan was reviewed once before any design work, against the statement of
work alone, by working concrete cases through it. Each fault below was shown
with a failing case, and the plan was fixed before the RTL was written. The last
column names the testbench run (``+test=NAME`` of ``tb/dep_core_tb.sv``) or the
flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A coefficient word takes eight 32-bit writes, but neither SRAM has a
       write mask, so a part written alone overwrites the rest of the word. A
       core reset between parts 3 and 4 would commit a word that is half reset
       values.
     - serious
     - Each slice, and the top for the bad maps, stages one word with a mask of
       the parts received and writes it whole once every part of one address is
       in. A part for another word discards the partial word and sets a sticky
       error bit. A reset empties the staging, so a word cut by a reset is never
       written and the next part for another word sets the error bit
       (interface, Map words and parts).
     - ``maps``: words in order, out of order, interleaved with another word
       and cut by a core reset, every word read back, error bits checked
   * - 2
     - After reset the slice prefetches gain word 0 from unwritten SRAMs, so
       channels 0 to 7 of the first view, and of the first view after the gains
       are rewritten, are scaled by stale gains. The top has not fetched bad-map
       row 0 when the first sample arrives.
     - serious
     - The slices get ``run``. When ``RUN`` rises each slice reads gain words 0
       and 1 afresh and the top reads bad-map row 0, and samples are accepted 16
       cycles later. A held gain word that a map write replaces is read again.
     - ``startup``: maps loaded after reset, first sample as soon as the
       ``RUN`` write is acknowledged, second scan after the gains are
       rewritten, a held gain word rewritten
   * - 3
     - The references change at the slice pins with ``in_first`` while the last
       samples of the previous view are still between the input register and
       the subtraction, so five pairs per slice per view would use the next
       view's reference.
     - serious
     - The slice captures ``ref_low`` and ``ref_high`` into a pending register
       with the ``in_first`` sample and applies them when that sample reaches
       the subtraction. The top presents the references with that sample and
       holds them for the view pair.
     - ``workload``: back-to-back view pairs with different references on all
       four streams
   * - 4
     - The throughput goal of a pair every 2 cycles fails with 3 or 4 basis
       multipliers, and the plan gave 4 no schedule and the host no input rule.
     - serious
     - Five multipliers are planned and the goal is set for them. The RTL keeps
       3, 4 and 5 with fixed pair intervals of 4, 3 and 2 cycles, each
       multiplier doing a pair's products within one interval, and the host
       starts channels at least one interval apart.
     - Trial synthesis record (cells at each value); ``workload`` prints
       ``FIGURE pair_interval_cycles``
   * - 5
     - Sample 0xFFFFFF times gain 0x4001 overflows a 24-bit intensity and wraps
       to 1,023, so an air channel reads as thick water. A zero sample or zero
       gain leaves the normalizer no leading one.
     - serious
     - The intensity saturates at 2^24 − 1, a zero intensity gives the largest
       line integral, and both basis values saturate at 21 bits.
     - ``startup``: samples 0 and 0xFFFFFF against gains 0, 0x4000 and 0xFFFF,
       coefficients that drive both basis values past their range;
       ``mixed``: line-integral saturation
   * - 6
     - With ``scan_en`` and ``test_mode`` registered at the slice pins, shifted
       data flips the register on the chain and cuts shift, and case analysis
       stops at the register.
     - serious
     - ``clk``, ``scan_en`` and ``test_mode`` are not registered. The test pins
       are buffered nets to every scan-enable and clock-gate test-enable pin.
     - Scan shift simulation through every chain (not yet run); sign-off timing
       in ``shift`` and ``func``
   * - 7
     - Four slices of 105 um with 10 um channels fill the whole 450 um width,
       leaving no room for the east strip with the output registers and the
       spare cells.
     - serious
     - The die width is four slices, three channels of at most 10 um and an
       east strip of about 15 um.
     - Floorplan check in CI (outline ratio, channels, strips, pin sides); the
       placed core
   * - 8
     - A slice sized from its synthesized area lands at 55.6 to 58.3% after
       routing, because of hold buffers on the 816 SRAM inputs, taps and growth
       from scan netlist to routing. The top's two SRAMs add about 2,600 hold
       buffers.
     - serious
     - The slice core is sized from the predicted final area. SRAM clock pins
       are driven about 50 ps early so that their inputs meet hold without
       buffer chains.
     - Utilization check on the final routed slice (not yet run); hold buffer
       count in the run records
   * - 9
     - A 20 x 20 multiply-add needs about 665 ps of logic at SS, all of one
       stage, so each Horner step of the log needs two stages.
     - minor
     - The log has seven stages and the latency is 27 of 28.
     - Placed timing of the slice at SS; ``FIGURE latency_cycles`` in every run
   * - 10
     - The maps fill 19,456 words of 32 bits, so a byte address of 16 bits
       reaches only 16,384 of them.
     - minor
     - ``reg_addr`` counts 32-bit words.
     - ``maps``: the last word of every map and every register written and read
       back
   * - 11
     - An asynchronous reset assertion needs either the raw pin in logic after
       the synchronizer, which the reset crossing rule rejects, or two
       asynchronous-clear stages, which are not scan flops.
     - minor
     - Both synchronizer stages are ``DFFASRHQNx1`` flops off the chains. The
       reset crossing is declared for ``func`` and test mode has an entry of its
       own.
     - Sign-off crossings in every mode (not yet run); the four-state reset
       simulation (not yet run)
