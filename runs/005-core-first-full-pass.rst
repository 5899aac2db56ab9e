Run 7: first full pass of the core, to GDS and sign-off
========================================================

Run 7 took ``dep_core`` from the frozen RTL through scan stitching, spare
cells, the clock tree, routing, fill and its hand-off views, on 8 threads
(``make final-core views-core``, flow commit ``dc29f57`` with the func scan
budget of ``constraints/dep_core.sdc`` at a quarter period). The four slices
are the routed slice of run 6, as its LEF, its Liberty views of each corner
and its GDS. The sign-off command then ran whole on the result.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement
     - 7 min
     - −0.6
     - not repaired
     - 276 sample and basis port registers held at their pins (farthest 1.7 um)
   * - Clock tree and repair
     - 4.5 min
     - +0.1
     - +6.5
     - 1,084 hold buffers
   * - Global route
     - 7 min
     - −0.6 (flow SDC only, ``scan_en`` to SE)
     - +10.0
     - no overflow, 143 hold buffers
   * - Detailed route
     - 56 min
     - 
     - 
     - 6,005 router violations after the first pass, 0 after five
   * - Final (flow's report)
     - 3 min
     - −24.6, TNS −322
     - 
     - 35 slew violations

The tree drives each slice's clock pin early by the slice's insertion delay
of 272.5 ps at SS, as its view gives it. The tree's report:

.. code-block:: text

   clock: slice insertion delay 272.5 ps
   clock: clk, 2902 registers, mean 543.9 ps, 443.2 to 645.2 ps, skew 202.1 ps
   clock: reg_clk, 89 registers, mean 231.5 ps, 219.8 to 245.3 ps, skew 25.6 ps

The port registers at the west and east edges arrive at 536 and 550 ps, and
the slices' flops 5.6 to 15.4 ps before the top's mean. The rest of the top's
registers spread over 202 ps, because the tree builder balances gated and free
branches coarsely and adds delay buffers at the register root. That skew is
what the 1,084 hold buffers pay for, and it is the first thing to fix in the
next pass.

.. image:: ../doc/images/dep_core_route.png
   :width: 90%

Causes and fixes during the run
-------------------------------

**Scan pass-through in func.** With the final slice views, whose scan ports
now have timing arcs, ``scan_in`` to slice 0 missed by 121 ps after the tree.
Chains 0 to 15 pass straight through the core to the slices, whose scan ports
already take half of the period, and the scan pins stand east of the centre of
the north edge, about 230 um from slice 0. The core's scan ports now keep a
quarter of the period outside in func (``constraints/dep_core.sdc``), and the
run was started again from synthesis.

**Flow SDC.** The flow leaves ``scan_en`` and ``test_mode`` free at 0 ps of
outside delay (``constraints/dep_core_flow.sdc``). A half-period budget there
had given about 2,800 failing endpoints that do not exist in either sign-off
mode.

Sign-off
--------

The whole run passed lock, placement, size, structure, design, equiv,
parasitics, corners, crossings, grid, bench, rtl, routing, macros, coverage,
gatesim, lvs and mutants, and failed these:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 35 pins over; worst _09891_/Y 0.3891 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.024611 ns, u_registers.access_address[1] to
                      u_registers.read_data[4]; 29 of 7004 endpoints miss
                      hold/func/FF: -0.0055 ns, u_bad_map.sram_address[5] to
                      u_bad_map.u_bad_high.u_macro/addr_in[5]; 4 endpoints
                      hold/func/SS: -0.001342 ns, scan_in[17] to ...current_bad[35]/SI
                      setup/shift/SS: -4.4522 ns, reg_rst_n to u_registers.u_request_sync.u_stage1/D
                      removal/shift/SS: -0.005286 ns, rst_n to u_reset_sync.u_stage1/RESETN
   FAIL  power        period/reg_clk: the workload runs reg_clk at 0.7 ns
   ERROR ir           the workload's power is not known

The last checks of the run add three more failures:

.. code-block:: text

   FAIL  clocks       port_skew/func/SS/clk: 0.058289 ns (at most 0.045); 3 of 281 port registers over
                      slew/func/TT: 101.17 ps (at most 60); 230 of 2991 pins over
   FAIL  drc          rule/M6.W.2: 407 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
                      rule/V7.M7.EN.1: 97 of 'Min. enclosure of V7 by M7 on at least two opposite sides'

The DRC markers (on 260 of the die's 1,300 windows) lie where the core's M5
straps cross its M8 straps, so the via stacks of the power grid are the first
suspect, with M6 landing pads as wide as the M8 strap. That is not confirmed
yet.

A timing, power and drop run with the two mends below
(``--only power,ir,sdc,slack,electrical``) showed the static drop:

.. code-block:: text

   FAIL  ir           drop/VSS: 4.9194 % (at most 1.4), 34.4 mV at u_slice3 (414.328, 103.461)
                      drop/VDD: 6.5754 % (at most 1.4), 46 mV at u_slice0 (60.084, 100.98)

The analysis draws each slice's own measured power (39.7 mW, 30.6 mW of it in
its SRAMs) and 6.1 mW for each bad-map SRAM, for 177.5 mW in all. The worst
drop lies at the centre of a slice, whose current enters its M5 supply pins
where the core's M8 straps cross them, every 20 um. Why the drop is so much
larger there has not been found yet.

Two of these are faults of the constraints and configuration, mended after the
run. In shift mode test mode bypasses the reset synchronizers, so ``reg_rst_n``
reached the core clock's request synchronizer as data under the crossing bound
of one core period. Both resets are now held inactive by case analysis in
shift, as they are while the chains shift. The workload run loads its maps on a
0.7 ns register clock to keep the bench short, so the power check now takes
its activity from the same test with ``reg_clk`` at its signed-off 20 ns
(``power.workload``). The timing and power run above confirms both: the shift
setup and removal items are gone, and power passes.

The setup, hold and slew misses stand in ``signoff/pending`` for a closure ECO
on the routed core.

Own checks
----------

- ``make layout-check LEVEL=dep_core``: passes. Outline ratio 1.94, channels of
  4.97 to 5.02 um, the north strip 49.75 um, every pin on its planned edge in
  order, all SRAMs in R0, R180, MX or MY.
- ``make scan-shift LEVEL=dep_core``: passes. 20 chains of 86 to 961 flops,
  chains 0 to 15 through the slices' netlists, traced and shifted; the 18
  spare flops drive nothing and are noted off the chains.
- ``make vt-share``: 297 SLVT cells of 16,193 (1.83%).
- ``make port-check-core``: every port register within 10 um of its pin.
- ``make clock-slew LEVEL=dep_core``: not applicable, since the SDC sets no
  clock-path limit; the worst clock-pin slew is 225.6 ps at ``u_slice3/clk``
  (func, SS).
- ``make flat-timing``: fails.

.. code-block:: text

     func   SS     setup      -75.53      -518.15        38  FAIL
     func   SS     hold       -33.64       -58.75         2  FAIL
     func   FF     hold        -5.50       -20.53        13  FAIL
     shift  SS     setup      524.32         0.00         0  pass
     shift  SS     hold        17.54         0.00         0  pass
     shift  FF     hold        -5.50       -19.36         8  FAIL
   flat_timing: path setup -75.53 slice_rst_n$_DFF_P_/QN -> u_slice0/reset_n$_DFF_P_/D

  The worst setup path runs from the top's single reset register for the
  slices to the reset register at slice 0's pin, a path that the slice's
  timing view meets at the top. The slew misses above lie on the same kind of
  long top-level nets. The hold misses on the scan inputs come from the port
  reference: flat timing counts the slices' flops and the SRAMs into the mean
  clock arrival, where the sign-off command counts only the top's registers.
  The first flat run also counted the tree builder's 1,129 dummy loads as
  unannotated; the script now leaves out outputs that drive nothing.
