..
   ---------------------------------------------------------------------------
   09_release.rst   make release of both levels at be7f1bf
   ---------------------------------------------------------------------------

=================================
Release 1.0 from a clean checkout
=================================

1 Run
=====

``make release SIGNOFF_JOBS=8`` was run as one command in a fresh clone of
commit be7f1bf, with an empty build folder and the layout tools pinned at 4
threads (8 for the router). It ran ``make signoff`` with sign-off's release
bars (``--release``), so every sign-off item had to pass and every figure
was compared with runs/signoff.csv. It rebuilt both levels to GDS and
parasitics, ran the project's own checks and the whole sign-off of ``pri``
and of ``pri_eco``, then built the hand-off views of both levels, checked
them against that sign-off and compared the pin order of the two levels. It
started at 13:35 and ended at 15:46 on 21 December 2026 (2 hours 11 minutes of wall
time), with exit status 0.

The release commit carries this record and the README's status. Its design,
constraints, layout scripts, ECO, bench and sign-off configuration are
those of be7f1bf, which the run built.

Two earlier attempts did not give a record. The first, at 7319b69, passed
``--release --record`` to sign-off, which refuses the pair because a
release compares its figures with runs/signoff.csv and may not write it.
Both levels ended SIGNOFF ERROR after they were rebuilt, and be7f1bf passes
``--release`` alone. The first run of be7f1bf was cut by a restart of the
machine during the sign-off of ``pri``, after its lvs check had passed.

2 Verdicts
==========

The sign-off of ``pri`` took 45 minutes and that of ``pri_eco`` 42 minutes.
Both ran with the release bars, so the record check compared their figures
with the rows of runs/signoff.csv that run 9 wrote, and it passed with 21 of
21 figures at each level. The verdict lines of both levels, as printed, are
given below without the notes and the figures line.

.. code-block:: text

   signoff 1.6d: pri (block, asap7); logs in build/signoff/pri
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  crossings    6 of 6 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 512 s
   PASS  macros       11 of 11 items passed, 512 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  electrical   13 of 13 items passed, 948 s
   PASS  parasitics   3 of 3 items passed, 951 s
   PASS  slack        36 of 36 items passed, 960 s
   PASS  corners      11 of 11 items passed, 960 s
   PASS  power        4 of 4 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1313 s
   PASS  routing      6 of 6 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1623 s
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  mutants      2 of 2 items passed, 1996 s
   PASS  exceptions   3 of 3 items passed, 2722 s
   PASS  clocks       16 of 16 items passed, 2724 s
   PASS  constrained  19 of 19 items passed, 2724 s
   PASS  sdc          21 of 21 items passed, 2726 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: pri_eco (block, asap7); logs in build/signoff/pri_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 110 s
   PASS  size         2 of 2 items passed, 119 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  structure    7 of 7 items passed, 148 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  crossings    6 of 6 items passed, 409 s
   PASS  macros       11 of 11 items passed, 541 s
   PASS  equiv        6 of 6 items passed, 553 s
   PASS  frozen       4 of 4 items passed, 561 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  electrical   13 of 13 items passed, 828 s
   PASS  parasitics   3 of 3 items passed, 830 s
   PASS  slack        36 of 36 items passed, 839 s
   PASS  corners      14 of 14 items passed, 839 s
   PASS  gatesim      24 of 24 items passed, 1474 s
   PASS  power        4 of 4 items passed, 1667 s
   PASS  routing      6 of 6 items passed, 1787 s
   PASS  drc          3 of 3 items passed, 2111 s
   PASS  ir           2 of 2 items passed, 2122 s
   PASS  mutants      2 of 2 items passed, 2283 s
   PASS  exceptions   3 of 3 items passed, 2498 s
   PASS  clocks       16 of 16 items passed, 2500 s
   PASS  constrained  19 of 19 items passed, 2500 s
   PASS  sdc          21 of 21 items passed, 2501 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check drew the same 30 mutants at both levels, but its verdict
on two control mutants differed. In the sign-off of ``pri`` it caught 18 of
20, with 90 and 101 surviving and 96 set aside by the RAM rule. In that of
``pri_eco`` it also set 101 aside and caught 19 of 20, with 90 the one
survivor. The rule sets a mutant aside only when its analysis finishes,
and in the runs seen here that depended on the load of the machine. Both
results pass the
specification's 14 of 20.

3 Own checks
============

The project's own checks, as printed by the same command, are given below.
Every figure equals that of run 9.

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

The views of both levels were built from this run's databases and checked
against this run's sign-off. The lines of the views checks that failed, the
verdicts and the pin order comparison are given below.

.. code-block:: text

   FAIL port_times/SS/setup: 670 ports, model minus sign-off mean -39.5 ps, from -67.5 to +34.5 ps;
        nearest the lower bound scan_in[13] at -66.9 ps (bound -66.6 ps)
   VIEWS CHECK FAIL: 53 passed, 1 failed
   make release: views_check_pri fails, listed in signoff/pending
   FAIL port_times/SS/setup: 670 ports, model minus sign-off mean -43.8 ps, from -73.4 to +25.4 ps;
        nearest the lower bound flt1_data[107] at -73.4 ps (bound -68.2 ps)
   VIEWS CHECK FAIL: 53 passed, 1 failed
   make release: views_check_pri_eco fails, listed in signoff/pending
   PIN ORDER COMPARE PASS: same pins, edges, order, layers and rectangles
   make release: exit 0

Every other item of the views checks passed, with the same figures as the
views run of 21 December on the databases of run 9. The stand-alone SDC and
SPEF gave sign-off's worst slacks in both modes at every corner within
0.1 ps, and the SI pins' slacks within 0.1 ps. The two misses, the ECO's
21.74% and the port-time bound of the views checks, stand in signoff/pending
with their causes, and the make target reports them without failing.

4 Figures
=========

The table below gives the main figures of both levels from this run. They
equal those of run 9 in every row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pri``
     - ``pri_eco``
   * - Setup func SS / TT / FF (ps)
     - +107.0 / +223.5 / +276.9
     - +12.4 / +178.3 / +243.9
   * - Hold func SS / TT / FF (ps)
     - +13.1 / +7.4 / +4.0
     - +42.6 / +26.2 / +14.2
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
   * - Control mutants caught
     - 18 of 20
     - 19 of 20
   * - Logic instances
     - 111,355
     - 134,978
   * - Views check items passed
     - 53 of 54
     - 53 of 54

5 Not checked
=============

The DRC deck judges 103 of the die's 513 windows. The kit has no LVS deck,
so the lvs check traces the metal and vias to the cells' pins and extracts
no device. Equivalence is proved with scan_en at 0. The SRAMs' timing and
power are estimates from typical-only views and the specification. The
control mutant 101 is probably equivalent, and 90 needs a test that breaks
the engines' descriptor rule, which this bench does not have. The partial
runs of each database at the other RC set (runs/, Both databases at both RC
sets) were not repeated.
