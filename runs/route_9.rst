Run route_9: one clock level fewer under the root (not taken)
=============================================================

``make signoff`` from a fresh clone of ``0d32a6c`` (branch ``tree_top4``:
``124c8a0`` with a change to ``flow/cts.tcl``) in a build folder that began
empty, side by side with run route_8, 8 threads (12 for detailed routing).

.. image:: route_9.png
   :width: 100%

The trial: four children a buffer at the fourth level of ``core_clk``'s
tree, in place of two, and only the root's children in the south strip.
route_7 had eight fourth-level buffers under two binary levels and the root,
with 68 and 44 ps in those levels, and read 399.8 ps of insertion at SS
against 350.

Result
------

- The tree came out with five levels and the root (route_8: six).
- Clock report at SS: ``core_clk`` insertion 409.7 ps (route_8: 402.8),
  skew 96.2 ps (route_8: 90.8), memory pins 390.7 ps: worse. At FF 278.5 ps
  and 69.4 ps. Each fourth-level buffer now drives four children over a
  quarter of the core from the strip's buffer, and the longer wires cost
  more than the level saved.
- Timing: functional repair -15.2 ps; after the flavour ECO setup 0 and
  hold -1.5 ps (2 endpoints); sign-off OPEN on slack: hold func FF -1.5 ps,
  shift FF -8.7 ps from ``tx_ready`` (3 endpoints). Detailed route 1,897 s,
  peak 18.4 GB; Gray, cell, scan shift 24 of 24 and reset pass.

The change is not merged: the trees stay as in route_8.
