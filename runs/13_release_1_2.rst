..
   ---------------------------------------------------------------------------
   13_release_1_2.rst   make release of both levels for release 1.2
   ---------------------------------------------------------------------------

=================================
Release 1.2 from a clean checkout
=================================

1 Run
=====

``make release SIGNOFF_JOBS=8`` was run as one command in a fresh clone of
commit f6ebe8d, with an empty build folder and the layout tools pinned at 4
threads (8 for the router). It ran ``make signoff`` with sign-off's release
bars, so every sign-off item had to pass and every figure was compared with
runs/signoff.csv, which is unchanged since release 1.1. It rebuilt both
levels to GDS and parasitics, ran the project's own checks and the whole
sign-off of ``pri`` and of ``pri_eco``, then built the hand-off views of
both levels with the raised and early timing models, checked them against
that sign-off and compared the pin order of the two levels. It started at
00:34 and ended at 02:07 on 22 December 2026 (1 hour 33 minutes of wall
time), with exit status 0.

The release commit carries this record and the other records, the
integration notes, the README and signoff/pending. Its design, constraints,
layout scripts, ECO, views scripts, bench and sign-off configuration are
those of f6ebe8d, which the run built. The frozen DEF and the ECO DEF that
the run built equal those of release 1.1's run apart from their header, and
every timing model of both levels equals the one that the views work built
from release 1.1's databases (runs/, Timing models that hold sign-off's
margins).

2 Verdicts
==========

The sign-off of ``pri`` took 29 minutes and that of ``pri_eco`` 26 minutes.
The record check compared 21 of 21 figures at each level and passed. The
verdict lines of both levels, as printed, are given below without the notes
and the figures line.

.. code-block:: text

   signoff 1.6d: pri (block, asap7); logs in build/signoff/pri
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 296 s
   PASS  crossings    6 of 6 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 487 s
   PASS  electrical   13 of 13 items passed, 487 s
   PASS  slack        36 of 36 items passed, 492 s
   PASS  corners      11 of 11 items passed, 492 s
   PASS  macros       11 of 11 items passed, 510 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1075 s
   PASS  routing      6 of 6 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1527 s
   PASS  exceptions   3 of 3 items passed, 1733 s
   PASS  clocks       16 of 16 items passed, 1734 s
   PASS  constrained  19 of 19 items passed, 1734 s
   PASS  sdc          21 of 21 items passed, 1736 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: pri_eco (block, asap7); logs in build/signoff/pri_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  frozen       4 of 4 items passed, 376 s
   PASS  macros       11 of 11 items passed, 377 s
   PASS  crossings    6 of 6 items passed, 437 s
   PASS  rtl          6 of 6 items passed, 471 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   13 of 13 items passed, 488 s
   PASS  slack        36 of 36 items passed, 493 s
   PASS  corners      14 of 14 items passed, 493 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  power        4 of 4 items passed, 679 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1075 s
   PASS  routing      6 of 6 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  exceptions   3 of 3 items passed, 1532 s
   PASS  clocks       16 of 16 items passed, 1533 s
   PASS  constrained  19 of 19 items passed, 1533 s
   PASS  sdc          21 of 21 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1535 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check drew the same 30 mutants at both levels and set 96 and
101 aside by its RAM rule at both, redrawing them. It caught 30 of 30 and
20 of 20 control mutants at each level.

3 Own checks and views
======================

The project's own checks, as printed by the same command, are given below.

.. code-block:: text

   PASS insertion  274.4 ps, limit 350 ps
   PASS skew       44.3 ps, limit 80 ps
   CLOCK CHECK PASS
   PASS slvt       3.5% of the standard cells, limit 35%
   X CHECK PASS: no control output unknown after reset
   SCAN SHIFT PASS: 17 chains, 1769 edges
   X CHECK PASS: no control output unknown after reset
   ECO BANNED CHECK PASS no banned instance among 470005 components
   ECO CHANGES CHECK FAIL binding 14.92% (added and resized), 2.73% without the networks' second cells, limit 5%
   make signoff: eco_changes fails, listed in signoff/pending
   ECO MACROS CHECK PASS macros, die area, rows and pins as frozen
   PASS insertion  290.3 ps, limit 350 ps
   PASS skew       43.7 ps, limit 80 ps
   CLOCK CHECK PASS
   PASS slvt       3.4% of the standard cells, limit 35%
   SCAN SHIFT PASS: 17 chains, 1769 edges
   X CHECK PASS: no control output unknown after reset
   make signoff: exit 0

The views of both levels were built from this run's databases and checked
against this run's sign-off. Both checks passed every item, as the lines
below show, shortened.

.. code-block:: text

   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER COMPARE PASS: same pins, edges, order, layers and rectangles
   make release: exit 0

The port-time items of ``pri_eco`` at SS read as follows.

.. code-block:: text

   PASS port_times/SS/setup: 670 ports, model minus sign-off's figure from -0.0003 to +68.90 ps; 3 more than 1 ps past it (margin given away), largest hrst_n at +68.9 ps
   PASS port_times/SS/hold: 703 ports, model minus sign-off's figure from -0.0002 to +33.36 ps; 1 more than 1 ps past it (margin given away), largest hrst_n at +33.4 ps
   PASS port_times/SS/clock_to_output: 702 ports, model minus sign-off's figure from -0.0005 to +0.01 ps; 0 more than 1 ps past it (margin given away)
   PASS port_times/SS/clock_to_output_early: 702 ports, sign-off's figure minus the model from -0.0004 to +0.01 ps; 0 more than 1 ps past it (margin given away)
   PASS port_times/SS/paired: every sign-off port path has its model arc; setup of rst_n left out, as a set_max_delay bounds it

After the run, the views checks' bad inputs were run on its views of both
levels (``make views-check-bad``, ``views-check-bad-model``,
``views-check-bad-hold`` and ``views-check-bad-shift`` with
``VIEWS_LEVEL=pri`` and ``pri_eco`` in the release clone). Each target
passed, so the check fails on each bad input. The renamed LEF pin fails
``ports/lef``. The slow models in the fast slot fail
``port_times/FF/clock_to_output_early`` on all 702 ports (sign-off's figure
minus the model from -214.8 to -117.2 ps on ``pri``), and also some FF
setup and hold times. The SS hold of ``flt1_data[96]`` lowered by 5 ps
fails ``port_times/SS/hold`` on that port alone (-4.999 ps on ``pri``,
-4.994 ps on ``pri_eco``), and the shifted slacks fail both
``shift_paths/SS`` items.

The fresh-session table of the integration notes (section 8.4.2) still
gave release 1.0's ECO figures for ``pri_eco``. It now gives this run's,
which equal release 1.1's.

4 Figures
=========

The table below gives the main figures of both levels from this run. Every
figure of both levels equals release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pri``
     - ``pri_eco``
   * - Setup func SS / TT / FF (ps)
     - +107.0 / +223.5 / +276.9
     - +7.9 / +178.3 / +247.8
   * - Hold func SS / TT / FF (ps)
     - +13.1 / +7.4 / +4.0
     - +28.5 / +18.4 / +7.5
   * - Setup shift SS / FF (ps)
     - +5633.8 / +5805.0
     - +5638.5 / +5801.1
   * - Hold shift SS / FF (ps)
     - +13.1 / +4.0
     - +28.5 / +7.5
   * - clk insertion, skew at SS (ps)
     - 274.4, 44.3
     - 290.3, 43.7
   * - SLVT share
     - 3.5%
     - 3.4%
   * - Static IR drop, worst rail (estimate)
     - 1.39%
     - 1.41%
   * - Power (mW, estimate)
     - 72.2
     - 74.1
   * - Bench: replay M/s, cycles
     - 3500.2, 5 and 7
     - 3500.2, 5 and 7
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Cell area (um2)
     - 15,790
     - 19,618
   * - ECO change share, binding
     - not applicable
     - 14.92% (2.73% without the networks' second cells)
   * - Views check items passed
     - 66 of 66
     - 66 of 66

5 Not checked
=============

The DRC deck judges 103 of the die's 513 windows. The kit has no LVS deck,
so the lvs check traces the metal and vias to the cells' pins and extracts
no device. Equivalence is proved with scan_en at 0. The SRAMs' timing and
power are estimates from typical-only views and the specification. The
control mutants 96 and 101 were set aside by the RAM rule without proof.
The models were read back by the views check and by OpenSTA's Liberty
reader on the views of release 1.1's ``pri_eco`` layout, but no chip-level
timing run with them was made.
