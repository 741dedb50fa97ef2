..
   ---------------------------------------------------------------------------
   runs.rst   Table of layout and sign-off runs of the three levels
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
   * - 5
     - working tree before 8841470
     - ECO run A, second round, fill, parasitics
     - +42.8
     - 0
     - +10.4 (FF)
     - 6 edges
     - 0
     - 20511
     - Kit-update ECO rounds on the frozen database
   * - 6
     - working tree before 69cd67b
     - ECO run B, second round, fill, parasitics
     - -8.1
     - -101.7
     - +14.7 (FF)
     - 18 edges
     - 0
     - 20327
     - Kit-update ECO rounds on the frozen database
   * - 7
     - 69cd67b
     - make eco (runs C and D), whole sign-off of pri_eco
     - -2.8 (sign-off; flow +13.0)
     - -7.5
     - +14.2 (FF)
     - 4 edges
     - 0
     - 20170
     - Kit-update ECO rounds on the frozen database
   * - 8
     - 87c293a
     - ECO run F, second round aimed at 35 ps, sign-off slack check
     - +12.4 (sign-off; flow +25.6)
     - 0
     - +14.2 (FF)
     - 12 edges
     - 0
     - 20330
     - Kit-update ECO rounds on the frozen database
   * - 9
     - 87c293a
     - make signoff from a clean checkout, both levels: pri and pri_eco to GDS, whole sign-off of each
     - +107.0 / +12.4
     - 0
     - +4.0 / +14.2 (FF)
     - 0 / 4 to 12 edges
     - 0
     - 15790 / 20171
     - Sign-off of both levels from a clean checkout
   * - 10
     - be7f1bf
     - make release from a clean checkout, both levels: rebuild, whole sign-off of each with the release bars, views and their checks
     - +107.0 / +12.4
     - 0
     - +4.0 / +14.2 (FF)
     - 0 / 4 to 12 edges
     - 0
     - 15790 / 20171
     - Release 1.0 from a clean checkout
   * - 11
     - working tree before 54ff5c4
     - ECO run 1.1-A (aims 13 and 7 ps), round 2, fill, parasitics
     - +13.4
     - 0
     - +8.3 (FF)
     - 12, 5, 5 edges
     - 0
     - 19823
     - ECO of release 1.1
   * - 12
     - 54ff5c4, 6cfc868
     - make eco (run 1.1-B, aims 8 and 5 ps), whole recorded sign-off of pri_eco
     - +7.9 (sign-off; flow +7.9)
     - 0
     - +7.5 (FF)
     - 12, 4, 1 edges
     - 0
     - 19618
     - ECO of release 1.1
   * - 13
     - 6295914
     - make release from a clean checkout, both levels: rebuild, whole sign-off of each with the release bars, views and their checks
     - +107.0 / +7.9
     - 0
     - +4.0 / +7.5 (FF)
     - 0 / 12, 4, 1 edges
     - 0
     - 15790 / 19618
     - Release 1.1 from a clean checkout
   * - 14
     - 9a1cc14 to f6ebe8d
     - hand-off views of both levels on the databases of row 13, checked against row 13's sign-off
     - +107.0 / +7.9 (row 13)
     - 0
     - +4.0 / +7.5 (FF, row 13)
     - n/a
     - n/a
     - 15790 / 19618
     - Timing models that hold sign-off's margins
   * - 15
     - f6ebe8d
     - make release from a clean checkout, both levels: rebuild, whole sign-off of each with the release bars, views and their checks
     - +107.0 / +7.9
     - 0
     - +4.0 / +7.5 (FF)
     - 0 / 12, 4, 1 edges
     - 0
     - 15790 / 19618
     - Release 1.2 from a clean checkout
   * - 16
     - working tree of f375062
     - pri_1000: synthesis to fill, GDS, parasitics; first whole sign-off (run G1)
     - +25.0 (placed) / +42.2 (sign-off)
     - 0
     - -1.1 (FF, sign-off)
     - 0
     - 1 (M7, trunk)
     - 17704
     - Grade trial, Grade closure
   * - 17
     - 1aa39bc to ef7e6fa
     - pri_1000: scripted ECO stage on row 16's layout, whole recorded sign-off (run G2)
     - +43.4
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 17848
     - Grade closure
   * - 18
     - 8087f01
     - make release from a clean checkout, three levels: rebuild, own checks, whole sign-off of each with the release bars, views and their checks
     - +107.0 / +7.9 / +43.4
     - 0
     - +4.0 / +7.5 / +12.8 (FF)
     - 0 / 12, 4, 1 edges / 0
     - 0
     - 15790 / 19618 / 17848
     - Release 2.0 from a clean checkout
   * - 19
     - e7fa08f
     - layout revision of the three levels (register file read fix, via resistances in the final extraction, sustained bench workload, scan_en repeaters in the ECO repair), own checks, recorded whole sign-off of each, views and their checks
     - +95.4 / +7.8 / +47.5
     - 0
     - +2.0 / +3.2 / +12.9 (FF)
     - 13 / 99, 99, 1 edges / 0
     - 0
     - 15832 / 19646 / 17697
     - Release 2.1

Rows 1 to 3 give the flow's own timing read; row 4 gives sign-off's figures
of the same layout as row 3. Rows 5 to 8 are runs of the kit-update ECO on
the frozen database of row 4, timed with the updated extraction rules; their
overflow is the global route's count of overflowing edges before the
detailed router, which closed every one of them with no violation, and
their cell area is the flow's design area less the macros (sign-off's
cell_area_um2 in row 7). Row 9 gives both levels as pri / pri_eco, from
sign-off, and row 10 repeats every figure of row 9. Their cell area is
sign-off's cell_area_um2; the
flow's design area less the macros gives 15949 um2, as in row 3. Which cells
make the 159 um2 between the two counts was not looked into.

Rows 11 and 12 are release 1.1's ECO runs, timed with the ECO's extraction
with the via resistances, which reads sign-off's worst endpoints within
1 ps. Their overflow lists each of the ECO's three global routes. Row 11's
cell area is the flow's design area less the macros, and row 12 gives
sign-off's (the flow's gives 19777 um2). Row 13 gives both levels as pri /
pri_eco, from sign-off. Row 14 built no layout: it wrote and checked the
views of release 1.2's timing models on row 13's databases, so its timing
columns are row 13's. Row 15 gives both levels as pri / pri_eco, from
sign-off, and repeats every figure of row 13.

Rows 16 and 17 are the speed grade ``pri_1000`` at 1000 MHz on the updated
kit. Row 16's WNS gives the flow's placed read with ideal clocks and then
sign-off's of the routed layout; its hold, DRC (the router's and sign-off's
routing check) and cell area (sign-off's cell_area_um2) are sign-off's.
Row 17 is sign-off's throughout. Row 18 gives the three levels as pri /
pri_eco / pri_1000, from sign-off, and repeats every figure of rows 15
and 17. Row 19 gives the three levels of release 2.1 as pri / pri_eco /
pri_1000, from sign-off; its overflow gives the flow's global route of pri
and the grade, and each of the ECO's three global routes for pri_eco.

runs/signoff.csv is generated: the whole sign-off run of ``make signoff``
writes it (``signoff run signoff/pri.toml --record``), and the sign-off
record check compares later runs with it. Its pri rows were written by run 4 and written again, unchanged, by run 9,
which added the pri_eco rows. Run 10, with the release bars, compared its
figures of both levels with these rows and wrote none. Run 12's recorded
sign-off wrote the pri_eco rows again for release 1.1, and runs 13 and 15,
with the release bars, compared both levels with the file and wrote
nothing. Run 17's recorded sign-off wrote the pri_1000 rows, and run 18,
with the release bars, compared the three levels with the file and wrote
nothing. Run 19's recorded sign-offs wrote the rows of all three levels
again.
