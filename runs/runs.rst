..
   ---------------------------------------------------------------------------
   runs.rst   Table of layout and sign-off runs of pri
   ---------------------------------------------------------------------------

====
Runs
====

Each row below is one run of the flow on the full-size design. Slack is setup
slack at SS in mode func, with derates and uncertainty, and with ideal clocks
before the clock tree. Hold is the worst hold slack at the same point. The
record of each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 10 10 10 8 12 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - dfaa600
     - synthesis
     - -526.6
     - -200226
     - n/a
     - n/a
     - n/a
     - 12852
     - Trial synthesis and sizing
   * - 2
     - 03e0e04
     - detailed placement
     - +62.6
     - 0
     - -2.0
     - n/a
     - n/a
     - 12459
     - Trial synthesis and sizing
   * - 3
     - a414255
     - fill, GDS, parasitics
     - +108.1
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 15949
     - First pass to GDS, First whole sign-off run
   * - 4
     - 436ee99
     - make signoff from a clean checkout: GDS, parasitics, whole sign-off
     - +107.0
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 15790
     - Whole recorded sign-off from a clean checkout

Rows 1 to 3 give the flow's own timing read; row 4 gives sign-off's figures
of the same layout as row 3. Its cell area is sign-off's cell_area_um2; the
flow's design area less the macros gives 15949 um2, as in row 3. Which cells
make the 159 um2 between the two counts was not looked into.

runs/signoff.csv is generated: the whole sign-off run of ``make signoff``
writes it (``signoff run signoff/pri.toml --record``), and the sign-off
record check compares later runs with it. It was written by run 4.
