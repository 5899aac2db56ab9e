Nagano-DEP specification
========================

Nagano-DEP is the dual-energy preprocessing core of a rapid-kVp-switching CT
data-acquisition ASIC, built in ASAP7 at 1.11 GHz. The X-ray tube switches
voltage from one view to the next, and each detector module sends a channel's
low- and high-energy samples back to back. The core has four identical slices,
each serving 64 columns by 64 rows of channels, so a 1,024-column detector uses
four chips. A slice scales each sample by the gain of its energy, takes a
piecewise-quadratic log less the view's tube-output reference, pairs the two
energies of a channel and evaluates a second-order bivariate polynomial for
water and one for iodine. The top holds the register port, the view sequencer,
the reference log and the bad-channel maps.

The ports, registers and protocols are in :doc:`interface`. This page gives the
arithmetic, the pipeline, the memories, the clocks and resets, and the
floorplan.

Number formats
--------------

A format Sm.f is signed two's complement with m integer bits and f fraction
bits (1 + m + f bits in all). Um.f is unsigned.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - Sample x
     - 24
     - U24.0
   * - Gain g
     - 16
     - U2.14
   * - Scaled intensity I
     - 24
     - U24.0
   * - Line integrals pL, pH and references
     - 20
     - S5.14, in base-2 log units
   * - Basis coefficients a0 to a5
     - 21
     - S4.16
   * - Basis values (water, iodine)
     - 21
     - S7.13

The line integrals use log2, not the natural log. The factor ln 2 is folded into
the basis coefficients by the host.

Arithmetic
----------

All shifts of signed values below are arithmetic, so they round toward minus
infinity. Saturation clamps to the format's range.

Gain
~~~~

I = min((x · g + 2^13) >> 14, 2^24 − 1). A sample of 0xFFFFFF with a gain of
0x4001 saturates to 2^24 − 1, so an air channel never wraps to a small
intensity.

Log
~~~

For I = 0, the line integral is the largest value, p = 2^19 − 1, whatever the
reference. Otherwise:

1. e is the position of the leading one of I (0 to 23), and the normalized
   mantissa is n = I << (23 − e). Its fraction f is bits 22:0 of n.
2. The segment s is bits 22:19 of n and the offset d is bits 18:7 (12 bits).
3. With the segment's constants c0, c1 and c2 from the table below,
   t = c1 + ((c2 · d) >> 12) and y = c0 + ((t · d) >> 12). y is log2(1 + f)
   in units of 2^-18.
4. log2(I) in S5.14 is L = (e << 14) + ((y + 8) >> 4).
5. p = sat20(ref − L), where ref is the view's reference of the sample's
   energy.

Over every 24-bit intensity, L differs from the exact log2(I) by at most
0.971 of its last bit (2^-14). Most of that is the truncation of d.

The segment table is generated, with its error bound, by
``model/log_table.py``, which also writes ``rtl/dep_log_table.sv``.

.. list-table::
   :header-rows: 1

   * - s
     - c0
     - c1
     - c2
   * - 0
     - 1
     - 23620
     - −695
   * - 1
     - 22929
     - 22232
     - −618
   * - 2
     - 44546
     - 20999
     - −553
   * - 3
     - 64994
     - 19895
     - −497
   * - 4
     - 84392
     - 18901
     - −450
   * - 5
     - 102844
     - 18001
     - −409
   * - 6
     - 120438
     - 17184
     - −374
   * - 7
     - 137249
     - 16437
     - −342
   * - 8
     - 153345
     - 15753
     - −315
   * - 9
     - 168783
     - 15123
     - −291
   * - 10
     - 183616
     - 14542
     - −269
   * - 11
     - 197890
     - 14003
     - −250
   * - 12
     - 211644
     - 13504
     - −233
   * - 13
     - 224915
     - 13038
     - −217
   * - 14
     - 237736
     - 12604
     - −203
   * - 15
     - 250137
     - 12197
     - −191

Basis polynomial
~~~~~~~~~~~~~~~~

For each material, with its coefficients a0 to a5 from the channel's column:

B = a0 + a1·pL + a2·pH + a3·pL² + a4·pL·pH + a5·pH²

is evaluated in two rounds as

1. q3 = a3·pL, q4 = a4·pH, q5 = a5·pH (41-bit products with 30 fraction bits),
   then s1 = a1 + ((q3 + 2^13) >> 14) + ((q4 + 2^13) >> 14) and
   s2 = a2 + ((q5 + 2^13) >> 14), both with 16 fraction bits in 28 bits, which
   cannot overflow;
2. r1 = s1·pL and r2 = s2·pH (30 fraction bits), then
   S = (a0 << 14) + r1 + r2 and B = sat21((S + 2^16) >> 17).

The output word is ``{bad, B_iodine, B_water}``, where ``bad`` is 1 when either
bad-channel map marks the channel.

Pipeline
--------

Each register in the path from pin to pin is one cycle. Edge 0 captures the
high-energy sample in the input port register, the output port register takes
the basis word at edge 27, and the receiver captures it at edge 28.

.. list-table::
   :header-rows: 1

   * - Where
     - Stage
     - Registers
   * - top
     - input port register, at the west edge
     - 1
   * - top
     - sequencer tag (first of view, bad flag, stream position)
     - 1
   * - top
     - wire stage above the slice
     - 1
   * - slice
     - input register at the pins
     - 1
   * - slice
     - gain: select the gain from the held word and multiply (two stages),
       round and saturate
     - 3
   * - slice
     - log: normalize, segment look-up, first multiply-add (two stages),
       second multiply-add (two stages), subtract the reference and saturate
     - 7
   * - slice
     - pair the low and high line integrals
     - 1
   * - slice
     - basis: the products of round 1, their rounding and sums, round 2, the
       final sum, rounding and saturation (see Basis multipliers)
     - 9
   * - slice
     - output register at the pins
     - 1
   * - top
     - wire stage above the slice, wire stage toward the east edge, output
       port register
     - 3
   * - total
     - 
     - 28

Every stream passes the same number of registers and all slices are the same,
so the latency is 28 for every channel, which is the limit.

Basis multipliers
~~~~~~~~~~~~~~~~~

The slice's size is set by the number of multipliers in the basis product
array. Trial synthesis gave 24,767 cells for three, 28,412 for four and 32,749
for five (run records, Run 3: trial synthesis) against the planned 25,000, and
the count nearest the planned size is taken, so a slice has three. That trial's
three-multiplier slice had an earlier schedule with ten basis stages. The
schedule below synthesizes to 27,204 cells (Run 9), still nearer the planned
size than four or five multipliers. Each pair
needs ten products, and three multipliers do them in four cycles. A stream
therefore carries at most one sample every second cycle (interface, Sample
streams), its pairs start at least four cycles apart, and a slice delivers a
pair every fourth cycle, as the statement of work allows for three
multipliers.

Every multiplier does all of one pair's products within four consecutive
cycles, at fixed offsets from the pair's cycle P, the cycle in which the pair
register holds the Booth digits of both samples. Pairs that start four or more
cycles apart then never meet on a multiplier, whatever the gaps between them.
A table indexed by P mod 4 would not do, because a pair that starts five or six
cycles after the one before it would find a multiplier still held by that one.

The low-energy sample comes at least two cycles before the high-energy one, so
its digits and its column's coefficient word are in registers by cycle P - 1,
when the high-energy sample enters the pair stage. Multiplier 0 (21 x 20 bits)
starts the water product a3·pL there. Multipliers 1 and 2 are 28 x 20 bits,
because they also take the sums s1 and s2. A product issued in cycle t is in
the multiplier's sum and carry register in t + 1, rounded in t + 2, part of a
sum in t + 3, and its second-round product, issued then, ends in the basis
register in t + 7.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Multiplier 0
     - Multiplier 1
     - Multiplier 2
     - Adders (registered at the end of the cycle)
   * - P - 1
     - a3w·pL
     - 
     - 
     - 
   * - P
     - a4w·pH
     - a5w·pH
     - 
     - round q3w
   * - P + 1
     - a3i·pL
     - a4i·pH
     - 
     - round q4w and q5w
   * - P + 2
     - a5i·pH
     - 
     - 
     - s1w, s2w; round q3i and q4i
   * - P + 3
     - 
     - s2w·pH
     - s1w·pL
     - s1i; round q5i
   * - P + 4
     - 
     - 
     - s1i·pL
     - water r1w + r2w; s2i
   * - P + 5
     - 
     - 
     - s2i·pH
     - water a0 sum and rounding; r1i kept as one word
   * - P + 6
     - 
     - 
     - 
     - water saturation; iodine r1i + r2i
   * - P + 7
     - 
     - 
     - 
     - iodine a0 sum and rounding; water result held
   * - P + 8
     - 
     - 
     - 
     - iodine saturation

The pair's basis word is in the basis register in cycle P + 9, nine registers
after the pair register, and the slice's output register takes it at the end
of that cycle. Multiplier 0 works in cycles P - 1 to P + 2, multiplier 1 in P
to P + 3 and multiplier 2 in P + 3 to P + 5. Every rounder, adder and holding
register likewise serves one pair only within four consecutive cycles at fixed
offsets (the table), so pairs four or more cycles apart never share one. Operands that a pair still needs after the next pair can
overwrite them are kept: iodine's a0, a1 and a2 and water's a0 from cycle
P + 2, the digits of pL and pH from P + 3, and the bad flag in a delay line.

Nine basis registers are the fewest with this split of the stages. For eight,
every second-round product would have to be issued by P + 4 and so every
first-round product by P + 1, and nothing could be issued in P + 2. Any four
consecutive cycles would then hold at most three useful slots, nine for the
three multipliers against ten products. Saving a cycle would need two stages
merged (the rounding with the sums, or the final sum with the saturation),
which lengthens the slice's longest paths. That was not tried, since 28 meets
the limit.

Gain prefetch
~~~~~~~~~~~~~

Gain word w of an energy is in the energy's SRAM w mod 2 at address w div 2.
The slice holds the current gain word of each energy and the next one. When a
channel's high-energy sample leaves the gain stage and the channel is the last
of its word, the next word becomes current and the word after it is read from
the other SRAM of the pair. A word lasts at least 32 cycles and its read
takes 2, so a gain read adds no latency. When ``run`` rises, word 0 and word 1
are read afresh, and they are in place three cycles after the slice's pin
register sees ``run``. A map write that replaces a held word makes the slice
read it again: the read is issued in the cycle after the write and the word
register loads a cycle later.

Coefficients
~~~~~~~~~~~~

The slice reads the coefficient word of a channel's column when the
channel's low-energy line integral enters the pair stage, so the read costs no
latency. The word returns in the next cycle and is held, all twelve
coefficients, until the next channel's word returns, at least four cycles
later. The coefficient SRAM is read at most once in four cycles, and map
accesses to it use the other cycles.

Bad-channel maps
~~~~~~~~~~~~~~~~

The top reads a row of both bad maps for one stream at a time. Each stream
holds the union of the two maps for its 64 columns, for its current row and for
the next row. When a stream starts a row, it asks for the row after it, and a
round-robin arbiter serves the four streams and the map loader within a few
cycles. A row lasts at least 128 cycles, so the prefetch is always in time.
When ``RUN`` rises the top reads row 0 once for all four streams.

The loader writes a whole row into one map in one SRAM cycle, w, and in the
same cycle reads that row of the other map. In cycle w + 1 the top forms the
new union, the written map's row coming from the staging word, and loads it at
the end of that cycle into every buffer that holds the row after that edge:
the next-row buffer of each stream whose next row it is, and the current-row
buffer of each stream whose current row it is or becomes at that edge. A fetch
of the row that is in flight was read from the SRAM either after the write,
and then returns the new row, or before it, and then lands by the end of
cycle w, before the refresh. The sequencer tags a sample with the bit of the
current-row buffer in the cycle that accepts it, so every sample accepted from
cycle w + 2 on has the new bit, and every sample accepted before w the old one.

View sequencer
~~~~~~~~~~~~~~

For each stream the sequencer counts the energy, the column, the row and the
view pairs. It tags the first sample of each view pair (``in_first``) and
every sample with its channel's bad flag, and loads the stream's reference
registers from entry ``VIEW_COUNT`` mod 16 of the reference log when it tags
a first sample. The references reach the slice in the same cycle as that
sample. The slice keeps them in a pending register and applies them when the
tagged sample reaches the subtraction, so the samples of the old view that are
still in the log stage (at most five) use the old reference.

Start-up
~~~~~~~~

``RUN`` rising clears the positions, starts the slices' gain fetch of word 0
and 1 and the top's fetch of bad-map row 0, and opens the input 16 cycles
later. The fetches take fewer than 10 cycles, including the wire stage that
carries ``run`` to the slices. The positions count accepted samples only, so a
stream that sends in the 15 cycles before the input opens has its samples
dropped and every later sample at the wrong position. The sequencer's drop
signal in a cycle with ``RUN`` set marks this in ``STATUS.START_ERROR``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Address
   * - Gain, low energy
     - ``fakeram_256x128``
     - 2 per slice
     - 8 gains of 16 bits
     - gain word w in SRAM w mod 2 at w div 2
   * - Gain, high energy
     - ``fakeram_256x128``
     - 2 per slice
     - 8 gains of 16 bits
     - as above
   * - Coefficients
     - ``fakeram7_64x256``
     - 1 per slice
     - 12 coefficients of 21 bits
     - column
   * - Bad map, low and high
     - ``fakeram7_64x256``
     - 2 at the top
     - 256 flags, one per core column
     - row

Each SRAM sits behind a wrapper (``dep_sram_256x128``, ``dep_sram_64x256``),
the only module that names the macro. The kit ships no model of
``fakeram7_64x256``, so the project has its own (``rtl/fakeram7_64x256.sv``).
Both macros read one cycle after the address and ask for 50 ps of setup and hold
on every input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Domain
   * - ``clk``
     - 900 ps
     - 10 ns
     - data path, sequencer, loader, SRAMs
   * - ``reg_clk``
     - 20 ns
     - 10 ns
     - register port only

The register port crosses to ``clk`` by a four-phase level handshake. The
request level and the acknowledge level each pass a two-flop synchronizer
(``dep_sync``). Address, data and read data are held stable while the handshake
is in progress, so they cross without synchronizers.

Each reset pin drives a synchronizer in its own domain (``dep_reset_sync``).
Its first two stages are asynchronous-reset flops (``DFFASRHQNx1``) off the
scan chains. The pin clears stage 1 and sets stage 2 at once, and after the pin
rises a 1 passes through them in two edges. Two plain flops follow (``u_stage3``
and ``u_stage4``, scan flops), and stage 4 drives the domain's reset, so the
reset is asserted and released at rising edges of the domain's clock and every
flop sees it change on the same edge. Stage 3 samples the asynchronous set of
stage 2, so it can go metastable when the pin falls, and stage 4 gives it a
cycle to resolve. The reset is used synchronously everywhere, because no ASAP7
scan flop has an asynchronous reset. The core's reset reaches each slice
through a register in the top and a register at the slice's pin. In test mode
the synchronizers are bypassed.

The register port's request level is gated by stage 2 of the ``reg_clk``
synchronizer, which is asserted as soon as ``reg_rst_n`` falls. At power-up the
``clk`` side therefore never sees the random state of the request register,
even before ``reg_clk`` has ticked.

Number the rising edges of a domain's clock from the first one after the pin
changes. Stage 3 takes the asserted stage 2 at edge 1, or at edge 2 if the pin
fell within its setup time, so the logic is reset from edge 3 (or 4). Stage 1
loads its 1 at edge 1 after the pin rises, or at edge 2 if the pin rose within
its recovery time, and stage 4 releases the reset three edges later, so the logic
is still reset at edge 4 (or 5) and runs from the edge after. A pin held low
over N edges, numbered 1 to N from its fall, therefore resets the logic from
edge 4 at the latest to edge N + 4 at the earliest, which is at least N + 1
edges.

The shortest resets that work follow from these cases.

.. list-table::
   :header-rows: 1

   * - Reset
     - Requirement
     - Edges of reset in the logic
     - Pin edges
   * - ``rst_n``
     - Every flop of the top and of the slices is reset once. The slices are
       reset two edges after the top, so the top must still be in reset when
       they are, or its output wire stages pass on a slice output from before
       the reset.
     - 3
     - 2
   * - ``reg_rst_n``
     - The request register is cleared, at edge 4 at the latest, before stage 2
       lets the request through, after edge N + 2 at the earliest. ``reg_ack``
       and ``reg_rdata`` are cleared once.
     - 3
     - 2

The register crossing adds nothing. Its request and acknowledge are levels, the
``clk`` side keeps its acknowledge through its reset while the request is up,
and it also takes there the acknowledgement of a map write that is stored at
the edge at which its reset takes effect (a bad-map row) or by a slice in the
two edges after it. The slices are reset two edges after the top, so a slice
may still store a part whose ``map_req`` was up; it stores none at the edge at
which its own reset takes effect, which clears its ``map_ack``. Every map part
is therefore done exactly once, acknowledged, or held and done after the
reset. A ``reg_rst_n`` of even two ``reg_clk`` edges holds the request low far
longer than the two ``clk`` edges that its synchronizer needs. The interface's
16 ``clk`` cycles and 4 ``reg_clk`` cycles therefore hold with margin and are
kept.

Register banks that load rarely (gain words, row buffers, the reference log,
staging words) are clocked through ``dep_clock_gate``, an integrated clock gate
whose test enable is ``scan_en``.

Scan
----

Every flop is a scan flop except the first stage of each ``dep_sync`` and the
two asynchronous-reset stages of each ``dep_reset_sync``. Each chain stays in
one clock domain and holds at most 1,200 flops. A slice has four chains. The
core gives each slice chain and each of its own chains a ``scan_in`` and
``scan_out`` pin.

Partitions and floorplan
------------------------

.. code-block:: text

    north: register port, clk, reg_clk, test pins
   +------------------------------------------------------------------+
   | in  | top strip: sequencer, bad-map SRAMs, reference log, loader, |
   |ports| register port, wire stages above each slice                  |
   +-----+------+--+-----------+--+-----------+--+-----------+--+-----+
   | slice 0    |  | slice 1   |  | slice 2   |  | slice 3   |  | out |
   |            |  |           |  |           |  |           |  |ports|
   +------------+--+-----------+--+-----------+--+-----------+--+-----+
    west: sample pins level with the strip     east: basis pins, middle

The four slices stand side by side at the south, slice 0 at the west, with
channels of at most 10 um between them. A top-level strip runs along the north
edge and a narrow strip down the east edge. Every stream runs inside the top
strip or over the slices on M6 and M7, so it crosses no partition.

The bad-map SRAMs stand upright (33.25 x 46.8 um) at the top of the north
strip, above the channels between slices 0 and 1 and between slices 2 and 3,
with their pins facing the middle of the strip. Every SRAM keeps R0, R180, MX
or MY. A quarter turn is not allowed, because every transistor on the die must
keep the same gate direction, and the abstract of an SRAM carries no devices
that DRC or LVS would catch. The north strip is therefore 50 um tall: 46.8 um of
SRAM, a 2 um keep-out above the slices and a row to spare. Slice utilization
(cells, taps and SRAMs over the slice core, on the final routed slice) must be
53% within one point. Because a point is only about 200 um², the slice core is
sized from the predicted final area, and the outline follows from it.

The outline is derived from the placed three-multiplier slice (run 9). On a
first outline of 112 x 190 um its placed cells took 3,840.5 um², its taps
70.3 um² and its SRAMs 7,174 um². With the 4.0% growth from placement to
routing that the first routed slice measured (run 6), cells, taps and SRAMs
come to 11,238 um², which is 53.0% of a 21,204 um² core. The slice height is
chosen for the die's shape. The two stacked gain SRAMs (84 um each) allow a
slice from about 170 to 200 um tall, and the core is four slices, three
channels of 5 um, an east strip of 15 um and a 1.08 um margin on each side
wide, and a slice plus the 50 um north strip and the margins tall. A 200 um
slice would make the die 1.86 times as wide as tall, and a 185 um one 2.13
times, both outside 1.9 to 2.1. At 190 um the core of the slice is 187.65 um
tall (whole rows), so it must be 113.04 um wide, and the slice is
115.2 x 190 um. The core is then 492.96 x 242.16 um (119,375 um²), a ratio of
2.04, with channels of 5 um.

Inside a slice the gain SRAMs stand in columns along the west and east edges
with their pins facing inward, the coefficient SRAM stands near the north centre
facing the basis stage, and the data path runs south past the gain SRAMs and
returns north to the basis stage and the output registers. All slice pins are
on its north edge, in the middle 60% of it, so that the core's bad-map SRAMs
can stand above the channels.

Every functional slice port is registered next to its pin, and the core drives
and receives it from its wire-stage registers right above the slice. The core
side of such a path is a clock-to-output of about 60 ps at SS and a buffered
wire of at most about 50 um, well under 200 ps. Each side of the boundary is
given half of the period: the slice's ports have 450 ps of input and output
delay in ``func`` and 5 ns in ``shift``, with minima of 0.

The slice's clock tree is the tree builder's H-tree over the registers (a
root, two levels of branch buffers and about 110 leaf buffers), with the five
SRAM clock pins hung on it about 50 ps ahead of the registers' mean. Its port
registers must be clocked within 45 ps of that mean at every corner. The
builder puts each branch buffer in the middle of its region, so where the
registers crowd at one end of a region a branch drives many leaves over long
wires and its far leaves come late: on run 39's placement (which runs 41
and 42 repeat) two branches of 24 and 12 leaves, at the slice's north end,
left leaves up to 58.2 ps after the mean. The tree stage
(``split_late_branches`` in ``flow/lib/clock.tcl``) splits each branch with
a leaf more than 20 ps late and more than 8 leaves, in up to two rounds: a
copy of the branch buffer on the branch's own input net, at the centre of
the branch's late leaves (more than 10 ps after the mean), drives them, and
the branch buffer keeps its place and its other leaves. A branch whose
leaves are all late is cut in two halves across the longer side of its
leaves instead, the branch buffer and its copy each at the centre of its
half. A split is kept only if the branch's latest leaf comes nearer the
mean. On that placement the stage splits three branches and leaves the
leaves 24.0 ps before to 25.1 ps after the mean (placement estimate). Cutting
every split branch in halves (run 42) took a leaf that was not late, with
the map's read-data port registers, away with the far half, and the slice
missed its port skew at SS by 5 ps (50.0 ps). Moving the late leaves up
onto an upper net instead, as the stage did up to run 39, put 20 leaf
inputs on one net: they reached 340 ps of slew at FF and the port skew 59.6 ps.

A split buffer stays 3.5 um clear of the SRAMs (their 2 um halo and more
than a row). The lower rail of the first row above an SRAM's halo has no via
stack to the M5 straps over the halo's width, and a branch buffer placed on
it read 1.48% of drop on VSS against the slice's 0.6% (run 42).

Slices route on M1 to M5 and carry power on M1 to M5, with their supply pins on
M5 straps. The top routes signals on M1 to M7 and carries power on M8 and M9
straps, which drop to the slices' M5 pins and to its own rails. The static IR
drop limit of 2% per rail is split into 0.6% inside a slice and 1.4% in the
core's own grid, with every SRAM counted at 3 mW. SLVT cells are at most 25% of
the cells at every level.

Clock tree
~~~~~~~~~~

The core clock enters at the north centre of the core and reaches three
kinds of sinks: the top's own registers (2,902, of which 1,472 sit behind 52
clock gates), the clock pins of the four slices, and the two bad-map SRAMs.
The tree is built as a fixed structure around the tree builder, so that each
group of sinks has a branch of its own and the branches can be set against
each other by measured delay. ``flow/dep_core/clock.tcl`` builds the structure
before the tree builder runs, and ``flow/dep_core/clock_repair.tcl`` lines the
branches up after it.

Structure
^^^^^^^^^

A root buffer (``BUFx12f``) stands at the ``clk`` pin, so that the port's
driver sees one short wire. It drives the heads of all branches.

.. list-table::
   :header-rows: 1

   * - Branch
     - Head
     - Sinks
     - Below the head
   * - Regions
     - one buffer for each region at the middle of its registers
     - free registers: north strip above slice 0 to 3 (254, 548, 128 and
       60) and the east strip (440)
     - the tree builder's tree for that region alone
   * - Gate clusters
     - one buffer for all gates, then one for each cluster
     - 13 clusters of clock gates with 20, 40 or 64 registers each on run
       27's placement (12 in runs 30 and 31, 7 up to run 28)
     - the clock gates (``ICGx3``), then the tree builder's tree for each gate
   * - Slices
     - the slice trunk
     - the four slice clock pins
     - repeaters every 30 um to a pair buffer, then a repeater and a driver
       for each slice
   * - SRAMs
     - a ``BUFx12f`` beside each SRAM's clock pin
     - the two bad-map SRAMs
     - hung on a tree net about 80 ps ahead of the registers' mean

The port registers belong to the regions they stand in: the west edge's to the
north region above slice 0, the east edge's to the east strip. Each edge's
registers therefore share one local tree and one delay line.

Each clock gate first moves to the middle of the box of its registers
(``center_clock_gates``), where the tree builder would move it anyway (its
clock gater move), so that the clusters are formed where the gates will
stand: up to run 31 the gates were clustered at their placed positions, and
the tree builder then took the three reference gates of one cluster from
x = 167 to 197 um out to x = 43, 160 and 273 um (run records, Run 32). The
clock gates are grouped by register count (within a factor of 1.5), no
wider than 30 um and no more than 6 gates to a cluster (``GATE_CLUSTER_SPAN``,
``GATE_CLUSTER_SIZE``). Up to run 28 a cluster took 12 gates over 60 um, and
the farthest gates of two clusters saw 61 to 66 ps at TT after routing. A gated register sees
the edge one gate and one small tree later than the gate's clock pin, about
105 ps for 20 registers and 140 ps for 64 at SS. The tree builder balances the
gate's clock pin and not its registers, which is why run 7's gated registers
came 60 to 100 ps after the free ones. Each cluster now has its own delay line,
so gates with the same branch delay share it. The gates are sized from
``ICGx1`` to ``ICGx3``, because an ``ICGx1`` gave 113 ps of slew at SS into its
first buffer.

Slice trunk
^^^^^^^^^^^

The slice clock pins lie on the slices' north edges at x = 47.1, 166.7, 286.1
and 405.7 um. The trunk runs along the south edge of the north strip, 0.8 um
above the pins:

* a trunk buffer at the middle of the four pins,
* repeaters along the row to a pair buffer at the middle of each pair,
* from each pair buffer, repeaters to a driver (``BUFx16f``) one row above
  each slice's clock pin.

``build_slice_trunk`` divides each of these runs into legs of equal length,
none longer than ``CLOCK_TRUNK_SEGMENT`` (40 um), so a buffer that feeds both
ways feeds at most one leg each way. On the placement of runs 27 to 30 that
gives four legs of 30 um to each pair and two to each slice: every slice sees
the same seven buffers and six wires of 30 um.

Up to run 28 the trunk had one repeater halfway to each pair, so every slice
saw four buffers and three wires of 59.8 um, and the slice pins arrived
within 11 ps of each other at SS. The router took those wires round the
crowded tracks just above the slices: the trunk buffer's net, two legs of
60 um, was routed over 197 um (M5 76.5 um, M6 120.2 um; 3.1 kOhm and 35 fF
extracted), and a pair buffer's over 184 um, which gave the repeaters' and a
driver's inputs 103.8 and 79.7 ps at SS (run records, Run 28). The guides of
the global route already climbed 14 to 31 um into the strip for a horizontal
track. Shorter legs keep each wire's resistance and load down wherever the
router takes them.

The slice's timing view was written without port drivers, so its clock pin
was characterized for an ideal edge, and its clock arcs are scalar. The view
has no slew range to stay inside. The drivers keep the pin at 27 ps at SS, 21
ps at TT and 17 ps at FF, which is the sharpest edge that a buffer gives into
the pin's 19.8 fF.

Target insertion
^^^^^^^^^^^^^^^^

The slices are launched early by their own insertion delay, so that the top's
registers and the slices' internal registers see the same edge. That delay is
taken from the slice's view as the middle of its earliest and latest clock
tree paths, 206.3 ps at SS (140.1 and 272.5 ps). The slice's own views give a
mean register arrival of 213 ps at SS, so the middle of the two paths is
within 7 ps of it. Run 7 used the latest path, 272.5 ps, and so launched the
slices' registers 50 to 60 ps before the top's mean at SS.

The branches are lined up in this order, each by adding ``BUFx12f`` delay
buffers ahead of a branch's head until its mean is within 8 ps (half a
buffer's delay) of the target:

#. every region up to the latest region's mean,
#. every gate cluster up to the free registers' mean,
#. the slice trunk, or every other branch, until the slice pins plus the
   insertion delay meet the top's mean,
#. the SRAMs 80 ps ahead of the top's mean. They need 50 ps, and the
   attachment lands up to 30 ps from its target. Each SRAM's clock pin
   loads 25 fF, which gave the ``BUFx4f`` of runs up to 28 83 ps of slew
   at SS; a ``BUFx12f`` drives it (``SRAM_CLOCK_BUFFER``).

The tree's long wires (over 80 um) are then repeated, and steps 1 to 3 are
repeated for the delay that the repeaters add. ``repair_clock_nets`` does
the first repeat on its own estimate of each wire. ``repeat_clock_wires``
then takes every net of the distribution above the tree builder's trees
(the root, region, gate-cluster and delay buffers and those repeaters) and
leads a chain of ``BUFx12f`` in equal legs to every load pin further than
``CLOCK_REPEAT_LENGTH`` (50 um, pin to pin) from its driver's pin. On run
30's routed core every such wire of up to 50 um met 60 ps at TT, and the
two that missed were 56 and 101 um long (run records, Run 32). A shorter
length for ``repair_clock_nets`` itself would repeat the tree builder's
own nets as well (runs 30a and 30c). Leaf buffers that the tree
builder left more than 15 um from their registers are first moved to them,
with their dummy loads, and the slow nets split (Leaf buffers and slow clock
nets). The line-up measures late
arrivals, which carry the SDC's 5% late derate, so the slice's insertion is
taken 5% larger there.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Slice pins
     - Slice registers against the top's mean
   * - SS
     - 438 ps
     - 231 to 243 ps
     - -1 to +11 ps
   * - TT
     - 331 ps
     - 175 to 185 ps
     - +12 to +22 ps
   * - FF
     - 272 ps
     - 144 to 153 ps
     - +18 to +28 ps

The top's tree is longer than the slice's, so it scales more from SS to FF,
and the slices come a little late at the fast corners. The line-up is set at
SS, where setup binds.

Clock-path transition
^^^^^^^^^^^^^^^^^^^^^

The specification's limit of 60 ps at a clock pin holds at TT. The SDC gives
it to each corner as a clock-path transition limit
(``set_max_transition -clock_path``), which the clock-slew check reads and
applies to every clock pin of the layout at each corner and mode.

At SS the clock cells switch more slowly than at TT. For each cell of the
clock path, the ratio of its SS to its TT output transition was taken over the
Liberty tables up to 80 ps of input transition and 40 fF of load.

.. list-table::
   :header-rows: 1

   * - Cell
     - SS / TT, smallest
     - SS / TT, median
     - FF / TT, largest
   * - ``BUFx4f_ASAP7_75t_L``
     - 1.377
     - 1.440
     - 0.802
   * - ``BUFx12f_ASAP7_75t_L``
     - 1.333
     - 1.393
     - 0.840
   * - ``BUFx16f_ASAP7_75t_L``
     - 1.316
     - 1.379
     - 0.841
   * - ``BUFx24_ASAP7_75t_L``
     - 1.302
     - 1.351
     - 0.871
   * - ``ICGx3_ASAP7_75t_R``
     - 1.414
     - 1.520
     - 0.772

The smallest ratio, 1.30, gives the SS limit: 60 ps x 1.30 = 78 ps. A pin
within 78 ps at SS is then within 60 ps at TT as long as its slew comes from
its driving cell, and the check at TT still holds every pin to 60 ps for the
cases where the wire's share is larger. FF is faster than TT for every cell, so
FF keeps 60 ps. A session that names no corner (the flow, which loads the slow
and fast corners together) takes the SS figure. The sign-off sessions name
their corner in ``SIGNOFF_CORNER``, and the clock-slew check sets the same
variable.

The slice's SDC keeps no such limit yet. In the slice's own sessions the
clock port is driven by the board's ``BUFx2`` like every port, which gives
184 ps at SS into the slice's first clock buffer, a slew that the slice never
sees in the core. Even with an ideal edge at the pin, the wire inside the slice
gives its first buffer 70 ps at SS.

Leaf buffers and slow clock nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On run 27's global route every register clock pin over 60 ps at TT (183 on
the global router's parasitics, worst 103.3 ps) hung on a leaf net that also
drove one of the tree builder's dummy loads (``clkload*``, an inverter that
it adds to even out the load of its leaf buffers). The stage that moves leaf
buffers to their registers took only nets whose loads were all registers, so
these buffers stayed at their branch points with their dummy loads, 35 to
50 um from their registers: ``clkbuf_leaf_38_clock_region_north1_out`` stood
at x = 238.5 um and its 16 registers at x = 189 to 206 um, which saw 85 to
103 ps. Leaf nets without a dummy load stayed within 49 ps.

The tree stage therefore moves a leaf buffer with its dummy loads: a net
whose loads are registers and dummy loads takes its buffer to the middle of
its registers, and the dummy loads beside it (210 buffers and 122 dummy
loads on run 27's placement, against 88 buffers before).

The tree builder's level nets in the north strip then still gave up to
127.5 ps at TT at global route, with 9 to 14 leaf buffers on a net. After
the leaf buffers move, the stage judges every net of the tree builder's on
the placement's estimate at SS and splits those whose loads see more than
``CLOCK_SPLIT_SLEW`` (55 ps): the loads are halved along the longer side of
their box, and a copy of the net's buffer on the same input takes the second
half at its middle, so no level is added. A leaf net is judged with its wire
on ``CLOCK_LEAF_LAYER`` (M3), where the router puts leaf wires (run records,
Run 14), and a level net on M5. The parent gains a load and is judged again,
up to six rounds. On run 27's placement the stage split 20 nets in five
rounds. The branches are lined up after it, as before.

Judged at global route with ``scripts/grt_clock_slew.tcl`` at TT (run
records, Run 28):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Register and block clock pins over 60 ps
     - Clock pins over 60 ps
     - Spread of the top's registers at SS (placement)
   * - run 27 (the flow of release 1.0)
     - 183, worst 103.3 ps
     - 242 of 4,355, worst 115.0 ps
     - 101.7 ps
   * - leaf buffers moved with their dummy loads
     - 0, worst 45.2 ps
     - 99 of 4,369, worst 127.5 ps
     - 92.5 ps
   * - and slow nets split (the flow)
     - 0, worst 43.6 ps
     - 21 of 4,377, worst 90.9 ps
     - 44.1 ps

The tree builder also places the first buffer of each tree
(``clkbuf_0_*``) off the tree: on run 27's placement 53 of them stood more
than 15 um off the way from their driver to their loads, up to 93 um, such
as the first buffer under a reference gate at x = 238 um with the gate and
its four loads at x = 276 to 284 um (74 to 77 ps at TT after routing, run
30). ``pull_tree_roots`` moves each such buffer, with its dummy loads, to the
middle of its loads, right after the leaf buffers move (run records, Run
30).

Routed from the same placement, the core gave the sign-off command 33.4 ps
at the worst register clock pin at TT (run 27: 78.2 ps, 81 pins over 60 ps),
port skew 20.1 ps, setup +5.56 ps and hold +2.79 ps, and the I/O ECO on it
49.7 ps with port skew 24.7 ps (run records, Run 28). The own clock-path
check still finds 6 pins over 78 ps at SS, none of them a register clock
pin: the repeaters' inputs of the slice trunk, whose root net is routed over
197 um, a repeater of the tree's long wires and an SRAM's clock buffer.
With the trunk of short legs (Slice trunk), the SRAMs' ``BUFx12f``, gate
clusters of 6 gates and the first buffers moved, run 30 leaves 1 pin over
at SS, 5 at TT and 4 at FF, all repeaters of the long wires from the
clock's root to the branch heads, with setup +5.87 ps and hold +4.69 ps.
With those wires repeated in legs of at most 50 um and the clock gates
moved to their registers before clustering, run 32 leaves no pin over the
limit (54.1 ps at SS, 49.7 ps at TT), with setup +16.53 ps, hold +3.80 ps
and port skew 22.1 ps; the distribution's repeaters add about 70 ps to the
mean insertion at SS. Built from a clean checkout (run 33), the stage gives
the same tree and global-route figures, setup +16.55 ps, hold +3.97 ps and
port skew 21.9 ps, and the check passes in both revisions (in the ECO
revision 64.5 ps at SS, at a basis register that the ECO moved onto a leaf;
run records, Run 33).

Routed clock wires
^^^^^^^^^^^^^^^^^^

On the routed core of run 10 the clock-pin slew came from the wires, not from
the cells. The heads of the north region above slice 1 each drove 8 to 15 leaf
buffers over about 80 um of M4 and M5: the head's own output switched in 39 ps,
and its farthest loads saw 103 ps at TT. The leaf nets were routed on M2 and
M3, at about twice the resistance of M4 and M5. The global router gives a
clock layer range only to clock nets that drive no register, so leaf nets
take the signal range, M2 to M7, whatever the clock range (run records, Run
14). A leaf buffer that switched in 17 ps gave
its 17 registers 74 to 78 ps.

The routed stage ``flow/dep_core/clock_wires.tcl`` (measure) and
``clock_wires_apply.tcl`` (repair) therefore take every clock net whose loads
see more than 50 ps, at TT or SS, on extracted wires. A net with at least four
loads is split into two groups along the longer side of its loads' box, or
three where it is over 80 ps, and a copy of its buffer on the same input takes
each further group. Every buffer then stands at the middle of its own group,
so no level is added and every sink keeps its depth in the tree. All these
nets are then routed again, with the platform's clock layer range (M4 to M7),
which holds the level nets but not the leaf nets. The same stage gives every data driver within 5 ps of its slew
limit at SS the cell of the same kind and Vt with about twice its drive. The
cells that it adds, moves or resizes are legalized alone, with every other
cell locked, and only their nets are routed again. The routed closure stage
then repairs what the new edges do to setup and hold.

In run 11 the stage brought every register clock pin within 46.9 ps at TT and
cleared the data slew, but it is not part of the default chain
(``make CORE_CLOCK_REPAIR=1`` runs it). A split leaves its parent net with
more loads, and its copies stand at different distances from the parent, so
sibling branches came up to 22 ps apart at FF and eight scan paths between
them missed hold by up to 10.3 ps. The buffers that would mend them could not
be routed within the time the router took (run records, Run 11). The lasting
fix belongs in the tree stage; run 28 found it there (Leaf buffers and slow
clock nets).

A wider rule on the clock nets lowers their resistance without changing the
tree. On run 23's extraction with the clock nets' resistance halved and their
capacitance raised by 15% (``scripts/scale_spef.py``,
``scripts/clock_pin_slew.tcl``), no register clock pin is over 60 ps at TT
(worst 51.9 ps with the 41 slow nets scaled, 48.4 ps with all 517), against 81
pins and 78.08 ps as extracted. A rule of double width and double spacing on
every clock net from M2 to M7, given before the global-route session, routed
globally without congestion and needed a tenth of the hold buffers, but the
detailed router's first iteration ended at 26,557 violations against 7,371,
and the route was stopped (run records, Run 25). The rule is not in the flow;
a rule that leaves M2 at its default, or one on the slow nets alone, is what
remains to be routed.

Hold repair
~~~~~~~~~~~

The flow repairs hold at the tree stage and at global route, at SS and FF
together, to a margin of 10 ps. Its global-route stage then legalizes the new
buffers and routes their nets again without measuring once more, and a new
session on the database that it writes finds the slices' inputs (85 ps of
hold in the slice's FF view) up to 2.4 ps short: 70 endpoints under the
margin (run records, Run 17). A larger margin in the flow does not reach
them (run records, Run 18). Two stages of the project's own therefore follow the flow's:

- At global route, ``flow/dep_core/grt_hold.tcl`` reads the stage's
  database in a session of its own with both corners and the stage's SDC,
  routes it globally again, repairs hold to the same 10 ps, legalizes only
  the new buffers with every other cell locked, routes their nets and writes
  the database that detailed routing reads. Ahead of the hold repair it
  repairs every net within 25% of its slew limit (``GRT_SLEW_MARGIN``), not
  only those over it, then setup to 10 ps, which the slew repair costs
  (to -101.5 ps on run 39's placement), and then any net that the setup
  repair left over its limits. Routing reads the slew of
  a long net well above the global-route estimate: a net of 32 register
  inputs, 50 um from its driver over M2 and M3, 7% above it (325 against
  303 ps at FF), and the routed core then failed the 320 ps data-pin limit
  at FF on 8 pins with a margin of 0 (run records, Run 34); with 10%, two
  select nets of 103 and 56 inputs read 1.3 to 1.8 times their estimate
  (up to 350.5 ps at FF, 62 pins over, run records, Run 39), their far
  pins behind 116 ps of resistive wire. The flow's SDC therefore also
  limits data nets to 32 loads (``set_max_fanout``, in the flow's SDC
  only), so that every repair splits such nets.
- After the routed closure swaps, ``flow/dep_core/hold_buffers.tcl`` takes
  every endpoint within 3 ps of its hold check at FF on extracted wires,
  where its setup at SS can pay, and puts one BUFx2 for each 7 ps it lacks
  beside the endpoint's pin: a register's input, or a slice's pin on the
  slice's edge. Fill and decap are cleared only within 5 um by 3 um of each
  pin, the buffers are legalized alone, only the changed nets are routed
  again, antennas are repaired, and the cleared rows are filled with the
  base's own masters. Before the route the tree's root nets lose their
  non-default rule of double spacing, with their wires kept as routed: a new
  detailed-route session otherwise checks the routed roots against it beside
  the M2 rails and reroutes them across the die (run records, Run 20). A net whose pin the router reports without an access
  point (DRT-1231, on nets that were not touched) is routed again and the
  route repeated. With no endpoint within the margin the database passes
  unchanged.

The extraction moves hold against the global-route estimate most on paths
between the region trees: the scan link from ``east_data[33]`` (north2
region) to ``east_data[34]`` (north1) met hold by 8.5 ps at global route and
missed it by 4.5 ps on the routed core, where the estimate had put 22 ps
more on the launching leaf wire than extraction found (run records, Run 17). The routed
stage is there for such paths.

Power grid
~~~~~~~~~~

The core's grid carries the current of the four slices, the two bad-map SRAMs
and the top's own cells from the M9 straps, which are the core's supply pins,
down to the slices' M5 supply pins and to the rails of the strips and
channels. The static analysis runs at the typical corner, 0.7 V, so the core's
1.4% share of the drop is 9.8 mV on each rail. At that corner a slice draws
39.7 mW, or 56.7 mA, of which 30.6 mW is in its SRAMs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch for each net (um)
     - Direction
   * - M1, M2
     - rails of the core's rows
     - 0.018
     - 0.54
     - horizontal
   * - M5
     - straps in the strips and channels, and across the bad-map SRAMs
     - 0.12
     - 5.4
     - vertical
   * - M8
     - straps across the whole die, VDD and VSS 2.5 um apart
     - 1.5
     - 5
     - horizontal
   * - M9
     - supply pins of the core
     - 1.6
     - 20
     - vertical

A via stack joins every M8 strap to every slice pin that it crosses, about 780
for each net on each slice, and to every M5 strap of the core. Each stack has 7
rows of cuts at a 78 nm pitch on V5, V6 and V7 (``-max_rows 7``), whatever the
strap width, so that its M6 and M7 pads are 0.522 um tall. That keeps M6 within
its 640 nm width limit (M6.W.2) and leaves 11 nm of M7 beyond the end cuts
(V7.M7.EN.1). A stack across the full 1.6 um of the strap, as in run 7, breaks
both rules. The M8 to M9 crossings have cuts at a 114 nm pitch across both
straps. M6 and M7 carry no straps, since the core routes its signals over the
slices on those layers. The pads cross 21% of the M6 tracks over a slice
(10% with the straps 10 um apart for each net, up to run 21, and 15% in run
7); global route used 9.2% of M6 against 9.1% (run 22), with no overflow.

The straps lie 5 um apart for each net, and their offset (0.6 um) is chosen
for the slices' pins, which run 187.7 um from y = 2.15 to 189.83 um. A pin is
fed along its whole length, so the drop in a segment of pin grows with the
square of its length, and an end beyond the last stack drops as much as a
gap between stacks twice as long. With 10 um for each net, one net's pins always ended 5.9 um or more
from a stack (9.2 um on a short VSS pin over the west gain SRAM, whose upper
end touched a strap by 2 nm and got no stack); with 5 um and this offset no
end lies more than 2.0 um (VDD) or 3.2 um (VSS) from one. The 1.0 um between
the straps is M8.S.8's spacing for edges over 1 um long.

Drop estimate
^^^^^^^^^^^^^

Resistances are those of the static analysis: M5 0.463 ohm per square (3.86
ohm/um on a 0.12 um strap), M8 and M9 0.401 ohm per square (0.25 ohm/um on a
1.6 um strap), 11.8 ohm per V5 cut, 8.2 per V6 and V7 cut and 6.3 per V8 cut.
A 7-row stack from M5 to M8 is therefore 4.0 ohm.

A slice draws its current along the whole length of its M5 pins, because
every row of the slice joins every pin. Each of the 21 VDD pins then carries
2.7 mA over 188 um. Between two stacks 5 um apart, a pin drops
w·L²·r/8 = 0.17 mV, each stack carries 0.072 mA (0.29 mV), and each M8 strap,
fed by an M9 strap of its net every 20 um, drops 0.17 mV. The drop on a slice
is therefore about 0.63 mV (0.09%). Over the gain SRAMs, which draw most of
the current along the slice's west and east edges, a pin carries about 2.5
times the mean, and the estimate rises to 1.6 mV (0.22%). The same estimate
gives 1.5 mV (0.21%) and 3.2 mV (0.46%) with the straps 10 um apart (up to
run 21), and 3.3 mV (0.47%) and 7.2 mV (1.0%) for the grid of run 7. It
leaves out the ends beyond the last stack, which the project's own check
(below) counts.

Analysis
^^^^^^^^

The static analysis attaches the whole current of a hardened block at one
node on each of its supply pin shapes, in the middle of the shape, so each
slice's 56.7 mA enters at the slice's mid-height (y = 100.98 um) and nowhere
else. From that node the current runs along the 0.12 um pin to the nearest
stacks above and below, a path that does not exist in the slice. In run 7 the
nearest VDD stacks were 5.4 and 13.4 um away, 20.8 and 51.6 ohm of M5, so each
pin alone dropped 40 mV. With the stacks and the M8 straps that gives 46 mV,
which is what the analysis reported. The analysis figures below are therefore
far above the drop of the real grid, and the figure on the slices follows
mainly the distance from that node to the nearest strap.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD on the slices
     - VSS on the slices
     - VDD, top's cells
     - VSS, top's cells
   * - run 7
     - 6.58% at (60.08, 100.98)
     - 4.92% at (414.33, 103.46)
     - 3.05% at (376.43, 250.83)
     - 2.83% at (137.32, 250.56)
   * - 10 um a net, on run 7's database
     - 4.21% at (60.08, 100.98)
     - 3.43% at (414.33, 103.46)
     - 1.33% at (137.32, 249.75)
     - 1.76% at (376.33, 250.56)
   * - 10 um a net, run 15
     - 3.57% at (60.08, 95.99)
     - 3.96% at (416.39, 98.45)
     - 0.70% at (1.57, 204.39)
     - 0.81% at (172.31, 240.30)
   * - 5 um a net, on run 15's database (run 22)
     - 2.67% at (60.08, 95.99)
     - 1.89% at (176.01, 98.45)
     - 0.53% at (1.57, 204.39)
     - 0.65% at (172.31, 240.30)

The same hand calculation, with the current put where the analysis puts it,
gives 46 mV for run 7 and 30 mV (VDD) and 26 mV (VSS) for the grid of 10 um a
net on run 7's database, against
the analysis' 46.0, 29.5 and 24.0 mV. The drop on the slices therefore cannot
be judged by this analysis until it spreads a block's current along its pins.

The worst of the top's own cells lie in the north strip. On VSS they are the
clock tree's buffers in its top row, which stand together beside the east
bad-map SRAM, 4 um of rail from the nearest M5 strap, because the SRAM's row
halo keeps the rows 2 um away from it; on run 7's grid the nearest VSS M8
strap lay 7.5 um of M5 below the row. On VDD the worst is the west end of a
row of the strip, 13 um from the nearest VDD M9 strap. Spreading the clock
buffers along the row would shorten the VSS path, which has not been tried.

The figures come from ``signoff run signoff/dep_core.toml --only ir`` on the
routed run-7 database; for the grid of 10 um a net, from the same check on a
copy of that database whose grid was rebuilt with ``flow/dep_core/pdn.tcl``,
and from run 15's whole sign-off; for the grid of 5 um a net, from the same
check on a copy of run 15's routed database whose grid was rebuilt (run 22).
The columns for the top's cells give the worst drop of any other instance in
the analysis' own voltage files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``).

The project's own check, ``make ir-feed``, puts each slice's current along its
pins from the stacks that the layout holds and the resistances and power
that the analysis took, and adds the analysis' worst drop over the top's own
cells. On the same databases it gives, with the gain SRAMs' pins at 2.5 times
the mean current:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (feed + top's cells)
     - VSS (feed + top's cells)
   * - 10 um a net, run 15
     - 1.454% (0.755% + 0.699%)
     - 2.074% (1.265% + 0.809%)
   * - 5 um a net, on run 15's database (run 22)
     - 0.784% (0.254% + 0.530%)
     - 0.946% (0.291% + 0.655%)

Design rules
^^^^^^^^^^^^

The grid was checked at the floorplan, on the core's floorplan database and
its GDS from the flow's merge step, with the sign-off's ``drc`` check. Both runs
were stopped part way, after 97 and 62 of their 260 windows, and the table
compares the 62 windows that both finished.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run-7 grid
     - This grid
   * - M6.W.2 (M6 wider than 640 nm)
     - 148
     - 0
   * - V7.M7.EN.1 (V7 enclosure by M7)
     - 59
     - 0

The flow's own KLayout deck, run on the whole die with only the grid's layers
(M4 to M9 and their vias), gave 2,031 markers of M6.W.2 for the run-7 grid and
none for this one. Neither grid breaks any other rule there apart from the
via-width rules (V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2) that every stock
block breaks.

On the routed core of run 10 the sign-off's ``drc`` check passes every rule
that it judges, over all windows.

Timing views
------------

Flat timing against the slice's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off times the core with each slice as its Liberty view, so a path
into a slice ends at the view's setup or hold arc on the slice pin. Flat
timing (``make flat-timing``) reads the core netlist and the slice netlist
for all four copies, each copy with its own SPEF, and times the same path to
the register inside the slice. Both read the same SDC, with the clocks
propagated and the 5% derates, one corner a session. Port budgets in both
count from the mean clock arrival at the core's own registers. The slices'
flops and the SRAMs' clock pins are left out of that mean, as the sign-off
leaves out every macro.

On run 7 the two disagreed by 122 ps on the path from the core's slice reset
register to the reset register of slice 0 at SS: +46.5 ps by the view,
-75.5 ps flat. The view's setup value at ``rst_n`` is a scalar (17.4 ps for
a falling edge) that ``write_timing_model`` measures with an ideal edge at
the pin and without the SDC's derates. The difference splits as follows.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect on the slack (ps)
   * - 549 ps slew at the slice pin, against an ideal edge in the view (first hold buffer inside the slice 106.6 ps instead of 23.3)
     - -90.9
   * - 5% derates on the slice's own data path (339 ps) and clock path (241 ps), set aside by ``write_timing_model``
     - -28.8
   * - 67 ps clock slew at the slice's clock pin, against an ideal edge in the view
     - +7.1
   * - Clock pin load as one lumped 19.8 fF in the view, against the wire inside the slice
     - -9.4

The view now carries each setup and hold value as a table over the slew at
the constrained pin (5 to 640 ps), measured again with the derates
(``flow/lib/views.tcl``). Without derates and at an ideal edge the measured
values equal the model's in all 484 checks, so the tables start from the
same paths. The clock-pin slew and the lumped clock load are left in the
view. They cancel to within 2.3 ps on this path.

A slew of 549 ps at a slice pin is itself over the kit's 320 ps limit. The
view's pins carry no limit, so only flat timing shows such a wire. Each slice now has its own reset register beside its pins, so that wire is gone.

Clock-to-output arcs of the slice's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the checks measured again, the view still disagreed with flat timing
on every path out of a slice. On run 7 at SS it was 16 to 22 ps pessimistic
for setup and 33 to 40 ps optimistic for hold, and at FF 18 to 23 ps
optimistic for hold. The worst flat hold miss at FF (-5.0 ps, from
``u_slice1/out_data[20]`` to ``u_output.above_data[63]``) read +14.1 ps
through the view. Three things in ``write_timing_model`` cause it.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect at SS
   * - The SDC's 5 fF load on each output stays in the driver's reduced
       parasitics, which were built when the SPEF was read. The model sets
       aside only the port's own load, so every clock-to-output arrival
       holds the 5 fF, and the table then adds the top's load again.
     - +14.3 ps on every arc (``out_data[0]`` 381.97 ps at 1.44 fF,
       367.67 ps with the load taken off)
   * - Each output has one arc, from the latest arrival, and the top uses
       it for hold too. Without derates the earliest arrival is up to
       27.3 ps sooner at SS and 14.2 ps at FF, because the min analysis
       takes the lower end of each pin's capacitance range (1.72 fF
       against 2.26 fF on a BUFx12f). Most of it is on the slice's own
       clock tree (216.5 against 231.4 ps to the flop of ``out_data[0]``).
     - hold 22 to 26 ps optimistic
   * - The top derates a view's delay arcs itself (409.24 ps = 1.05 times
       the table's 389.8 ps), but not its checks.
     - none, as long as the arcs stay without derates

The clock pin adds little on slices 0 to 2. The top drives the view's
19.8 fF clock pin as one lumped load, so its last clock buffer is 13.1 ps
slower than in flat timing (42.64 against 29.50 ps). Flat timing then
spends 13.6 ps more inside the slice than the view's ideal edge does,
because the slice's wire to its first clock buffer sees 113 ps of slew
there. The two cancel to within 0.5 ps.

The view script (``flow/lib/views.tcl``) now takes the load off the
outputs and reads the SPEF again before it writes the model. It then
measures the earliest and the latest arrival at each clocked output
without derates and writes a second clock-to-output arc, shifted to the
earliest arrival. The top takes the later arc for setup and the earlier
one for hold. OpenSTA keeps only one of two timing groups that agree in
pins, type and condition, so the second arc carries an ``sdf_cond`` of its
own. The checks stay as tables measured with the derates.

The table compares the slack through a sample of slice pins, hierarchical
minus flat, on the run-7 core with the slow and fast views written again
from the run-7 slice. Before is the run-7 view, after is the view with
check tables and both arcs.

.. list-table::
   :header-rows: 1

   * - Pins
     - SS setup before
     - SS setup after
     - SS hold before
     - SS hold after
     - FF hold before
     - FF hold after
   * - Slices 0 to 2, inputs (30)
     - +31.7 to +122.0
     - +2.4 to +4.1
     - -66.6 to +14.1
     - -3.0 to +0.3
     - -26.4 to +9.3
     - -3.1 to -1.7
   * - Slices 0 to 2, outputs (24)
     - -22.1 to -15.9
     - -3.2 to -1.0
     - +33.3 to +40.0
     - +1.2 to +3.9
     - +18.1 to +22.8
     - +0.9 to +3.0
   * - Slice 3, inputs (10)
     - +11.3 to +87.6
     - -16.8 to -15.2
     - -33.3 to +35.5
     - +19.7 to +21.0
     - -22.8 to +18.3
     - +6.7 to +7.7
   * - Slice 3, outputs (8)
     - -0.1 to +4.7
     - +19.2 to +19.7
     - +16.4 to +21.7
     - -15.7 to -15.3
     - +11.9 to +15.5
     - -4.7 to -4.4

The typical view agrees as closely at TT. On slices 0 to 2 the difference
is -3.1 to +3.8 ps for setup and -3.0 to +3.3 ps for hold, and on slice 3
it is 8 to 13 ps.

Some single paths, in ps:

.. list-table::
   :header-rows: 1

   * - Path through
     - Check
     - Flat
     - View before
     - View after
   * - ``u_slice0/rst_n``
     - SS setup
     - -75.5
     - +46.5
     - -72.8
   * - ``u_slice1/in_data[0]``
     - SS setup
     - +244.5
     - +309.5
     - +247.1
   * - ``u_slice2/map_rdata[0]``
     - SS hold
     - +390.3
     - +428.3
     - +394.2
   * - ``u_slice1/out_data[20]``
     - FF hold
     - -5.0
     - +14.1
     - -2.2
   * - ``u_slice2/out_data[0]``
     - FF hold
     - -0.9
     - +18.9
     - +1.6
   * - ``u_slice3/map_ack``
     - SS setup
     - -23.1
     - -18.4
     - -3.4

Slice 3 is the exception. The core's tree reaches its clock pin through
74 ps of wire with 225 ps of slew, against 67 ps at the other three, and
the view starts from an ideal edge. The slice alone, timed with that slew
at its clock port, launches 17.2 ps later than with an ideal edge (6.8 ps
at 67 ps). Through the view, slice 3 therefore looks about 20 ps better
than it is for setup on its outputs and for hold on its inputs at SS
(7 ps for hold at FF). Liberty could carry the dependence, with
clock-to-output tables over the clock pin's transition and the load, and
check tables over both transitions, measured at four or five clock slews.
That takes about five times as long a session per corner. On its own it
would make slices 0 to 2 about 7 ps pessimistic, because the lumped pin
load that now offsets the slew effect stays in the view. A pin in Liberty
has only a lumped capacitance, so the top could see the slice's clock wire
only through its own parasitics or through flat timing. The views
therefore keep the ideal edge. The clock pins must stay near the slew of
slices 0 to 2, and flat timing remains the check of the clock pins.

The core's view (``flow/dep_core/views.tcl``) had the same three faults,
since it came from the same ``write_timing_model`` call with scalar checks
and the SDC's loads. It now writes its model through the slice's view
script, and writes its abstract, netlist and SDC from a procedure that the
script calls while the SDC stands as read. On run 7 at SS it measured 682
checks again and wrote 229 earliest-arrival arcs, the earliest arrival up
to 35.7 ps before the latest.

Flat timing of run 7 with the port reference of the sign-off gave the
following worst slacks, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -75.53 (38 endpoints, slice 0's reset)
     - -1.34 (``scan_in[17]``)
   * - func
     - FF
     -
     - -5.50 (8 endpoints, SRAM address of ``u_bad_map``)
   * - shift
     - SS
     - +524.32
     - +17.54
   * - shift
     - FF
     -
     - -5.50 (8 endpoints, as in func)

I/O ECO
-------

The late change moves the 176 basis pins, in the same order, from the middle
of the east edge to its southern 45% (below 108.97 um), and tightens the
budgets in ``func`` to 405 ps for the sample inputs and 450 ps for the basis
outputs. The ECO revision is made from the routed base core by
``eco/dep_core/io_eco.tcl``, with the RTL, the netlist and the clock tree of
the base. The latency stays 28 cycles, because no register is added.

Every port register already stands next to its pin, so the tighter budgets
cost only the wire that the move adds. With the port register within reach of
its pin, an output has its clock-to-output of about 60 ps at SS and the wire
to its pin against the 900.9 - 450 - 27 = 424 ps left inside, and an input has
900.9 - 405 - 27 = 469 ps to reach its register. The registers of
a basis stream move up to 55 um south with their pins. Each one is hung on the
existing east-strip leaf buffer nearest its new place, which keeps it within
18 um of its leaf. A leaf whose own sinks lie farther than twice that from
it takes none: its net is long already, and the moved registers' load lands
on its far pins (in run 48 a split buffer of the core's tree, with two
registers 66 um away, took 16 and those two pins reached 72.6 ps of clock
slew at TT, limit 60 ps). Its scan enable is driven from one of the spare buffers
placed in the east strip for this purpose, so that no new cell is needed. The
moved cells are legalized with every other cell locked, and their nets are
routed again globally in an incremental session, which gives them new
guides. The detailed route then takes every signal net again: the wires of
the other signal nets are destroyed after that session, so that they follow
the base's own guides, and the clock nets keep their wires (the tree is
frozen; only the leaves that gained or lost registers are routed again).
Detailed routing of the touched nets alone among the base's wires converged
on the older grid (run 21: 737 nets, no violation) but not on the new one:
on run 24's base it stopped changing at 233 markers in the east strip, and at
81 when the strip's other signal nets were routed again too, with new
guides or with their own, and when the nets of the markers were routed again
(run records, Run 26). With every signal net routed again, the route ended
at 0 in five iterations and the stage took 44 minutes on 8 threads. The
placement, the cells and the clock tree remain the base's; the metal of the
signal nets is new. The detailed router can also stop on a pin without an
access point (DRT-1231) on a net that the ECO did not touch (a scan enable
pin in run 24); that net's wires are then destroyed as well and the route
runs again, up to three times, as in the routed hold stage.

The routed closure stage and the routed hold stage then run on the ECO's
database against its own constraints, as on the base, with one difference:
the closure's swaps leave every cell that drives a clock net alone
(``CLOSURE_CLOCK_FROZEN=1`` in ``eco/eco.mk``). The closure's hold round
otherwise speeds up a capture clock's last buffer where no data cell on the
path can be slowed, and in run 35 it changed one leaf buffer of the frozen
tree from LVT to SLVT, which the ``[frozen]`` table fails (run records,
Run 35). The hold that the swap would have given is then the routed hold
stage's: one BUFx2 at a register's scan input in run 36.

The specification allows the ECO to add, resize or move at most 5% of the
top's standard cells (773 of run 50's 15,472) and 2% of each slice's. The slice is not
touched. The ECO configurations ``signoff/dep_core_eco.toml`` and
``signoff/dep_slice_eco.toml`` hold the layout against the base with a
``[frozen]`` table, and ``scripts/change_budget.py`` reads its figures and
fails a level over its share.

The ``[frozen]`` table of the core keeps the clock tree. Its except list names
the moved basis registers by a pattern and, each by its exact name, the
east-strip leaf buffers that clocked only basis registers and clock none after
the ECO, which the sign-off command counts as changes of the tree; a leaf that
keeps other sinks or gains moved registers is counted under the registers'
pattern. Nothing else of the tree is excepted. The command takes an excepted
name out of its clock-tree comparison whole, cell and place included, so the
own check ``make eco-clock-tree`` (``scripts/clock_tree.py``) compares the
whole tree of both revisions: every tree cell keeps its cell, place,
orientation and driver, excepted leaves included, no tree cell is added or
removed, only registers that an except pattern names leave or join a tree
net, and every leaf named in the list changes its loads.

RTL freeze
----------

The RTL was first frozen at commit ``bc6f007``, which holds the fixes of the
second design review. Coverage runs in continuous integration from that commit
on. It changed once after that, at commit ``da7e6f1``: three basis
multipliers by the plan's sizing rule and the trial synthesis record, the
half-rate stream rule with ``RATE_ERROR``, and a reset and RUN register for
each slice, whose reason is the flat-timing report of run 7. The RTL is frozen
again at ``da7e6f1``. Every later change to ``rtl/`` must name its reason in
its commit message: a report, a review finding or a failing test. One such
change followed, at commit ``d3a66dc``: a map part that completed a word was
done twice when ``rst_n`` met its write (the bench's staged sweep in
``sweep_core`` fails on the RTL before it), so the register crossing takes the
acknowledgement of such a write during its reset and the slice gates its SRAM
write enables with its reset (Resets above). Both revisions were laid out
again on it.
