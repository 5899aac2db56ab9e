Run 3: trial synthesis of the slice's multiplier count
======================================================

The slice was synthesized with 3, 4 and 5 basis multipliers
(``make trial-synth``), with the settings that the flow keeps: Yosys with
ABC's area script at a 900 ps target, SS libraries, RVT for flops and LVT
beside it, and no SLVT in synthesis.

.. list-table::
   :header-rows: 1

   * - BASIS_MULTIPLIERS
     - Standard cells
     - Cell area (um²)
     - Flops
     - Pair interval
     - Core latency
   * - 3
     - 24,767
     - 3,139.8
     - 3,106
     - 4
     - 29
   * - 4
     - 28,412
     - 3,561.6
     - 3,228
     - 3
     - 29
   * - 5
     - 32,749
     - 3,996.5
     - 3,030
     - 2
     - 27

Three multipliers come nearest the planned 25,000 cells. They halve the
throughput, which the statement of work gives as a pair every two cycles and
the locked goal holds at 2.0, and with three or four the basis stage needs 10
stages instead of 8, so the core latency is 29 against its limit of 28. Five
multipliers meet both, at 32,749 cells, within the limit of 50,000, and the
slice still fits the 53% utilization target on a 114.5 x 200 um outline
(run 4). ``BASIS_MULTIPLIERS`` therefore stays at 5.

The core's own logic synthesizes to 10,617 cells (1,563.9 um², 3,212 flops),
above the planned 9,000 and within its limit of 18,000. Most of its flops are
the reference log's per-stream copies, the bad-map row buffers and the wire
stages of the four streams.
