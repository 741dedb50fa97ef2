..
   ---------------------------------------------------------------------------
   16_release_2_0.rst   make release of the three levels for release 2.0
   ---------------------------------------------------------------------------

=================================
Release 2.0 from a clean checkout
=================================

1 Run
=====

``make release SIGNOFF_JOBS=8`` was run as one command in a fresh clone of
commit 8087f01, with an empty build folder, the project's locked limits
beside it and the layout tools pinned at 4 threads (8 for the router). It
built the derived kit, then ``pri`` with its ECO level ``pri_eco`` and the
speed grade ``pri_1000`` to GDS and parasitics in two makes side by side,
ran the project's own checks of the three levels and the whole sign-off of
each with sign-off's release bars, one after the other. Every sign-off
item had to pass and every figure was compared with runs/signoff.csv,
which holds release 1.1's rows for ``pri`` and ``pri_eco`` and run G2's for
``pri_1000`` (runs/, Grade closure). Then it built the hand-off views of
the three levels side by side, checked each against its sign-off and
compared the pin order of ``pri`` with ``pri_eco`` in full and with
``pri_1000`` by edge, order and layer. It started at 18:36:55 and ended at
20:51:37 on 22 December 2026 (2 hours 14 minutes 42 seconds of wall time), with exit status 0.
The phases took the times below, from the lines that the run printed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Phase
     - From
     - Time
   * - Derived kit, then the two layout makes side by side
     - 18:36:55
     - 21 min 46 s
   * - Own checks of the three levels
     - 18:58:41
     - 5 min 57 s
   * - Whole sign-off of ``pri``
     - 19:04:38
     - 28 min 37 s
   * - Whole sign-off of ``pri_eco``
     - 19:33:15
     - 26 min 47 s
   * - Whole sign-off of ``pri_1000``
     - 20:00:02
     - 36 min 32 s
   * - Views of the three levels side by side, their checks and the two
       pin order comparisons
     - 20:36:34
     - 15 min 3 s

The release commit carries this record and the other documents. Its
design, constraints, layout scripts, ECO stages, views scripts, bench and
sign-off configuration are those of 8087f01, which the run built. The
commits after 8087f01 change documents, tools/hold_read and the model
targets' install step only, none of which the run reads.

2 Verdicts
==========

Each level passed every item under the release bars, its lock check
included, and the record check compared 21 of 21 figures with
runs/signoff.csv at each level. The verdict lines of ``pri`` and
``pri_eco`` read as in release 1.2 (runs/, Release 1.2 from a clean
checkout), in another order of finishing. Their last lines, and the
grade's verdict lines as printed without the notes and the figures line,
are given below.

.. code-block:: text

   SIGNOFF PASS pri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pri_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff 1.6d: pri_1000 (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  rtl          6 of 6 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  crossings    6 of 6 items passed, 528 s
   PASS  macros       11 of 11 items passed, 595 s
   PASS  electrical   13 of 13 items passed, 705 s
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  slack        36 of 36 items passed, 711 s
   PASS  corners      14 of 14 items passed, 711 s
   PASS  gatesim      24 of 24 items passed, 764 s
   PASS  power        4 of 4 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  routing      6 of 6 items passed, 1730 s
   PASS  exceptions   3 of 3 items passed, 2176 s
   PASS  constrained  19 of 19 items passed, 2177 s
   PASS  clocks       16 of 16 items passed, 2178 s
   PASS  sdc          21 of 21 items passed, 2178 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pri_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's goals check holds the locked outline goal (die_area_um2 at most
52,405, the die at 52,404.0 um2). The mutants check drew the same 30
mutants at every level, set 96 and 101 aside by its RAM rule and redrew
them, and caught 30 of 30 and 20 of 20 control mutants at each level.

3 Own checks, views and pin order
=================================

The project's own checks, as printed by the same command, are given
below. The ECO change share is the one miss, listed in signoff/pending.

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
   PASS insertion  297.6 ps, limit 350 ps
   PASS skew       40.0 ps, limit 80 ps
   CLOCK CHECK PASS
   PASS slvt       2.7% of the standard cells, limit 35%
   ECO BANNED CHECK PASS no banned instance among 615314 components
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS: 17 chains, 1769 edges
   X CHECK PASS: no control output unknown after reset
   make signoff: exit 0 at 20:36:34

The views of the three levels were built from this run's databases and
checked against this run's sign-off of each. Every check passed every
item, and both pin order comparisons passed, as the lines below show in
the order printed (``pri``, ``pri_eco``, ``pri_1000``).

.. code-block:: text

   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER COMPARE PASS: same pins, edges, order, layers and rectangles
   supply pins over the area: 24 and 26, not compared
   PIN ORDER COMPARE PASS: same signal pins, edges, order and layers (outlines, rectangles and supply pins not compared)
   make release: exit 0 at 20:51:37

After the run, every bad input of the views and pin order checks was run
on this run's views of each level in the release clone, 20:58 to 21:05:
``make views-check-bad``, ``views-check-bad-model``,
``views-check-bad-hold``, ``views-check-bad-shift``, ``views-sdc-check-bad``,
``views-sdc-check-bad-shift``, ``pin-order-check-bad`` and
``pin-order-compare-bad`` with ``VIEWS_LEVEL`` set to ``pri``, ``pri_eco``
and ``pri_1000``, and ``make pin-order-compare-grade-bad``. All 25 targets
passed, so each check fails on its bad input at every level. The items
that failed are the expected ones, as the table below gives for the
grade's views; ``pri`` and ``pri_eco`` failed the same items.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target on ``pri_1000``
     - Items that failed, as printed
   * - ``views-check-bad``
     - ``ports/lef`` (``flt2_data[17]`` missing, ``flt2_data_17`` extra) and
       ``lef/pin_shapes``
   * - ``views-check-bad-model``
     - ``port_times/FF/clock_to_output_early`` on all 702 ports (sign-off's
       figure minus the model from -245.0 to -134.5 ps), and FF setup on 4
       ports and FF hold on 1, in both the late and early files
   * - ``views-check-bad-hold``
     - ``port_times/SS/hold`` on ``flt1_data[96]`` alone (-4.994 ps), in both
       files
   * - ``views-check-bad-shift``
     - ``shift_paths/SS/setup`` and ``shift_paths/SS/hold``

The grade's views check passed with more margin given away than the other
levels show: its largest model arc past sign-off's figure is ``hrst_n``'s SS
hold at +332.1 ps and ``ahb_haddr[11]``'s SS setup at +199.0 ps, against
+33.4 and +68.9 ps on ``pri_eco``. Margin given away fails nothing. The
check's port slack item names the cause for both ports (integration notes,
section 8.3.2): sign-off's table gives each port's worst endpoint another
start, so its figure lies above the port's own worst. At SS the session
reads five ports lower than that table (``hrst_n`` hold by 332.1 ps,
``ahb_haddr[11]`` setup by 199.0 ps, ``ahb_hsize[1]`` hold by 116.5 ps,
``flt0_valid`` and ``flt1_valid`` setup by 10.7 and 9.3 ps).

4 Layouts and figures against the earlier records
=================================================

Release 1.2's layouts were rebuilt in this session from a clean clone of
its commit f6ebe8d (``make eco-final``, 17:15 to 17:32), because the build
of its own release run is gone. The frozen DEF (build/pri/5_3_fill.def) and
the ECO DEF (build/pri_eco/eco_final.def) of this run equal those of the
rebuild byte for byte, their header included. The grade's final DEF
(build/pri_1000/5_7_eco_fill.def) equals that of the first attempt of
section 7, which was built with the same pinned thread counts; run G2's
DEF is gone with its build and was not compared, so the grade is compared
by its recorded figures, which the record check found equal.

The table below gives the main figures of this run against release 1.2
(``pri``, ``pri_eco``) and run G2 (``pri_1000``). No figure moved.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (this run; earlier record)
     - ``pri`` (release 1.2)
     - ``pri_eco`` (release 1.2)
     - ``pri_1000`` (run G2)
   * - Setup func SS / TT / FF (ps)
     - +107.0 / +223.5 / +276.9; equal
     - +7.9 / +178.3 / +247.8; equal
     - +43.4 / +130.9 / +170.8; equal
   * - Hold func SS / TT / FF (ps)
     - +13.1 / +7.4 / +4.0; equal
     - +28.5 / +18.4 / +7.5; equal
     - +32.9 / +21.7 / +12.8; equal
   * - Setup shift SS / FF (ps)
     - +5633.8 / +5805.0; equal
     - +5638.5 / +5801.1; equal
     - +5661.2 / +5789.2; equal
   * - clk insertion, skew at SS (ps)
     - 274.4, 44.3; equal
     - 290.3, 43.7; equal
     - 297.6, 40.0; equal
   * - SLVT share
     - 3.5%; equal
     - 3.4%; equal
     - 2.7%; equal
   * - Static IR drop, worst rail (estimate)
     - 1.39%; equal
     - 1.41%; equal
     - 1.54%; equal
   * - Power (mW, estimate)
     - 72.2; equal
     - 74.1; equal
     - 83.7; equal
   * - Bench: replay M/s, cycles
     - 3500.2, 5 and 7; equal
     - 3500.2, 5 and 7; equal
     - 4000, 5 and 7; equal
   * - Cell area (um2), placed cells
     - 15,790, 111,355; equal
     - 19,618, 127,227; equal
     - 17,848, 118,650; equal
   * - Routing and DRC violations
     - 0, 0; equal
     - 0, 0; equal
     - 0, 0; equal
   * - Coverage, lines and branches
     - 99.6%, 99.1%; equal
     - 99.6%, 99.1%; equal
     - 99.6%, 99.1%; equal
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20; equal
     - 30 of 30, 20 of 20; equal
     - 30 of 30, 20 of 20; equal
   * - Views check items passed
     - 66 of 66; equal
     - 66 of 66; equal
     - 66 of 66; equal

5 Repair session's hold reading on the grade
============================================

The grade's ECO stage (runs/, Grade closure, section 2) read FF hold as
-6.6 ps and SS hold as +7.2 ps in its repair session, and -0.9 and +16.8 ps
in its extraction session on the same parasitics. The cause was read
in short sessions set up as each stage and stopped before the repair, on
the stage inputs of the first attempt (section 7), 22 December 17:20 to
17:50 (tools/README.rst, section 4, and tools/hold_read). Those inputs
equal this run's: build/pri_1000/5_3_fill.def byte for byte, and the two
5_4_extract SPEF files apart from their date line. Both sessions gave their
stage's own figures.

The worst FF hold endpoint is the same in both sessions and at sign-off:
``flt3_data[133]`` into ``g_cluster[3].u_intake.g_entry[2].data_q[133]``.
The table below gives its path at FF in the two sessions, in ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of the path at FF, early
     - Extraction
     - Repair
     - Difference
   * - Clock arrival at the input budget's reference register
     - 174.268
     - 168.575
     - -5.693
   * - Data path, port through BUFx2 and BUFx24 to D
     - 42.939
     - 42.942
     - +0.003
   * - Capture clock at ``data_q[133]/CLK``
     - 207.795
     - 207.852
     - +0.057
   * - Library hold time
     - 2.295
     - 2.291
     - -0.004
   * - Slack
     - -0.882
     - -6.626
     - -5.744

The path holds no gate with two inputs on one net, so it is not the
tied-input cause of the ECO record (runs/, ECO of release 1.1, section 3),
and with the layout tool's joint-input model turned off the repair session
still reads -6.6 ps. The cause is the order of reads. The input ports'
budgets are set from the clock arrival of a reference register, the one
nearest the mean arrival when the constraints are read. eco/2_repair.tcl
reads the constraints before the parasitics, so it picks
``g_cluster[3].u_streams.g_context[14].head_page_q[11]`` on clock nets
without parasitics, while the extraction session, which reads the
parasitics first, picks ``g_cluster[1].u_streams.g_context[6].tail_first_q[3]``.
On the extracted clock nets the repair's register arrives 5.69 ps (FF) and
9.55 ps (SS) earlier, so every input-port path starts that much earlier in
the repair's reading. Each variation confirms it. The repair session with
the parasitics read first reads -0.9 and +16.8 ps, and the extraction
session with the constraints read first picks the repair's register and
reads -6.6 and +7.2 ps.

Of the stage's 15 endpoints under its 5 ps hold aim, 14 are input-port
paths moved by this shift. With the parasitics read first, 4 are under the
aim. The repair therefore aimed the input ports about 5.7 ps past sign-off
at FF, which is on the safe side, and the grade's FF hold came to +12.8 ps at
sign-off. How many of the stage's 1,817 buffers the shift added was not
measured. No change to the grade is made. The read also found output-port
hold reading about 18 ps apart between the two tools with the same order
of reads (the lowest, ``rpl0_data[9]``, +40.7 ps in the extraction session
and +22.3 ps in the repair session), whose cause was not examined; no
output port is near the worst.

6 Protocol models
=================

The grade's RTL is ``pri``'s with the clock period alone changed, so its
pipeline and protocol are ``pri``'s and the protocol models need no new
run for it. ``make model`` needs the distribution's package rumur, which
``make model-install`` now installs with apt-get when it is missing. After
that install, ``make model`` passed its six runs with the state counts of
the recorded runs (Waddington-PRI protocol models, section 3), except the
bounded ``collide`` run at 3,305,240 states against 3,443,541, whose count
varies with the order in which its threads reach the bound. ``make
model-counterexamples`` gave its four counterexamples with the expected
errors (main working tree, 22 December 17:16 to 17:26).

7 Earlier attempts
==================

The release run of the previous session was lost with its build folder
when the machine was restarted, and its rerun was stopped by the session's
end. This session made two attempts before the recorded run.

- Commit 8045746, 17:15 to 18:29. The two layout makes ran side by side
  (17:15 to 17:35) and the own checks passed (17:35 to 17:40), as in the
  recorded run. The three whole sign-offs then ran side by side with 5
  jobs each. At about 17:47 the machine's 47 GB ran out and the kernel
  killed the sign-off processes of ``pri_eco`` and ``pri_1000``, whose
  logs end after the grid and bench checks. ``pri``'s went on to SIGNOFF
  PASS at 18:22 with its lock check not applicable, because that clone had
  no locked limits beside it. The run was stopped during its views checks.
  Commit 8087f01 runs the sign-offs one after the other again, and the
  recorded run's clone has the locked limits beside it. That attempt's
  three final DEF files equal the recorded run's byte for byte.
- Commit eb86e0a, started at 18:36:13, still had the sign-offs side by
  side and was stopped after a minute, during synthesis.

8 Not checked
=============

The DRC deck judges a sample of each die's windows (108 of 540 on the
grade). The kit has no LVS deck, so the lvs check traces the metal and vias
to the cells' pins and extracts no device. Equivalence is proved with
scan_en at 0. The SRAMs' timing and power are estimates from typical-only
views and the specification, scaled to 1000 MHz for the grade. The control
mutants 96 and 101 were set aside by the RAM rule without proof. No
chip-level timing run with the models was made. The grade's final DEF was
compared with the first attempt's, not with run G2's, which is gone.
