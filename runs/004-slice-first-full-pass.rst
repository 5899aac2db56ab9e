Run 6: first full pass of the slice, to GDS and sign-off
=========================================================

Run 6 took ``dep_slice`` from the frozen RTL (commit ``bc6f007``) through scan
stitching, the clock tree, global and detailed routing, fill, a routed ECO and
the hand-off views, on 8 threads (``make final-slice views-slice``, flow commit
``1c6c304``). The sign-off command then ran whole on the result.

Stages
------

Setup is at SS, hold at FF, both with 5% OCV and the SDC's uncertainty. The
placement and tree figures are the flow's estimates, the final ones come from
extracted parasitics. Cell counts leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells, area
     - Utilization
     - Hold buffers
   * - Placement (ideal clocks)
     - 7 min
     - +7.4 / 0
     - not repaired
     - 33,377, 4,304 um²
     - 52.0%
     - 0
   * - Clock tree and repair
     - 4 min
     - +0.7 / 0
     - +6.2
     - 34,595, 4,461 um²
     - 52.7%
     - 723
   * - Global route
     - 5 min
     - +0.1 / 0
     - +10.0
     -
     - 52.8%
     - 850
   * - Detailed route, fill, final
     - 34 min, 4 min
     - +11.5 / 0
     - +4.4
     - 34,742, 4,475 um²
     - 52.8%
     - 850

Global routing had no overflow (M2 26.6%, M3 44.5%, M4 15.4%, M5 11.9% of
the resources used). The router's violations fell from 5,408 to 0 in five
iterations. The clock tree's insertion delay, without a port driver, is 231 ps
at SS (200 to 280 ps over the 3,030 flops), 179 ps at TT and 150 ps at FF. The
core's tree uses these figures to drive the slices' clock pins early.

.. image:: ../doc/images/dep_slice_route.png
   :width: 40%

Causes and fixes
----------------

**Scan enable at the clock gates.** The first tree left ``scan_en`` free with
the 450 ps input delay of a data port, and the clock gates' enable checks
failed:

.. code-block:: text

   -187.304  u_pair.u_current_gate.u_icg/SE

``scan_en`` and ``test_mode`` hold their level in either mode, so the flow's
own SDC (``constraints/dep_slice_flow.sdc``) gives them 0 ps. Both still get
buffer trees and the shift paths get hold repair. The sign-off modes keep
their case analysis.

**Chains across clock branches.** Chains stitched in vertical strips crossed
the clock gates' branches, and the skew between neighbours cost 1,401 hold
buffers at the tree and 370 more at global route. The stitcher now orders the
flops by the clock net on their pins before it cuts four equal chains. The
tree then needed 723 hold buffers and global route 127, and the buffers that
end on SI pins fell from 434 to 30 on the trial database.

**Slew after routing.** The first sign-off run failed on slew only:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 33 pins over; worst u_log.reference[10]$_DFF_P_/D 0.3699 ns (at most 0.32)

A NAND2x1 drove about 22 fF through some 2 kOhm of wire, and an INVx8 drove a
fanout of 72. The routed ECO (``flow/dep_slice/eco.tcl``) finds the misses in
an extracted session and swaps four drivers from RVT to LVT in a session
without extraction, since a database written after ``extract_parasitics``
loses the router's patches (a first attempt showed 15,172 M2 Min_Area markers).
The slack did not move.

Sign-off
--------

The first whole run (before the ECO) passed 25 checks and failed
``electrical`` (the slew above), ``structure`` (``test_mode`` is not read in
the slice, now listed under ``[[allow]]`` with its reason) and ``record`` (no
row in ``runs/signoff.csv`` yet). The figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +11.5 / +206.4 / +260.6 ps
   * - Hold slack, SS / TT / FF
     - +18.7 / +14.6 / +4.4 ps
   * - Clock latency, skew, port skew, clock slew
     - 280, 75, 42 ps, 22 ps
   * - Utilization
     - 52.81% (cells 4,475 um², SRAMs 7,174 um², core 22,199 um²)
   * - Power, of which SRAMs
     - 39.7 mW, 30.6 mW
   * - Static IR drop
     - 0.40% (limit 0.6%)
   * - DRC, router violations
     - 0, 0 (11,592 markers in rules that stock blocks break too)
   * - Mutants
     - 29 of 30 and 18 of 20 caught

The three surviving mutants are listed in the README. The second whole run,
on the database after the ECO (``signoff run signoff/dep_slice.toml --record``,
flow commit ``1c6c304``), gave SIGNOFF PASS: 27 checks passed, and frozen,
antenna, rebuilt, levels, goals and faults have nothing to judge. Its figures
are the same as above and stand in ``runs/signoff.csv``.

Not done in this run: the scan shift simulation and the own layout checks ran
afterwards (see the README), and the SRAM clock lead was set against the slow
corner only. At FF the SRAM clocks lead the flops by 24 to 48 ps instead of
about 50 ps.
