Run 47: ``make signoff`` from a clean checkout of ``92791b5``
=============================================================

The layout of the RTL of ``d3a66dc`` with the slice's tree stage of
``2ff8e3f`` (late leaves to a copy of their branch buffer) and the core's
global-route stage of ``f1a0173`` (slew repair 25% under the limit, then
setup, then the slews that setup left, with the flow's legalizer reach and
a fanout limit of 32 in the flow's SDC). A fresh clone in an empty build
folder with the defaults (8 threads a flow step), started on 30 December
2026 at 15:57.

In progress.
