Nagano-DEP interface
====================

This page gives everything that can be seen at the pins of ``dep_core`` and of
its hardened slice ``dep_slice``: ports, protocols, the register map, the
resets and the outcome wherever two requests can meet on one address or
resource. You can verify the core from this page and the number formats in the
plan (:doc:`plan`).

Core ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - north
     - Core clock, 1.11 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low, asserted asynchronously
   * - ``sample<k>_valid``
     - in
     - 1
     - ``clk``
     - west
     - Sample valid for stream k (k = 0 to 3)
   * - ``sample<k>_data``
     - in
     - 24
     - ``clk``
     - west
     - Detector sample, unsigned
   * - ``basis<k>_valid``
     - out
     - 1
     - ``clk``
     - east
     - Basis word valid for stream k
   * - ``basis<k>_data``
     - out
     - 43
     - ``clk``
     - east
     - ``{bad, iodine[20:0], water[20:0]}``
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - Register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - Register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - Access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - north
     - Word address (counts 32-bit words)
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 
     - north
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - 
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - 
     - north
     - Scan chain outputs

Scan chain numbering: bits 4k to 4k+3 are the four chains of slice k, bits 16
to 18 are the top's ``clk`` chains and bit 19 is the top's ``reg_clk`` chain.

Sample streams
--------------

Each stream carries the samples of one slice's 64 columns by 64 rows of
detector channels. A sample is transferred in every cycle in which
``sample<k>_valid`` is high at a rising edge of ``clk``. There is no
back-pressure. For every channel the low-energy sample comes first and the
high-energy sample next. Channels come in row-major order, row 0 column 0
first, so one view pair is 8,192 samples. The stream's column c is core column
64k + c.

Each sample of a stream must come at least two cycles after the previous
sample of the same stream, so a stream carries at most one sample every second
cycle. A sample in the cycle right after an accepted sample of its stream is
dropped: the earlier sample is kept and processed, the later one is not
counted in the position, and the stream's sticky ``RATE_ERROR`` bit in
``STATUS`` is set. The samples that follow are accepted by the same rule, so
after such a drop the stream goes on pairing its low- and high-energy samples
in the order in which they are accepted. A sample that the core drops because
it is not accepting sets ``DROPPED`` (see below), never ``RATE_ERROR``.

A sample belongs to the ``clk`` cycle that begins at the rising edge that
captures it, and the core accepts or drops it by its state in that cycle. The
core accepts samples only while it is running (see Start-up and RUN). A sample
that arrives while the core is not accepting is dropped and sets the stream's
``DROPPED`` bit in ``STATUS``. Position counting starts again at row 0 column 0,
low energy, each time ``CTRL.RUN`` rises, and counts accepted samples only, so
a stream must be idle while the core starts. ``START_ERROR`` reports a stream
that was not (see Start-up and RUN).

Basis streams
-------------

``basis<k>_valid`` is high for one cycle for each channel of stream k, in the
order of the channels. ``basis<k>_data`` holds the pair's result in that cycle
and keeps it until the next pair. Both are zero after reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 42
     - ``bad``
     - 1 when the channel is marked in the low- or the high-energy bad-channel map
   * - 41:21
     - ``iodine``
     - signed S7.13, saturated
   * - 20:0
     - ``water``
     - signed S7.13, saturated

Latency is fixed at 28 cycles, the same for every slice and every channel. The
path holds 28 registers, from the input port register to the output port
register. If edge n captures a channel's high-energy sample at the west pins,
edge n + 27 launches its basis word, which is on the east pins during the
following cycle and is captured by the receiver at edge n + 28. The pair
interval is 4 cycles: with a sample every second cycle each stream delivers a
word every fourth cycle.

Register port
-------------

The port is a four-phase request and acknowledge interface on ``reg_clk``.

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until ``reg_ack`` is high.
2. The core performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The core lowers ``reg_ack``. The host may raise ``reg_req`` for the next
   access right after the ``reg_clk`` edge at which it first samples
   ``reg_ack`` low.

Every access is acknowledged, including one to an unmapped address: such a
write has no effect and such a read returns zero. Writes to the read-only
registers (``SLICE_STATUS``, ``VIEW_COUNT``, ``ID``) have no effect. At 50 MHz
``reg_ack`` rises at the fourth rising edge of ``reg_clk`` after the one that
launches ``reg_req``, and no earlier than the sixth after the edge that raised
``reg_ack`` for the previous access; a whole access takes about six
``reg_clk`` cycles.
``reg_rdata`` is valid while ``reg_ack`` is high after a read. After a write,
``reg_rdata`` shows the data of the last read that the ``clk`` domain
performed, which may be a read that ``reg_rst_n`` abandoned, or is unknown if
there was none since power-up. It is zero while the port is in reset (see
Resets). The request crosses to ``clk`` by a level handshake, so an access is
done in the ``clk`` domain exactly once per request, and its acknowledgement
comes back only after it has been done. ``reg_clk`` may stop
while ``reg_req`` and ``reg_ack`` are low. These figures, and the promises that
rest on the acknowledgement's delay, hold with ``clk`` at 1.11 GHz and
``reg_clk`` at 50 MHz.

Register map
------------

``reg_addr`` counts 32-bit words. Bits that a register does not use read as
zero and are ignored on a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x2000·k + 0x0000 to 0x07FF
     - ``GAIN_LOW`` of slice k
     - read, write
     - Low-energy gain map, part j of gain word w at 4w + j
   * - 0x2000·k + 0x0800 to 0x0FFF
     - ``GAIN_HIGH`` of slice k
     - read, write
     - High-energy gain map, same layout
   * - 0x2000·k + 0x1000 to 0x11FF
     - ``COEF`` of slice k
     - read, write
     - Basis coefficients, part j of column c at 8c + j
   * - 0x2000·k + 0x1FFF
     - ``SLICE_STATUS`` of slice k
     - read
     - Bit 0: the slice's staging error (as ``STATUS.STAGE_ERROR[k]``)
   * - 0x8000 to 0x81FF
     - ``BAD_LOW``
     - read, write
     - Low-energy bad-channel map, part j of row r at 8r + j
   * - 0x8200 to 0x83FF
     - ``BAD_HIGH``
     - read, write
     - High-energy bad-channel map, same layout
   * - 0x9000 + 2e
     - ``REF_LOW[e]``
     - read, write
     - Bits 19:0: reference log of view entry e (e = 0 to 15), low energy, S5.14
   * - 0x9000 + 2e + 1
     - ``REF_HIGH[e]``
     - read, write
     - Bits 19:0: same, high energy
   * - 0xA000
     - ``CTRL``
     - read, write
     - Bit 0: ``RUN``
   * - 0xA001
     - ``STATUS``
     - read, write 1 to clear
     - Bits 3:0 ``STAGE_ERROR`` of slices 3 to 0, bit 4 ``STAGE_ERROR`` of the
       bad maps, bits 11:8 ``DROPPED`` of streams 3 to 0, bits 15:12
       ``START_ERROR`` of streams 3 to 0, bit 16 ``ACCEPTING`` (read only),
       bits 23:20 ``RATE_ERROR`` of streams 3 to 0
   * - 0xA004 + k
     - ``VIEW_COUNT[k]``
     - read
     - Bits 15:0: view pairs that stream k has completed since ``RUN`` rose,
       counted at the end of the cycle that accepts the view pair's last sample
   * - 0xA00F
     - ``ID``
     - read
     - 0x4445_5001

All other addresses, including 0x2000·k + 0x1200 to 0x1FFE, are unmapped.
After ``rst_n`` every register in the ``clk`` domain is zero and every map
holds what it held before.

Map words and parts
~~~~~~~~~~~~~~~~~~~

A gain word holds the 16-bit gains of eight consecutive channels: channel
8w + i in bits 16i + 15 to 16i. Part j of the word is bits 32j + 31 to 32j, so
it holds channels 8w + 2j (low half) and 8w + 2j + 1 (high half). The slice's
channel number is 64 · row + column, so w runs from 0 to 511.

A coefficient word holds the twelve coefficients of one column, each 21 bits
signed in S4.16: coefficient i in bits 21i + 20 to 21i, water a0 to a5 for i = 0
to 5 and iodine a0 to a5 for i = 6 to 11. Bits 255 to 252 are stored and read
back but not used.

A bad-map word holds one row: bit i of part j is core column 32j + i. Stream
k reads bits 64k to 64k + 63 of each row.

Neither SRAM can write part of a word, so parts are staged. Each slice, and the
top for the bad maps, holds one staging word with a mask of the parts
received:

- A part written to an address of the staged word fills its place in the
  staging word and sets its mask bit. Writing the same part again replaces it.
- When every part of the word is in, the word is written to its SRAM in one
  write, the staging is emptied, and only then is the last part acknowledged.
- A part for another word while the staging is not empty empties the staging,
  sets the sticky ``STAGE_ERROR`` bit of that slice (or of the bad maps) and
  starts a new staging with the new part. The partial word is never written.
- ``rst_n`` empties the staging. If a word was partly staged when the reset came,
  its remaining parts are staged after the reset without the lost ones, so the
  word is never written. The next part for another word then sets
  ``STAGE_ERROR``. After such a reset, write one part of another word before
  you load the word again, and clear ``STAGE_ERROR`` when the load is done.

A read returns the part from the SRAM. It does not look at or change the
staging, so a part that is staged but not yet written reads as the old
contents.

Writing 1 to a ``STATUS`` bit other than ``ACCEPTING`` clears it. A bit that
is set again in the same cycle as its clear stays set. A dropped sample sets
its ``STATUS`` bits at the end of its own cycle.

Maps during processing
~~~~~~~~~~~~~~~~~~~~~~

Maps can be written and read while ``RUN`` is set. Map accesses use SRAM
cycles that the data path leaves free, so they are slower then but never
disturb the data path.

- Gain maps: a gain word that the slice holds (the current one or the
  prefetched next one) and that a map write replaces is fetched again. Samples
  that enter the gain stage after the refetch use the new gains, samples before
  it the old ones. A sample whose gain word is written while the sample is in
  flight may use either.
- Coefficients: a slice reads a column's coefficient word once per channel. A
  channel whose read comes after the write uses the new word.
- Bad maps: each stream holds its current row and prefetches the next. The
  write of a row into its SRAM, in ``clk`` cycle w, also refreshes every copy
  of that row that a stream holds, including a fetch of the row that is in
  flight. A channel's bad flag is the one looked up for its high-energy
  sample. If that sample is accepted in cycle w + 2 or later the channel gets
  the new bit, if it is accepted before cycle w it gets the old bit, and in
  cycles w and w + 1 it may get either. The ``clk`` domain raises its
  acknowledgement of the row's last part at the end of cycle w, and the
  acknowledgement takes more than 40 ``clk`` cycles to reach ``reg_ack``, so
  every sample accepted after ``reg_ack`` rises for the last part gets the new
  bit.
- Reference log: see below.

View references
~~~~~~~~~~~~~~~

The reference log holds 16 entries. Stream k uses entry ``VIEW_COUNT[k]`` mod
16 for its current view pair. The core loads the entry into the stream's
reference register when the first sample of the view pair (row 0, column 0,
low energy) passes its sequencer, and holds it for the whole view pair. Write
an entry before the first sample of its view arrives. A write that lands in the
same cycle as that load is not seen by that view pair, which keeps the old
value, and the following view pair that uses the entry sees it. The last
samples of each view pair are processed with their own view's reference, and
the first samples of the next with the next one.

Start-up and RUN
~~~~~~~~~~~~~~~~

If the write of ``CTRL`` executes in ``clk`` cycle c, ``CTRL.RUN`` reads
back its new value from cycle c + 1.

``CTRL.RUN`` rising resets every stream's position to row 0, column 0, low
energy, and its view count to zero, makes each slice fetch gain word 0 of both
energies afresh and makes the top fetch row 0 of both bad maps. If the write
that sets ``RUN`` executes in cycle c, the core accepts samples from cycle
c + 16, and ``STATUS.ACCEPTING`` reads 1 from then on. Because the
acknowledgement of that write reaches ``reg_ack`` at least two ``reg_clk``
cycles (more than 40 ``clk`` cycles) later, every sample sent after
``reg_ack`` rises for the write is accepted.

Every stream must be idle from before the write that sets ``RUN`` until
``STATUS.ACCEPTING`` reads 1, or ``reg_ack`` rises for that write, and must
then start with the first sample of a view pair (row 0, column 0, low energy).
A sample of stream k in cycles c + 1 to c + 15, while ``RUN`` is 1 and the core
is not yet accepting, is dropped and sets both ``DROPPED[k]`` and
``START_ERROR[k]``. ``START_ERROR[k]`` tells the host that stream k broke the
rule, so the positions of its later samples, and with them their gains,
coefficients, bad flags and references, may be misaligned. To recover, clear
``RUN``, wait until the streams are idle, clear ``START_ERROR`` and set ``RUN``
again. A write of 1 while ``RUN`` is already set starts nothing and opens no
such window.

The same rule applies to a start after ``rst_n`` alone. ``RUN`` is clear after
the reset, so a sample that arrives before the write of ``RUN`` is dropped and
sets only ``DROPPED``. Stop the streams before you set ``RUN`` again.

``CTRL.RUN`` falling stops acceptance from cycle c + 1. Samples already accepted are
processed and delivered. Load the maps with ``RUN`` clear, then set it.

Resets
------

Each clock domain has its own reset. The pin may change at any time, and a
synchronizer in the domain asserts and releases the domain's reset only at
rising edges of the domain's clock, so every flop sees it change on the same
edge. Counting the rising edges of that clock after the pin changes, the reset
takes effect at edge 3 after the pin falls, the first edge at which the logic
is reset. After the pin rises the logic is still reset at edge 4 and runs from
edge 5. Each of these comes one edge later when the pin changes too close to
an edge. In test mode the synchronizers are
bypassed and the logic takes the pin's level at each edge.

The outputs of a domain therefore clear at edge 3 or 4 after its pin falls.
Until then ``basis<k>_valid`` can still deliver words, ``reg_ack`` can still
fall, and ``reg_rdata`` keeps its value.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - ``CTRL``, ``STATUS``, view counts, sequencer positions, reference
       registers and table, staging words, all pipeline valids, basis outputs,
       the ``clk`` side of the register crossing
     - SRAM contents (gain, coefficient and bad maps)
     - 16 ``clk`` cycles
   * - ``reg_rst_n``
     - The ``reg_clk`` side of the register crossing, ``reg_ack``, ``reg_rdata``
     - Everything in the ``clk`` domain
     - 4 ``reg_clk`` cycles

A pin held low over N rising edges of its clock keeps the domain's logic in
reset for at least N + 1 edges. The plan derives from this that ``rst_n`` needs
two ``clk`` edges and ``reg_rst_n`` two ``reg_clk`` edges, so both minimum
lengths above hold with margin.

Reset of one domain alone:

- ``rst_n`` alone, in mid-traffic: samples still in flight when the reset
  takes effect are dropped and no basis word comes out for them. Samples are
  dropped, and ``DROPPED`` is not set, while the core is in reset. After that
  ``RUN`` is clear, so samples are dropped (and set ``DROPPED``) until the host
  sets ``RUN`` again. A register access that the ``clk`` domain has not
  finished when the reset takes effect is held, not acknowledged, until the
  core leaves reset, and is then done once on the reset state. An access that
  was done but whose acknowledgement had not yet crossed is acknowledged
  normally. So is the last part of a map word that was stored in its SRAM,
  also when a slice (reset two edges after the top) stored it after the top's
  reset took effect: no part is done twice.
- ``reg_rst_n`` alone: ``reg_ack`` falls when the port's reset takes effect,
  and any access in flight is abandoned on the ``reg_clk`` side. If it had
  already been done in the ``clk`` domain it stays done. The ``clk`` domain,
  the data path and ``RUN`` are not affected. Lower ``reg_req`` when
  ``reg_rst_n`` falls. A request still high when the port leaves reset is a
  new access.

No port accepts a transfer while the logic behind it is in reset. The host may
raise ``reg_req`` in the first ``reg_clk`` cycle after a reset pin rises, and
the access then waits until the logic behind the port has left reset.

Slice ports
-----------

The slice ``dep_slice`` is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). All its ports are on its north edge. Every
functional port is registered next to its pin. ``clk``, ``scan_en`` and
``test_mode`` are not registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the core's synchronizer
   * - ``run``
     - in
     - 1
     - ``CTRL.RUN``
   * - ``in_valid``
     - in
     - 1
     - Tagged sample valid
   * - ``in_data``
     - in
     - 24
     - Sample
   * - ``in_first``
     - in
     - 1
     - First sample of a view pair
   * - ``in_bad``
     - in
     - 1
     - Bad flag of the sample's channel
   * - ``ref_low``, ``ref_high``
     - in
     - 20 each
     - View references, S5.14
   * - ``map_req``
     - in
     - 1
     - Map access request, four-phase
   * - ``map_we``
     - in
     - 1
     - Write
   * - ``map_addr``
     - in
     - 13
     - Slice-local part address (bits 12:0 of ``reg_addr``)
   * - ``map_wdata``
     - in
     - 32
     - Write data
   * - ``map_ack``
     - out
     - 1
     - Acknowledge, four-phase
   * - ``map_rdata``
     - out
     - 32
     - Read data, valid while ``map_ack`` is high
   * - ``map_error``
     - out
     - 1
     - Sticky staging error
   * - ``map_error_clear``
     - in
     - 1
     - One-cycle pulse that clears ``map_error``
   * - ``out_valid``
     - out
     - 1
     - Basis word valid
   * - ``out_data``
     - out
     - 43
     - ``{bad, iodine, water}``
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs (tied low in the RTL; the chains are stitched in layout)

The map port is four-phase like the register port: the top holds ``map_we``,
``map_addr`` and ``map_wdata`` with ``map_req`` high until ``map_ack`` is
high, then lowers ``map_req``, and the slice lowers ``map_ack``. A part that
does not complete a word is acknowledged two cycles after the slice's pin
register sees ``map_req``. A part that completes a word, and a read, take three
cycles or more, because the data path has priority on the SRAMs.
``map_rdata`` is defined only while ``map_ack`` is high after a read. The slice
samples ``ref_low`` and ``ref_high`` into a pending register with a sample that
has ``in_first`` set, and applies them when that sample reaches the
subtraction. The top presents the new references no later than the sample
with ``in_first`` and holds them for the whole view pair. The slice reports the
high-energy sample's ``in_bad``. The two samples of a channel carry the same
flag unless a bad-map write refreshes the row between them.

The slice counts its own position from ``run`` rising. A sample is low energy
when it is the even one since ``run`` rose, and the channel number steps after
each high-energy sample, wrapping from 4,095 to 0. The top passes on only
accepted samples, so ``in_valid`` is never high in two consecutive cycles. The
slice's word on ``out_data`` comes 21 cycles after the high-energy sample on
``in_data``: the slice's pin register captures that sample at edge n and
launches the word from its output register at edge n + 21.
