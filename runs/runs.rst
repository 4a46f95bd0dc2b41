Runs
====

One row for each flow run that decided something. Slack is the worst on
``core_clk`` at SS with OCV derates, in ps; TNS in ns. Hold, overflow and DRC
are blank until the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place_1
     - fffa3ca (see record)
     - detailed placement
     - -328.9
     - -514
     -
     -
     -
     - 13,224
     - place_1.rst
   * - place_2
     - 3e1e47a
     - detailed placement
     - -15.1
     - -0.19
     -
     -
     -
     - 12,788
     - place_2.rst

The CI sequence (``.ci/run`` on a fresh clone of ``0addf1d`` with an empty
``HOME``) passed all five steps in about 14 minutes: function sign-off with
mutants 163 s, flow through global placement and scan stitching 511 s, early
sign-off, and the own checks on bad inputs.
