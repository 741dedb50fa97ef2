..
   ---------------------------------------------------------------------------
   15_grade_closure.rst   Full pass and closure of the speed grade pri_1000
   ---------------------------------------------------------------------------

=============
Grade closure
=============

The frozen grade (commit f375062, ``rtl/`` as released) was taken from the
trial's placement through the clock tree, repair, routing and fill, signed
off whole as soon as it could run, and its last violations were fixed by a
scripted ECO stage on the routed layout. The figures below name the run that
made each.

1 First whole sign-off
======================

Run G1: ``signoff run signoff/pri_1000.toml -j 8`` on the routed and filled
layout (build/pri_1000/5_3_fill.def) of the working tree that became
f375062, 03:13 to 03:52 on 22 Dec 2026 (2,305 s). SIGNOFF FAIL, 26 passed;
failed slack, routing and record::

    FAIL  slack        34 of 36 items passed, 687 s
            fail hold/func/FF: -0.001075 ns (at least 0), flt3_data[133] to
              g_cluster[3].u_intake.g_entry[2].data_q[133]$_DFF_P_/D; 1 of 50115 endpoints miss
            fail hold/shift/FF: -0.001075 ns (at least 0), the same endpoint
    FAIL  routing      5 of 6 items passed, 2119 s
            fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: clk_trunk_1 at 134.832 19.728 um
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pri_1000: run once with --record, and commit it

Every other item passed: setup at SS +42.2 ps (pcie_req_ready into
u_request.queue_valid_q[2]), TT +135.8 ps, FF +177.7 ps; hold at SS +16.3
ps and TT +7.6 ps, both on the same port path; bench, coverage, mutants,
equivalence, LVS, DRC, IR and the clock checks.

Causes, read from the reports:

- Hold at FF. The input port's reference register, which sign-off picks at
  FF as nearest the mean clock arrival, is u_coalesce.g_f1[0].key_q[6] at
  174.1 ps; the capture register, g_cluster[3].u_intake.g_entry[2].data_q[133],
  is clocked at 207.8 ps, behind its entry's clock gate. The data path from
  the port is a BUFx2 and a BUFx24 that setup repair put on the port net,
  43 ps in all, against 218.1 ps required (capture clock, 8 ps of hold
  uncertainty and 2.3 ps of library hold). The flow's repair at global
  route had aimed 10 ps past the limit on estimated wires and with one
  reference register for both corners, where sign-off chooses one a corner.
- Routing. The detailed router laid the clk trunk's north leg (clk_trunk_1,
  0.16 um wide under its non-default rule) with two jogs round two leaf
  clock nets on M7 (clknet_leaf_2__025488_ at x = 134.928 um from y = 13.2
  to 19.5 um); the second jog leaves 32 nm between the trunk's own M7
  segments at y = 19.728 um. The flow's route report had counted it (one
  violation in reports/5_2_route_drc.rpt).
- Record: the first run of a level has no recorded figures.

2 Scripted ECO stage
====================

The grade's last violations are fixed on the routed database by the
kit-update ECO's own scripts, run by flow/pri_1000_eco.mk in sessions of
their own (commits 1aa39bc and ed66791):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it did, from its report in build/pri_1000/reports
   * - 5_4_extract
     - Extraction of 5_3_fill with the updated rules and the kit's via
       resistances, timed at SS and FF: setup +42.6 ps, FF hold -0.9 ps.
       Against run G1 over sign-off's worst 100 endpoints
       (eco/slack_difference.py), it reads setup at most 0.4 ps and FF hold
       at most 0.2 ps better than sign-off, so each aim takes 1 ps for it.
   * - 5_5_eco_repair
     - Setup, then hold at FF, repaired on those parasitics, aimed 8 ps
       (1 + 7 for a reroute) and 5 ps (1 + 4, ``pri``'s worst FF hold at
       freeze) past the limits, with larger sizes and new buffers only and
       the banned list as dont_use. Its session read FF hold as -6.6 ps
       and SS hold as +7.2 ps before the repair, 5.7 and 9.6 ps worse than
       the extraction's session on the same parasitics (tools/README.rst,
       section 4); 1,817 buffers were added and 403 cells resized, and
       116,426 unchanged cells held their places through legalization.
   * - 5_6_eco_route
     - The 4,223 touched nets rerouted (715 had wires), with clk_trunk_1
       and every net with an M7 wire within 1 um of the fault: _073602_,
       _087548_, clknet_leaf_1__025500_, clknet_leaf_2__025488_,
       clknet_leaf_2__025494_, net1021, net1024, net2396. No overflow, 0
       router violations. Rerouting clk_trunk_1 alone (the stage's first
       form) laid the same jog again, 1 violation.
   * - 5_7_eco_fill
     - Refill; rows full; design area 29,951 um2, 59%.

The flow's extraction of the result (6_2_extract, zero-ohm vias) reads setup
+44.9 ps at SS and hold +12.3 ps at FF.

3 Whole sign-off of the ECO database
====================================

Run G2: ``signoff run signoff/pri_1000.toml -j 8 --record`` on
build/pri_1000/5_7_eco_fill.def, from the working tree of ed66791 with
signoff/pri_1000.toml naming that file (committed as ef7e6fa with the
recorded rows), 04:00 to 04:39 on 22 Dec 2026 (2,354 s)::

    PASS  slack        36 of 36 items passed, 730 s
    PASS  routing      6 of 6 items passed, 1762 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pri_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run G2)
     - Value
     - Limit
   * - Setup func SS / TT / FF
     - +43.4 / +130.9 / +170.8 ps
     - >= 0
   * - Hold func SS / TT / FF
     - +32.9 / +21.7 / +12.8 ps
     - >= 0
   * - Setup shift SS / TT / FF
     - +5661.2 / +5742.1 / +5789.2 ps
     - >= 0
   * - Hold shift SS / TT / FF
     - +32.9 / +21.7 / +12.8 ps
     - >= 0
   * - Worst setup path (SS)
     - pcie_req_ready into u_request.queue_valid_q[2]
     -
   * - Power (sign-off workload)
     - 83.7 mW (SRAMs 64.6 mW, leakage 1.9 mW)
     -
   * - Static IR drop VDD / VSS
     - 1.47% (9.26 mV) / 1.54% (9.73 mV)
     - 3%
   * - Routing
     - 0 violations, 0 shorts, 0 opens of 120,610 signal nets
     - clean
   * - DRC
     - 0 violations on 108 of 540 windows
     - clean
   * - Cells
     - 96,652 synthesized, 118,650 placed, 17,848.4 um2, 59.4%
     -
   * - Die
     - 52,404.0 um2
     - goal <= 52,405
   * - Bench
     - 4000 M/s, 5 and 7 cycles
     - >= 4000, <= 6, <= 8
   * - Coverage, mutants
     - 99.6% lines, 99.1% branches; 30 of 30, 20 of 20
     - 90%; 85% and 70%

The record check wrote the grade's 19 recorded figures to runs/signoff.csv
(committed in ef7e6fa); later runs with the release bars compare with them.

4 Own checks
============

Each on the ECO database of run G2 (main working tree at ed66791):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - make grade-clock-report
     - CLOCK CHECK PASS: insertion 297.6 ps (latest
       g_cluster[2].g_pair[0] SRAM clk), skew 40.0 ps, limits 350 and 80 ps
   * - make grade-slvt-share
     - PASS: 2.7% of 118,650 cells (RVT 109,743, LVT 5,681, SLVT 3,226)
   * - make grade-banned
     - ECO BANNED CHECK PASS: no banned instance among 615,314 components
   * - make grade-floorplan
     - FLOORPLAN CHECK PASS, the fixed outline 265.248 x 190.080 um among
       its items; its bad inputs fail (check-floorplan-bad: four items;
       check-floorplan-bad-outline: fixed_outline against pri's core)
   * - make grade-scan-shift
     - SCAN SHIFT PASS: 17 chains (16 on clk, 1 on hclk), 1,769 edges
   * - make grade-xcheck-netlist
     - X CHECK PASS: no control output unknown after reset

5 Views
=======

``make -j4 views VIEWS_LEVEL=pri_1000`` and ``make -j4 views-check
VIEWS_LEVEL=pri_1000`` on the same database, checked against run G2:
VIEWS CHECK PASS, 66 passed, 0 failed. The stand-alone sessions give
sign-off's worst slacks (func SS setup +43.4, hold +32.9; TT +130.9, +21.7;
FF +170.8, +12.8 ps), and the pin order check passes (1,553 pins on their
script's edge, order and layer). Every bad input fails as required:
views-check-bad, views-check-bad-model, views-check-bad-hold,
views-check-bad-shift, views-sdc-check-bad, views-sdc-check-bad-shift and
pin-order-check-bad. ``make pin-order-compare-grade`` against release 1.2's
``pri`` pin file first failed on the supply pins over the area (13 pairs on
the wider die against 12); the comparison now leaves those out (07337fb)
and passes, and pin-order-compare-grade-bad fails as required.
