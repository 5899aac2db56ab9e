Run 14: clock layer range and tree settings, judged at global route
===================================================================

Run 11 named the missing clock layer range as the cause of the leaf nets on
M2 and M3 and of the core's clock-pin slew (60 of 3,001 register clock pins
over 60 ps at TT, worst 77.8 ps, run 10). Before a rebuild of the core's tree
stage with that range, four changes were tried on run 10's placement, each
through the tree and global-route stages, or the global-route stage alone
(14a, 14d), with 4 threads, and judged on the
global router's parasitics at TT with ``scripts/grt_clock_slew.tcl``. None
was taken: the base revision stays run 10's, and the flow is unchanged.

The global-route figure
-----------------------

On run 10's own global route the measure gives 133 register and block clock
pins over 60 ps at TT, worst 85.3 ps at ``u_registers.map_req[2]``, where
sign-off's extracted figure is 60 pins and 77.8 ps at the same pin. It reads
about 10% high, and a change that fixes the slew must at least bring it well
below 133 pins.

.. code-block:: text

   grt_slew: 4385 clock pins, 195 over 60 ps, worst 94.3 ps; sinks over 133,
     worst sink 85.3 ps at u_registers.map_req[2]$_SDFFE_PN0P_/CLK

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock pins over 60 ps (worst)
     - Register and block pins over 60 ps (worst)
     - TT setup, hold WNS (ps)
   * - run 10
     - none
     - 195 of 4,385 (94.3 ps)
     - 133 (85.3 ps)
     - +176.4, +18.4
   * - 14a
     - ``set_routing_layers -clock M4-M7`` before global routing
     - global route identical to run 10's (145,553 vias, 3D usage 1,063,836),
       so not measured further
     - 
     - 
   * - 14b
     - leaf clusters of at most 10 sinks within 15 um (16 and 25 um in run 10)
     - 164 of 4,517 (118.2 ps)
     - 85 (81.0 ps at ``u_output.east_data[116]``)
     - +120.5, +17.6
   * - 14c
     - tree builder's buffer distance 30 um (``-distance_between_buffers``)
     - 194 of 4,383 (111.3 ps)
     - 126 (111.3 ps at ``u_ref_log.entries[5].high_value[19]``)
     - +139.0, +21.1
   * - 14d
     - run 10's tree, global-route capacity adjustment 0.8 on M2 and M3
     - 151 of 4,385 (102.5 ps); 210,448 vias against 145,553
     - 74 (84.3 ps at ``u_ref_log.entries[0].high_value[0]``)
     - +166.3, +8.3

Why the clock layer range changes nothing
-----------------------------------------

The global router gives its clock layer range only to clock nets that drive
no register (OpenROAD's ``GlobalRouter::getNetLayerRange`` takes the clock
range for a non-leaf clock net only). Leaf nets take the signal range, M2 to
M7, whatever the clock range. The tree's level nets already lie on M4 and M5.
``scripts/clock_net_layers.py`` on the routed databases:

.. code-block:: text

   run 10, 273 leaf nets:  M2 2984.5 um, M3 5568.2 um, M4 837.3 um, M5 312.4 um, M6 3.5 um
   run 11, 273 leaf nets:  M2 2586.0 um, M3 5020.6 um, M4 979.3 um, M5 513.5 um, M6 34.8 um, M7 0.3 um
   run 10, 70 level nets:  M2 86.4 um, M3 119.5 um, M4 1612.3 um, M5 1354.1 um, M6 143.0 um, M7 20.0 um

Run 11 routed its split nets again after reading the platform's range (M4 to
M7 for clock nets), and its leaf nets still lie mostly on M2 and M3. Its
slew came from the split itself. The records of run 11 and the plan (Routed
clock wires) are corrected accordingly.

Smaller leaf clusters (14b) shorten the leaf nets and take the register pins
over 60 ps from 133 to 85 on this measure, but add level-net loads, so the
worst clock pin rises to 118.2 ps, and the setup margin at TT falls by 56 ps.
Buffers every 30 um along the tree's wires (14c) leave the register pins
where they were and slow the slowest. Pushing every net off M2 and M3 (14d)
halves the register pins over 60 ps but leaves the worst at 84.3 ps, costs
45% more vias and 10 ps of hold margin at TT, and moves the data wires too. None
reaches the limit.

What follows
------------

The clock-pin slew stays open with run 10's figure (three attempts: runs 7,
10 and 11; these trials are a fourth, at global route). What is left to try
is on the leaf nets' resistance and the north region's structure: a wider
routing rule on the leaf nets (``create_ndr`` and ``assign_ndr`` at double
width, which only an extracted detailed route can judge), or a tree of the
project's own for the north region with buffers at fixed taps. Either takes
the core from its tree stage onwards (about three hours) and the ECO after it.

Commands
--------

Each trial ran ``make -f $FLOW_HOME/Makefile do-cts do-5_1_grt`` with the
core's configuration in a folder of its own, from a copy of run 10's
``3_place.odb``, with ``CTS_CLUSTER_SIZE=10 CTS_CLUSTER_DIAMETER=15`` (14b) or
an added ``-distance_between_buffers 30`` in the tree builder's arguments
(14c); 14a added the range in the global-route hook, and 14d
``set_global_routing_layer_adjustment M2 0.8`` and the same on M3 after the
core's own hook. The measure:

.. code-block:: text

   LIB_FILES="<TT libraries, SRAM views, dep_slice_typ.lib>" DATABASE=.../5_1_grt.odb \
     PLATFORM_DIR=$PLATFORM_DIR SDC_FILE=constraints/dep_core_func.sdc LIMIT_PS=60 \
     openroad -exit scripts/grt_clock_slew.tcl
