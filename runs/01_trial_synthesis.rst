..
   ---------------------------------------------------------------------------
   01_trial_synthesis.rst   Trial synthesis, sizing and first placement
   ---------------------------------------------------------------------------

=====================================
Trial synthesis, sizing and placement
=====================================

1 Size
======

The plan sets COALESCE_ENTRIES between 24 and 40 so that the block comes
nearest to 50,000 instances. The full RTL was synthesized at three sizes with
the project's synthesis script (``make synth``), SS libraries, RVT first.

.. list-table::
   :header-rows: 1

   * - COALESCE_ENTRIES
     - Cells
     - Registers
     - Commit
   * - 24
     - 90,912
     - 24,362
     - 03e0e04
   * - 32
     - 96,571
     - 25,175
     - dfaa600
   * - 40
     - 102,309
     - not recorded
     - dfaa600 with the parameter changed

Each entry costs about 720 cells. No value in the range comes near 50,000,
because the registers alone are about 24,000. The stream tables hold 9,728 of
them (sixteen contexts a cluster, each with two runs and their pages), the
coalescing table 5,082, the sequencers 3,524, the intake FIFOs 3,300 and the
replay queues' free maps 2,408 (at 32 entries). COALESCE_ENTRIES is set to 24,
the value nearest the plan. The count stays under the locked ceiling of
100,000 cells. The standard-cell area is 12,459 um2 against the plan's
estimate of 8,500 um2, so the outline grows with it.

2 Placement
===========

The flow was run to detailed placement at 24 entries (``make place``, commit
03e0e04). The floorplan script sized the core from the synthesized area.

.. code-block:: text

   cell area          12458.7 um2
   macro area         11938.1 um2
   core               256.176 x 183.600 um
   die                260.496 x 187.920 um
   utilization           51.9 %
   Design area 26895 um^2 57% utilization.
   worst slack max 62.6
   tns max 0.0
   worst slack min -2.0

Placed setup slack at SS in func is +62.6 ps with ideal clocks, against the
specification's -57 ps (5% of the period) at the first detailed placement.
The worst endpoints are the request queue's payload and the resolve queue's
tag registers, fed from the F3 resolve. At 32 entries the worst path was the
cluster 2 fault-valid input into the intake's ready register (+22.6 ps),
which runs eleven gate levels after the 460 ps input budget. The
equivalence check proved the placed netlist equal to the RTL (scan_en held
at 0, scan outputs removed).

3 Not yet run
=============

No clock tree was built, so these slacks use ideal clocks. A trial tree with
default settings gave 470 to 550 ps of clk insertion and about 200 ps of
skew, above the limits of 350 ps and 80 ps, so the clock tree needs the
planned trunk.
