Run 8: closure ECO of the routed core by threshold-voltage swaps
=================================================================

Run 8 tried the closure ECO stage on a copy of the routed core of run 7, in a
build folder of its own, on 4 threads. The stage
(``flow/dep_core/closure.tcl``, between ``5_3_fillcell.odb`` and
``5_route.odb``) reads the routed core at SS and FF with extracted wires and
the func SDC, and changes only the threshold voltage of cells of the same
footprint, so placement and wiring stay as they are:

- drivers of pins within 5 ps of their slew limit get the next faster Vt, in
  two rounds at most;
- every cell that drives a pin on a path under +5 ps of setup slack gets one
  step faster;
- cells on paths under +3 ps of hold slack are slowed one at a time, and each
  swap is undone if setup, slew or hold gets worse. Where the data cells are
  already RVT, the capture clock's last buffer is made faster instead. Clock
  buffers are never slowed, because a first version that slowed two leaf
  buffers moved 750 clock pins and raised the clock slew at TT.

The swaps are chosen in the extracted session and made in a session without
extraction (``flow/lib/swap_masters.tcl``), as the slice's ECO does. The stage
took 4 minutes, and the final stage and GDS 6 more.

.. code-block:: text

   closure: after    SS setup WNS    22.2 ps TNS      0.0 ps (0 ends), FF setup WNS  276.9 ps
   closure: after    hold WNS SS    5.3 ps FF    3.0 ps (0 ends), slew over limit SS 5 FF 0
   closure: 1127 of 107820 standard cells are SLVT (1.0%)
   closure: 183 cells to swap

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup WNS / TNS at SS
     - −24.6 / −320.8 ps (29 endpoints)
     - +22.2 / 0 ps
   * - Hold WNS at FF (sign-off)
     - −5.5 ps (4 endpoints)
     - +1.9 ps
   * - Slew over the limit at SS
     - 35 pins
     - 5 pins
   * - Swaps
     -
     - 95 to LVT, 82 to SLVT, 6 to RVT

A sign-off run of timing and electrical checks only, on a configuration that
differs from ``signoff/dep_core.toml`` only in the database it reads, passed
``slack`` (39 of 39 items), ``sdc``, ``constrained``, ``exceptions``,
``corners`` and ``parasitics``, and failed ``electrical`` on the five slew
pins and ``clocks`` on the port skew and the clock slew at TT, both as in
run 7. The five slew pins are D inputs of ``u_output`` registers, driven by
BUFx2 cells that are already SLVT over 33 to 43 fF of wire. Only a buffer or
a larger driver before routing can mend them.

Not done: the whole sign-off run on a core rebuilt with this stage, and a bad
input for the stage's own failure checks. The hold margin after the ECO is
small (+1.9 ps), and the stage's own extraction reads it 1 ps more
optimistic than the sign-off command.
