..
   ---------------------------------------------------------------------------
   07_both_rc_sets.rst   Both databases at both RC sets
   ---------------------------------------------------------------------------

==================================
Both databases at both RC sets
==================================

1 Runs
======

The kit update raises the wire capacitance of M1 to M7 by 12%. Each
database is judged by sign-off at its own RC set and timed at the other, by
the extraction rules variable of its configuration. The runs are:

* frozen at the installed RC: ``pri`` in ``make signoff`` from a clean
  checkout of commit 87c293a (runs/, two-level sign-off);
* frozen at the updated RC: ``signoff run signoff/pri.toml -D
  rcx=build/kit/rcx_patterns.rules --only timing,power,ir`` at commit e73fec5
  (the frozen layout is the same at every commit since 436ee99);
* ECO at the updated RC: ``pri_eco`` in ``make signoff`` from a clean
  checkout of commit 87c293a;
* ECO at the installed RC: ``signoff run ... -D rcx=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
  --only timing,power,ir`` on run F's layout, which is identical to the one
  that ``make eco`` builds at 87c293a (the same DEF content).

The two partial runs were cut by their own time-out after the ir check, so
their clocks, sdc, constrained and exceptions checks did not finish; their
slack figures are read from the timing reports that sign-off wrote
(timing/MODE/CORNER/setup.rpt and hold.rpt, worst path of each), and the IR
figures from ir/VDD.log and ir/VSS.log. clk insertion and skew are the
project's clock report at SS (``make eco-rc-table``), on the flow's
extraction of each layout with each rule set.

2 Results
=========

The table below gives the figures in ps, except the IR drop. Setup and hold
are the worst slack of each mode at SS and FF, with the 5% derates and the
uncertainties of the constraints. The SRAM paths and the IR drop rest on
the macros' typical-only views and on their power from the specification,
so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen, installed RC
     - Frozen, updated RC
     - ECO, updated RC
     - ECO, installed RC
   * - Setup func SS / FF
     - +107.0 / +276.9
     - +86.4 / +269.3
     - +12.4 / +243.9
     - +32.3 / +250.5
   * - Hold func SS / FF
     - +13.1 / +4.0
     - +14.0 / +4.7
     - +42.6 / +14.2
     - +41.7 / +14.0
   * - Setup shift SS / FF
     - +5633.8 / +5805.0
     - +5610.4 / +5794.6
     - +5634.1 / +5798.6
     - +5653.6 / +5807.7
   * - Hold shift SS / FF
     - +13.1 / +4.0
     - +14.0 / +4.7
     - +42.6 / +14.2
     - +41.7 / +14.0
   * - clk insertion, skew (SS)
     - 274.4, 44.3
     - 282.4, 45.5
     - 282.5, 46.3
     - 274.4, 45.0
   * - Static IR drop VDD / VSS
     - 1.38% / 1.39%
     - 1.38% / 1.40%
     - 1.40% / 1.41%
     - 1.39% / 1.41%

3 Reading
=========

The kit update alone costs the frozen database 20.6 ps of setup at SS
(+107.0 to +86.4 ps) and 8 ps of clock insertion; its hold at FF improves by
0.7 ps, since the wires are slower. The frozen database would still pass at
the updated RC, but it uses banned cells, so the ECO is needed for the cells
and not for timing. The ECO's own loss is the replacement: x1 cells with
three times the input load of the xp33 cells they replace, networks that add
a stage, and hold chains that keep their delay on paths that are also long.
The clock insertion of the ECO equals the frozen one at each RC set within
0.1 ps, because its latest sinks are SRAM clock pins behind no clock gate.
Its repair on extracted parasitics brings setup back to
+12.4 ps at the updated RC. At the installed RC the ECO reads 20 ps better in
setup and the same in hold, so it also serves a chip that is timed with the
installed rules.
