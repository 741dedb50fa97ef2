..
   ---------------------------------------------------------------------------
   08_two_level_signoff.rst   make signoff of both levels from a clean checkout
   ---------------------------------------------------------------------------

=============================================
Sign-off of both levels from a clean checkout
=============================================

1 Run
=====

``make signoff SIGNOFF_JOBS=8`` was run as one command in a fresh clone of
commit 87c293a, with an empty build folder and the layout tools pinned at 4
threads (8 for the router). It rebuilt synthesis and every frozen layout
stage, GDS and parasitics, derived the kit update, ran the ECO's nine stages
and its GDS, the project's own checks on both levels, and then the whole
sign-off of ``pri`` and of ``pri_eco``, each with ``--record``. It took
185 minutes of wall time on this machine, shared part of the time with
other runs, and ended with exit status 0.

Every ECO stage wrote the same DEF content as the runs of the working tree
(C and F in the ECO round records), so the ECO repeats exactly from a clean
checkout. The ``pri`` rows that the run wrote to runs/signoff.csv are
identical to those of the recorded run at 436ee99, so the frozen level is
unchanged.

2 Verdicts
==========

The verdict lines of both levels, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  placement    4 of 4 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  grid         7 of 7 items passed, 313 s
   PASS  crossings    6 of 6 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 570 s
   PASS  rtl          6 of 6 items passed, 839 s
   PASS  macros       11 of 11 items passed, 874 s
   PASS  lvs          7 of 7 items passed, 996 s
   PASS  electrical   13 of 13 items passed, 1339 s
   PASS  parasitics   3 of 3 items passed, 1348 s
   PASS  slack        36 of 36 items passed, 1355 s
   PASS  corners      11 of 11 items passed, 1359 s
   PASS  power        4 of 4 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 2285 s
   PASS  gatesim      24 of 24 items passed, 2286 s
   PASS  routing      6 of 6 items passed, 2924 s
   PASS  drc          3 of 3 items passed, 3438 s
   PASS  mutants      2 of 2 items passed, 3538 s
   PASS  exceptions   3 of 3 items passed, 4058 s
   PASS  constrained  19 of 19 items passed, 4061 s
   PASS  clocks       16 of 16 items passed, 4061 s
   PASS  sdc          21 of 21 items passed, 4064 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pri: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 183 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  bench        16 of 16 items passed, 211 s
   PASS  structure    7 of 7 items passed, 214 s
   PASS  design       14 of 14 items passed, 215 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  macros       11 of 11 items passed, 429 s
   PASS  crossings    6 of 6 items passed, 562 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  rtl          6 of 6 items passed, 797 s
   PASS  frozen       4 of 4 items passed, 840 s
   PASS  lvs          7 of 7 items passed, 1120 s
   PASS  parasitics   3 of 3 items passed, 1174 s
   PASS  electrical   13 of 13 items passed, 1175 s
   PASS  slack        36 of 36 items passed, 1185 s
   PASS  corners      14 of 14 items passed, 1186 s
   PASS  power        4 of 4 items passed, 1716 s
   PASS  ir           2 of 2 items passed, 2142 s
   PASS  gatesim      24 of 24 items passed, 2214 s
   PASS  routing      6 of 6 items passed, 2724 s
   PASS  mutants      2 of 2 items passed, 3233 s
   PASS  drc          3 of 3 items passed, 3354 s
   PASS  exceptions   3 of 3 items passed, 4251 s
   PASS  constrained  19 of 19 items passed, 4253 s
   PASS  clocks       16 of 16 items passed, 4253 s
   PASS  sdc          21 of 21 items passed, 4256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pri_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3 Own checks
============

The project's own checks, as printed by the same command:

.. code-block:: text

   PASS sinks      24204 of 24204 clk sinks reached, 9 of them SRAM clock pins
   PASS insertion  274.4 ps, limit 350 ps
   PASS skew       44.3 ps, limit 80 ps
   CLOCK CHECK PASS
   PASS slvt       3.5% of the standard cells, limit 35%
   X CHECK PASS: no control output unknown after reset
   SCAN SHIFT PASS: 17 chains, 1769 edges
   X CHECK PASS: no control output unknown after reset
   ECO BANNED CHECK PASS no banned instance among 458576 components
   ECO CHANGES CHECK FAIL binding 21.74% (added and resized), 1.45% without network and hold extras, limit 5%
   make signoff: eco_changes fails, listed in signoff/pending
   ECO MACROS CHECK PASS macros, die area, rows and pins as frozen
   PASS sinks      24204 of 24204 clk sinks reached, 9 of them SRAM clock pins
   PASS insertion  282.5 ps, limit 350 ps
   PASS skew       46.3 ps, limit 80 ps
   CLOCK CHECK PASS
   PASS slvt       3.3% of the standard cells, limit 35%
   SCAN SHIFT PASS: 17 chains, 1769 edges
   X CHECK PASS: no control output unknown after reset
   make signoff: exit 0

The ECO's share of added and resized instances misses the specification's
5%, and stands in signoff/pending as ``eco_changes`` with its figure and
cause (census of banned cells and ECO round records in runs/). The make
target reports it as listed and does not fail on it.

4 Figures
=========

The table below gives the main figures of both levels from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pri``
     - ``pri_eco``
   * - Setup func SS / FF (ps)
     - +107.0 / +276.9
     - +12.4 / +243.9
   * - Hold func SS / FF (ps)
     - +13.1 / +4.0
     - +42.6 / +14.2
   * - Setup shift SS / FF (ps)
     - +5633.8 / +5805.0
     - +5634.1 / +5798.6
   * - Hold shift SS / FF (ps)
     - +13.1 / +4.0
     - +42.6 / +14.2
   * - clk insertion, skew at SS (ps)
     - 274.4, 44.3
     - 282.5, 46.3
   * - SLVT share
     - 3.5%
     - 3.3%
   * - Static IR drop VDD / VSS (estimate)
     - 1.38% / 1.39%
     - 1.40% / 1.41%
   * - Power (mW, estimate)
     - 72.2
     - 74.4
   * - Bench: replay M/s, cycles
     - 3500.2, 5 and 7
     - 3500.2, 5 and 7
   * - Logic instances
     - 111,355
     - 134,978

5 Not checked
=============

The DRC deck judges a sample of the die's windows. The kit has no LVS deck,
so the lvs check traces connectivity. Equivalence is proved with scan_en at
0. The SRAMs' timing and power are estimates from typical-only views and the
specification. Two control mutants survive (90 and 101). The hand-off views
of the ECO level were built and checked on the database of make eco at
69cd67b, not on this run's.
