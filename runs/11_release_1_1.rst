..
   ---------------------------------------------------------------------------
   11_release_1_1.rst   make release of both levels for release 1.1
   ---------------------------------------------------------------------------

=================================
Release 1.1 from a clean checkout
=================================

1 Run
=====

``make release SIGNOFF_JOBS=8`` was run as one command in a fresh clone of
commit 6295914, with an empty build folder and the layout tools pinned at 4
threads (8 for the router). It ran ``make signoff`` with sign-off's release
bars, so every sign-off item had to pass and every figure was compared with
runs/signoff.csv, whose ``pri`` rows are release 1.0's and whose
``pri_eco`` rows the recorded sign-off at 6cfc868 wrote. It rebuilt both
levels to GDS and parasitics, ran the project's own checks and the whole
sign-off of ``pri`` and of ``pri_eco``, then built the hand-off views of
both levels, checked them against that sign-off and compared the pin order
of the two levels. It started at 21:39 and ended at 23:10 on 21 December
2026 (1 hour 31 minutes of wall time), with exit status 0.

The release commit carries this record, the ECO record and the README's
status. Its design, constraints, layout scripts, ECO, bench and sign-off
configuration are those of 6295914, which the run built. The frozen DEF and
the ECO DEF that the run built equal, apart from their header, those of the
project's build folder from which the ECO record and the recorded sign-off
came, and the frozen DEF equals release 1.0's.

2 Verdicts
==========

The sign-off of ``pri`` took 28 minutes and that of ``pri_eco`` 28 minutes.
The record check compared 21 of 21 figures at each level and passed. The
verdict lines of both levels, as printed, are given below without the notes
and the figures line.

.. code-block:: text

   signoff 1.6d: pri (block, asap7); logs in build/signoff/pri
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  rtl          6 of 6 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  crossings    6 of 6 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  macros       11 of 11 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 535 s
   PASS  electrical   13 of 13 items passed, 535 s
   PASS  slack        36 of 36 items passed, 540 s
   PASS  corners      11 of 11 items passed, 540 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 783 s
   PASS  ir           2 of 2 items passed, 905 s
   PASS  routing      6 of 6 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1454 s
   PASS  exceptions   3 of 3 items passed, 1695 s
   PASS  clocks       16 of 16 items passed, 1696 s
   PASS  constrained  19 of 19 items passed, 1696 s
   PASS  sdc          21 of 21 items passed, 1697 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: pri_eco (block, asap7); logs in build/signoff/pri_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 85 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  macros       11 of 11 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  frozen       4 of 4 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  electrical   13 of 13 items passed, 494 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  corners      14 of 14 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  power        4 of 4 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1256 s
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  exceptions   3 of 3 items passed, 1703 s
   PASS  constrained  19 of 19 items passed, 1704 s
   PASS  clocks       16 of 16 items passed, 1704 s
   PASS  sdc          21 of 21 items passed, 1705 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check drew the same 30 mutants at both levels and set 96 and
101 aside by its RAM rule at both, redrawing them. It caught 30 of 30 and
20 of 20 control mutants at each level, so mutant 90, which survived in
release 1.0, is caught by the bench of 1d583e3.

3 Own checks
============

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
against this run's sign-off, with the bound now derived from each port's
driver delay and clock path. The failing lines of the views checks, the
verdicts and the pin order comparison are given below, shortened.

.. code-block:: text

   FAIL port_times/SS/hold: 700 ports, nearest the lower bound flt1_data[96] at -32.1 ps (bound -21.1 ps); 479 outside the band
   FAIL port_times/TT/setup: 670 ports, nearest the lower bound flt2_data[11] at -28.0 ps (bound -27.9 ps); 4 outside the band
   FAIL port_times/TT/hold: 700 ports, nearest the lower bound flt1_data[96] at -28.7 ps (bound -18.3 ps); 263 outside the band
   FAIL port_times/FF/setup: 670 ports, nearest the lower bound scan_in[16] at -9.7 ps (bound -9.4 ps); 27 outside the band
   FAIL port_times/FF/hold: 702 ports, nearest the lower bound flt1_data[96] at -25.0 ps (bound -17.1 ps); 249 outside the band
   VIEWS CHECK FAIL: 49 passed, 5 failed
   make release: views_check_pri fails, listed in signoff/pending
   FAIL port_times/SS/setup: 670 ports, nearest the lower bound scan_in[0] at -41.8 ps (bound -41.5 ps); 19 outside the band
   FAIL port_times/SS/hold: 703 ports, nearest the lower bound flt1_data[96] at -34.9 ps (bound -22.7 ps); 525 outside the band
   FAIL port_times/TT/setup: 670 ports, nearest the lower bound flt1_data[3] at -30.7 ps (bound -30.4 ps); 40 outside the band
   FAIL port_times/TT/hold: 704 ports, nearest the lower bound flt1_data[96] at -30.0 ps (bound -18.9 ps); 286 outside the band
   FAIL port_times/FF/setup: 670 ports, nearest the lower bound scan_in[0] at -25.6 ps (bound -25.3 ps); 204 outside the band
   FAIL port_times/FF/hold: 709 ports, nearest the lower bound flt1_data[96] at -26.5 ps (bound -17.5 ps); 229 outside the band
   VIEWS CHECK FAIL: 48 passed, 6 failed
   make release: views_check_pri_eco fails, listed in signoff/pending
   PIN ORDER COMPARE PASS: same pins, edges, order, layers and rectangles
   make release: exit 0

Every other item of the views checks passed. The stand-alone SDC and SPEF
gave sign-off's worst slacks in both modes at every corner within 0.1 ps,
and the SI pins' slacks within 0.1 ps. The ``pri`` figures are those that
the same check gives on release 1.0's views. The misses, the ECO's 14.92%
and the port-time items of the views checks, stand in signoff/pending with
their causes, and the make target reports them without failing.

After the run, the views checks' bad inputs were run on its views of both
levels (``make views-check-bad``, ``views-check-bad-model`` and
``views-check-bad-shift`` with ``VIEWS_LEVEL=pri`` and ``pri_eco`` in the
release clone). Each target passed, so the derived check still fails on
each bad input: the renamed LEF pin fails ``ports/lef``, the slow model in
the fast slot fails ``port_times/FF/clock_to_output`` on all 702 ports
(+121.7 to +244.6 ps on ``pri``), and the shifted slacks fail both
``shift_paths/SS`` items.

4 Figures
=========

The table below gives the main figures of both levels from this run. Every
figure of ``pri`` equals release 1.0's, and every figure of ``pri_eco``
equals the recorded sign-off's at 6cfc868.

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
   * - Static IR drop VDD / VSS (estimate)
     - 1.38% / 1.39%
     - 1.39% / 1.41%
   * - Power (mW, estimate)
     - 72.2
     - 74.1
   * - Bench: replay M/s, cycles
     - 3500.2, 5 and 7
     - 3500.2, 5 and 7
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Logic instances
     - 111,355
     - 127,227
   * - ECO change share, binding
     - not applicable
     - 14.92% (2.73% without the networks' second cells)
   * - Views check items passed
     - 49 of 54
     - 48 of 54

5 Not checked
=============

The DRC deck judges 103 of the die's 513 windows. The kit has no LVS deck,
so the lvs check traces the metal and vias to the cells' pins and extracts
no device. Equivalence is proved with scan_en at 0. The SRAMs' timing and
power are estimates from typical-only views and the specification. The
control mutants 96 and 101 were set aside by the RAM rule without proof,
and 101 is probably equivalent. The frozen database at the updated RC was
not timed again, since its layout has not changed (runs/, Both databases at
both RC sets).
