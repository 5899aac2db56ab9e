Runs 22 and 23: the slices' feed on a denser M8 grid, and setup repair at global route
=======================================================================================

The project's own drop check (``make ir-feed``, standing in for the sign-off
analysis, which attaches each slice's current at one node of each pin)
failed on run 15's core with 1.454% on VDD and 2.074% on VSS against the
core's 1.4% share. Run 22 found the cause in the check's own parts, tried
three grids on copies of run 15's databases, and found on the way that the
setup figure at global route moves by tens of picoseconds whenever the grid
changes. Run 23 routed the core with the chosen grid and with a setup repair
added to the global-route session of its own. Both ran outside the default
build, with 2 to 6 threads.

Run 22: where the feed drop lies
--------------------------------

``make ir-feed`` adds, for each slice, the worst drop of four parts of the
path from the core's M8 straps into the slice's M5 pins: the pin's segment
between or beyond its stacks, the stack from M5 to M8, the M8 strap, and the
M8-to-M9 crossing; and adds the analysis's worst drop over the core's own
cells. On run 15 (M8 straps 1.6 um wide, 10 um apart for each net):

.. code-block:: text

   VDD bound worst segment 2.427 mV: u_slice0 pin x 114.084, end 5.93 um
   VDD bound worst stack 1.576 mV: u_slice0 pin x 114.084, y 8.080, 0.391 mA, 4.03 ohm
   VSS bound worst segment 5.783 mV: u_slice0 pin x 22.908, end 9.20 um
   VSS bound worst stack 2.025 mV: u_slice0 pin x 22.908, y 163.080, 0.503 mA, 4.03 ohm
   VDD 1.454% (feed 0.755% + core cells 0.699%), VSS 2.074% (feed 1.265% + core cells 0.809%)

The segments dominate, and the worst are the pins' ends. The slices' pins
run from y = 2.15 to 189.83 um in the core, 187.7 um, which is 7.7 um short
of a multiple of the 10 um pitch, so at every offset one end of one net lies
5 to 9 um from its nearest strap: VDD's lower ends lie 5.93 um from the first
VDD strap, VSS's upper ends 5.94 um from the last. The worst of all is a
short VSS pin over the west gain SRAM (slice x 21.744, y 127.4 to 171.2 um in
the slice), whose upper end touches the VSS strap at y = 172.28 um by 2 nm,
so pdngen places no stack there (``PDN-0110 No via inserted between M5 and
M8 at (143.0400, 172.2800) - (143.1600, 172.2820) on VSS``) and the pin ends
9.2 um from its last stack. A segment's drop grows with the square of its
length, and the gain SRAMs' pins carry 2.5 times the mean in the check's
bound.

At 5 um for each net, the sum of a pin's two end distances is 1.08 um modulo
5 for each net, so an offset can bring both nets' ends within a few
micrometres. The worst end, from the pin shapes and strap positions (straps
1.5 um wide, 1.0 um apart, a stack counted where a strap overlaps a pin by
0.2 um or more), for some offsets:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - VDD, pitch 5
     - VSS, pitch 5
     - VDD, pitch 10
     - VSS, pitch 10
   * - 0.6
     - 1.98
     - 3.19
     - 4.53
     - 8.14
   * - 1.4
     - 2.78
     - 3.93
     - 5.33
     - 7.34
   * - 2.0 (run 15)
     - 4.30
     - 4.25
     - 5.93
     - 9.20

M8 carries no signals (the core routes on M2 to M7), so its density costs
only the stacks' pads on M6 and M7. The straps' spacing is M8.S.8's 1.0 um
for edges longer than 1 um, so two nets at a 5 um pitch take straps 1.5 um
wide.

Run 22: three grids on run 15's routed core
-------------------------------------------

Each grid replaced the power grid of a copy of run 15's routed database
(the VDD and VSS special wires and pins removed, then the candidate
``pdn.tcl`` run), and was judged by ``signoff run signoff/dep_core.toml
--only ir`` with its own ``--out`` and by the ir-feed script on that run.
The trial's folder held no sign-off run of the slice, and the analysis then
gave the slices no power, with only a note; the ir-feed script failed that
run (``ir_feed: FAIL the analysis gives u_slice0 no power``). The trials
that count give the slice the 39.49 mW of its own run by ``power.macro_mw``,
the figure that the whole core run takes from the slice's run.

.. list-table::
   :header-rows: 1

   * - Grid (M8)
     - Analysis VDD, VSS
     - ir-feed VDD (feed + core cells)
     - ir-feed VSS (feed + core cells)
   * - T0: 1.6 um, 10 um a net, offset 2.0 (committed, run 15)
     - 3.57%, 3.96%
     - 1.454% (0.755 + 0.699)
     - 2.074% (1.265 + 0.809)
   * - T1: 1.5 um, 5 um a net, offset 2.0
     - 1.94%, 2.53%
     - 0.988% (0.438 + 0.549)
     - 0.996% (0.386 + 0.611)
   * - T2: 1.5 um, 5 um a net, offset 0.6
     - 2.67%, 1.89%
     - 0.784% (0.254 + 0.530)
     - 0.946% (0.291 + 0.655)

T0 gives run 15's figures to the last digit, so the regridded copy stands for
a build with that grid. With T2 the worst segment is 0.43 mV (VDD, an inner
gap of 5 um) and 0.69 mV (VSS, an end at 3.18 um), and the worst stacks carry
0.18 and 0.20 mA. The core cells' drop falls too (3.71 and 4.58 mV, from 4.89
and 5.66), as M8 now lies within 2.5 um of every row. The analysis' own
figures stay over the limit, at the slices' mid-height, where it attaches
their current.

Run 22: the grid moves the setup figure at global route
-------------------------------------------------------

The grid is built at the floorplan, but placement and the tree do not see
it: with T1's grid the flow placed every cell as in run 15 (legalized HPWL
303,999.0 um, final 300,664.7 um) and built the same tree (659 hold buffers,
setup -6.38 ps, hold +10.06 ps after the tree). Each grid was therefore put
on a copy of run 15's tree database (``4_cts.odb``) and run through the
flow's global-route stage and ``grt_hold.tcl`` (3 threads). With the
committed grid (V0) this reproduced run 15's stage and run 19's hold stage
exactly.

.. list-table::
   :header-rows: 1

   * - Grid
     - Stage's own setup WNS after repair (ps)
     - New session: setup WNS (ps)
     - New session: hold WNS (ps), endpoints under 10 ps
   * - V0: committed (run 15)
     - +0.86
     - −24.54
     - −2.40, 70
   * - V1: T1, the whole flow from the floorplan (6 threads)
     - −20.25
     - −82.85
     - −1.90, 132
   * - V2: T1 with 4 rows of cuts a stack
     - −3.09
     - −62.14
     - −0.22, 34
   * - V4: 5 um a net, offset 1.4
     - −0.50
     - −45.17
     - +3.93, 23
   * - V5: committed, offset 1.4 (the same grid 0.6 um lower)
     - +0.41
     - −43.96
     - −0.27, 51
   * - V6: T2
     - +0.03
     - −76.31
     - −28.36, 166

V5, the committed grid moved by 0.6 um, loses 19 ps of setup in the new
session, as much as the denser grids: the figure follows the routes of a few
long nets, not the grid's density. Global route used 9.20% of M6 with T1's
grid against 9.06%, with no overflow on any layer. The worst paths in the new
sessions end at the register read-back (``u_slice3/map_rdata[30]`` through a
BUFx2 placement buffer on 23.7 fF, to ``u_registers.read_data[30]``), the
basis output registers, and the scan enable's crossing into ``reg_clk``
registers (a flow-only path: sign-off holds the scan enable by case analysis
in both modes). The flow's stage had repaired them on the routes that it held
while repairing; the router then follows the hold stage's new global route.
This is the setup side of what run 17 found for hold.

``grt_hold.tcl`` now repairs setup too, in its own session, before hold
(``GRT_SETUP_MARGIN``, 10 ps in the Makefile), and legalizes the cells that
either repair added or resized:

.. code-block:: text

   V5: before: worst setup -43.96 ps
       after setup repair: worst setup -10.58 ps
       64 cells added, 43 resized; after: worst hold 10.03 ps, 0 endpoints under the 10 ps margin
   V6: before: worst hold -28.36 ps, 166 endpoints under the 10 ps margin
       before: worst setup -76.31 ps
       after setup repair: worst setup -25.14 ps
       291 cells added, 56 resized; after: worst hold 9.98 ps, 1 endpoints under the 10 ps margin

In V6 the repair stopped at ``scan_out[1]``, an output fed from
``u_slice0/scan_out[1]`` across the die; another new session on V6's
database times that path at +70.8 ps, and the register read-back at
-29.8 ps. Two global routes of the same database differ by this much on these
nets, so the figure at global route decides little here; run 23 routes V6.

Run 23: the core routed on the new grid
---------------------------------------

V6's database went on through the committed chain (``make final-core``, 6
threads; commit ``92e298f``): detailed route, fill, the closure swaps, the
routed hold stage and the final stages.

.. code-block:: text

   detailed route: 7,021, 992, 730, 19, 8, 4, 4, 0 violations, 2 h 31 min with 6 threads
   closure: before   SS setup WNS 11.4 ps, hold WNS SS 25.0 ps FF 2.5 ps, slew over limit SS 52 FF 0
   closure: after    SS setup WNS 11.4 ps, hold WNS SS 25.0 ps FF 4.7 ps, slew over limit SS 39 FF 0
   hold_buffers: 0 endpoints to repair, worst hold 4.7 ps at FF

``signoff run signoff/dep_core.toml --only timing`` on it:

.. code-block:: text

   PASS  slack        39 of 39; setup +11.366 ps (func SS), hold +3.814 ps (func FF)
   PASS  parasitics, corners, exceptions, constrained, sdc
   FAIL  electrical   slew/func/SS: 39 pins over; worst u_ref_log.entries[15].high_value[0]$_DFF_P_/SE
                      0.3564 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 78.081 ps (at most 60), u_registers.access_data[3]$_DFFE_PP_/CLK;
                      81 of 3001 pins over

The 39 slew pins are scan inputs on the scan enable's tree. Run 21's core
(the flow of ``75ac5cd``) drives them from two BUFx5 buffers, with 44 and 51
loads; here one buffer drives all 94, because the setup repair in the hold
stage's session took the other out (``-repair_tns 100`` removes buffers) to
speed the scan enable's path into the ``reg_clk`` registers, which only the
flow times (sign-off holds the scan enable by case analysis in both modes).
Vt swaps cannot mend a load, so the closure stage left 39 of 52 pins over.
The stage now keeps buffers in that repair (``-skip_buffer_removal``) and
runs ``repair_design`` after it (commit ``f9a3f57``). On V6's global route it
then ends as follows, and on the committed grid (V0) too:

.. code-block:: text

   V6: before: worst setup -76.31 ps; 111 pins over their slew limit
       after setup repair: worst setup -12.87 ps, 0 pins over their slew limit
       310 cells added, 57 resized; after: worst hold 9.98 ps, 1 endpoints under the 10 ps margin
   V0: before: worst setup -24.54 ps; 9 pins over their slew limit
       after setup repair: worst setup 10.45 ps, 0 pins over their slew limit
       after: worst hold 9.95 ps, worst setup 3.05 ps, 0 pins over their slew limit

The drop of run 23, by the analysis (``--only ir``) and the project's check
on that run:

.. code-block:: text

   FAIL  ir   drop/VSS: 1.8861 % (at most 1.4), 13.2 mV at u_slice1 (176.008, 98.453)
              drop/VDD: 2.666 % (at most 1.4), 18.7 mV at u_slice0 (60.084, 95.992)
   ir_feed: PASS VDD 0.783% within 1.4%   (feed 0.254% + core cells 0.529%)
   ir_feed: PASS VSS 1.090% within 1.4%   (feed 0.432% + core cells 0.658%)

A first ``--only ir`` run without ``power.macro_mw`` passed the analysis at
0.66% (VSS) and 0.53% (VDD): with ``--only``, the command found no power for
the slices and analysed the core's own cells alone, with no failing item; the
ir-feed script failed that run (``the analysis gives u_slice0 no power``).
The whole sign-off run takes the slices' power from their own run, as run 15
and run 21 did (39.49 mW a slice).

What follows
------------

- The grid of ``92e298f`` stays: the drop check passes on run 23 with 0.783%
  and 1.090% against 1.4%, global route had no overflow, and detailed
  routing ended clean. The sign-off's DRC on run 23 was started and did not
  end: in the 87 of its 250 windows that finished, the deck's markers fall
  in no class that run 21's passing DRC lacks (M5.S.5, for one, 296 markers
  there against 170 in all of run 21's windows). The command's verdict on
  run 23's DRC, its LVS and the rest of its sign-off did not run.
- The setup repair at global route stays, with the buffers kept and slew
  mended after it (``f9a3f57``). A route of V6's database with that stage
  and 8 threads was started and stopped in detailed routing, to leave the
  machine to run 21's sign-off; no routed result of ``f9a3f57`` exists yet.
- The next ``make signoff`` from a clean checkout builds both; until then the
  drop check's pending row stays, with both runs' figures.
