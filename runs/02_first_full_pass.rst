..
   ---------------------------------------------------------------------------
   02_first_full_pass.rst   Clock tree, routing and GDS of the frozen RTL
   ---------------------------------------------------------------------------

=========================
First pass to GDS
=========================

1 Run
=====

The flow was run from the placed database to a routed, filled layout, GDS
and extracted parasitics (``make final gds spef``, commit a414255, the RTL
frozen at fd638f5). Every stage ran with 4 threads, detailed routing with 8,
and the whole pass took about 17 minutes.

2 Clock tree
============

The first trial tree, built by the tree builder from the clk port with its
default settings, gave 470 to 550 ps of insertion and about 200 ps of skew.
The clock enters at the southwest corner, and the tree builder hung the
SRAM clock pins on a macro tree of their own. The fix followed the plan:
three SLVT BUFx16f buffers form a trunk east on M6 and north on M7 on a
0.16 um wide rule with double spacing, ending at (130.3, 76.1) um under the
SRAM band, and the tree is built below it with the SRAM clock pins taken
off before the tree and hung on the nearest register tree leaf afterwards.
Naming the trunk's tap nets and the gated nets to the tree builder built
each gated tree apart, unbalanced, with 230 to 270 ps of skew; building from
the clock source with the trunk held gave the figures below.

.. code-block:: text

   trunk, port to tap                                        96.2 ps
   latest g_cluster[3].g_pair[1].u_queue.u_sram.u_ram/clk   274.4 ps
   PASS insertion  274.4 ps, limit 350 ps
   PASS skew       44.3 ps, limit 80 ps

3 Timing, routing and area
==========================

The table below compares the placed design with the final one. Slacks are
from the flow's own timing with extracted parasitics, both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clocks)
     - Routed and extracted
   * - Setup WNS, SS
     - +62.6 ps
     - +108.1 ps
   * - Setup WNS, FF
     - not run
     - +281.7 ps
   * - Hold WNS, SS and FF
     - -2.0 ps (SS)
     - +12.0 ps and +4.8 ps
   * - Global route overflow
     - n/a
     - 0 edges
   * - Router violations
     - n/a
     - 0
   * - Standard cells
     - 90,912
     - 111,355 (RVT 103,687, LVT 3,795, SLVT 3,873)
   * - Design area, utilization
     - 26,895 um2, 57%
     - 27,887 um2, 59%

About 11,000 hold buffers went into the SRAM inputs and the fault port
registers, whose inputs arrive early. The first sign-off run of the layout
failed its port buffer item on 57 inputs that met logic directly; the flow
now buffers every switching input after repair and keeps those buffers.
Hold at FF (+4.8 ps) is the thinnest margin, on the fault port inputs into
the intake registers.

4 Own checks on the final layout
================================

.. code-block:: text

   PASS slvt       3.5% of the standard cells, limit 35%
   SCAN SHIFT PASS: 17 chains, 1769 edges
   X CHECK PASS: no control output unknown after reset

The scan shift and X checks ran on the netlist written by the fill stage.
