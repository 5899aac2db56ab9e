Run 4 and 5: placement of the slice and the core, timing met
============================================================

Run 4 placed the slice on its sized outline of 114.5 x 200 um. The RTL was the
reworked pipeline of run 2 (Booth-recoded operands, products kept as sum and
carry, c0 and the reference picked a stage early), and synthesis kept ABC's
area script with RVT and LVT cells, SS libraries and no adder map. The flow's
timing repair after placement may use SLVT as well, which it did for one cell.
The placement density is 0.35.

.. code-block:: text

   Worst setup paths of dep_slice at 3_place.odb, SS, OCV and uncertainty
   WNS 12.4 ps, TNS 0.0 ps
      -32.0  841.0   library setup time
      828.6   data arrival time
      12.4   slack (MET)   endpoint u_map.u_stage.word_ready$_SDFFE_PN0P_/D

The tightest paths are the map port's read data and staging (12 to 15 ps), the
basis multipliers behind the pair and job registers, and the log segment
look-up into the first multiply-add. Nothing fails.

Run 5 placed the core, 490.16 x 238.16 um, with the four slices as macros from
the placed slice's timing views (one corner each, ideal clocks) and the two
bad-map SRAMs turned in the north strip:

.. code-block:: text

   Worst setup paths of dep_core at 3_place.odb, SS, OCV and uncertainty
   WNS 37.1 ps, TNS 0.0 ps
      1      37.1      8  u_output.basis_data[58]$_SDFFE_PN0P_/QN   basis1_data[15]
      3      40.8     42  u_registers.access_address[12]$_DFFE_PP_/QN   u_ref_log.streams[3].upcoming_low[0]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (slice)
     - Run 4 (slice)
     - Run 5 (core)
   * - WNS at SS (ps)
     - −95.9
     - +12.4
     - +37.1
   * - TNS (ps)
     - −23,053
     - 0
     - 0
   * - Placed cells and taps (um²)
     - not recorded
     - 4,396
     - 2,206
   * - Predicted slice utilization
     - 
     - 53.0% from the outline's sizing
     - 

The slice outline comes from 4,314 um² of placed cells times an assumed growth
of 1.05 to the routed slice, 86 um² of taps and 7,174 um² of SRAMs, which is
53.0% of the 112.34 x 197.84 um core. The growth is assumed, not measured: the routed slice must
confirm it.

What went unchecked: hold (no clock tree yet), routing congestion (global
placement's overflow stayed at 1.22 to 1.25 and never reached its target, so
the SRAM pin walls may crowd at routing), the power grid's IR drop and its via
rules, and the core's wire-stage registers for slices 2 and 3, which the
placer pulled toward the middle of the strip.

.. image:: ../doc/images/dep_slice_place.png
   :width: 240
