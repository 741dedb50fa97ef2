..
   ---------------------------------------------------------------------------
   17_release_2_1.rst   Layout revision of the three levels for release 2.1
   ---------------------------------------------------------------------------

===========
Release 2.1
===========

1 Revision
==========

Release 2.1 takes every change of this round into one new layout of each
level. The changes are:

* rtl/pri_csr.sv (bd33dfa). The read multiplexer took STATUS[1] from the
  core-in-reset synchronizer output and STATUS[0], STATUS[4] and COUNTS
  from the status mirror, which that output clears only at the next hclk
  edge. A read in the first hclk cycle after the flag rose paired it with
  the old snapshot: 0x13 in place of 0x02 after an unexpected response, and
  the old count from COUNTS. The mirrored fields are now read through the
  same synchronizer output. The other fields of STATUS and PRG_STAT already
  take the flag and their value from the same cycle.
* flow/6_2_extract.tcl and flow/common.tcl (a682ed8). The final extraction,
  which the clock report reads, left every via at zero ohms. It now puts
  the level's via resistances on the cut layers, as the hand-off extraction
  does, from the same procedure.
* tb/ (446f31f, merged at 64454ef). test=workload runs a sustained workload
  after its fill-and-drain rounds, and test=clk_reset reads STATUS and
  COUNTS at every hclk edge across clk resets.
* eco/2_repair.tcl and flow/common.tcl (e7fa08f), made after the grade's
  first sign-off of this revision (section 3): the ECO repair resizes the
  scan_en repeaters that miss the slew limit on its extraction, with the
  flow repair's procedure.

2 Runs
======

The layouts of commit a682ed8 were built in the working build with ``make
layouts`` from 04:38 to 04:54 on 23 December 2026. The project's own checks
of the three levels ran from 05:00, and the recorded whole sign-off of
each level (``signoff run signoff/LEVEL.toml -j 8 --record``, as ``make
signoff`` runs it) ran one after the other at commit e44dfdf, whose
changes after a682ed8 touch the bench, the documents and signoff/pending
only.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - From
     - Time
     - Verdict
   * - Layouts of a682ed8, working build
     - 04:38
     - 16 min
     - exit 0
   * - Whole sign-off of ``pri``
     - 05:05:50
     - 29 min 57 s
     - SIGNOFF OPEN (goals)
   * - Whole sign-off of ``pri_eco``
     - 05:35:47
     - 29 min 50 s
     - SIGNOFF OPEN (goals)
   * - First whole sign-off of ``pri_1000``
     - 06:05:37
     - stopped at 46 min
     - electrical failed
   * - ``make layouts`` from a clean clone of e7fa08f
     - 06:30:15
     - 19 min 38 s
     - exit 0
   * - Whole sign-off of ``pri_1000``, clean clone of e7fa08f
     - 06:52:07
     - 40 min 10 s
     - SIGNOFF OPEN (goals)
   * - Views of ``pri_1000``, their check and bad inputs, clean clone
     - 07:32:34
     - 10 min 30 s
     - every check as required
   * - Runs B and D of section 8, clean clone
     - 07:32:22
     - 26 min 36 s
     - slack, power and ir pass

The clean clone's DEFs of ``pri`` (build/pri/5_3_fill.def) and ``pri_eco``
(build/pri_eco/eco_final.def) equal those of the working build byte for
byte, header included, so the sign-offs of ``pri`` and ``pri_eco`` judged
the layouts that e7fa08f builds; on ``pri_eco``'s extraction the new
scan_en step found no repeater over the limit. The grade's routed DEF
(build/pri_1000/5_3_fill.def) is equal too, and its final DEF differs by
the ECO stage's one resize and the reroute that follows it.

3 Verdicts
==========

The last lines of the three sign-offs are below. The one open item at each
level is the goal bench_replay_mdesc_per_s, listed in signoff/pending.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN pri (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN pri_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN pri_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off of the grade failed its electrical check on one scan_en
net. The flow's repair had left rebuffer466, an INVx1 behind scan_en that
drives 11 scan-enable pins of coalescing and sequencer registers, and on
the extraction its slew was 377.6 ps against 320 ps at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1158 s
           fail slew/func/SS: 12 pins over; worst load_slew19661/A 0.3776 ns (at most 0.32), u_coalesce.g_f1[3].key_q[45]$_DFF_P_/SE 0.3776 ns (at most 0.32)

scan_en is held constant in each mode, so the repair session saw no
transition on the net; the flow's repair lifts the case analysis after the
tree, but on placement estimates, where this net passed. The grade's ECO
stage now does the same on the extracted parasitics, and resized
rebuffer466 to INVx2 and nothing else. That run was stopped after its
mutants check, which had passed with every other check it reached.

4 Reads across clk resets
=========================

test=clk_reset ends with 24 cases: with and without one unexpected
response, resets of 6, 10 and 20 clk cycles, and four phases of rst_n
against hclk. A STATUS pass reads STATUS at every hclk edge, and every read
with STATUS[1] at 1 must be 0x02. A COUNTS pass repeats the same reset with
the clocks at the same phase, found from the order of the clk and hclk
edges after the fall, and COUNTS must read 0 at every edge at which the
STATUS pass read STATUS[1] at 1. On the register file before bd33dfa the
run failed with 38 errors, for STATUS and for COUNTS in every case:

.. code-block:: text

   ERROR cycle 4499: reset reads, 6 clk cycles, phase 0, with unexpected response: STATUS read 3 after rst_n fell reads 00000013 with STATUS[1] = 1, expected 00000002
   ERROR cycle 5168: reset reads, 6 clk cycles, phase 0, with unexpected response: COUNTS read 3 after rst_n fell reads 00000001, STATUS[1] = 1 at that edge

With the fix it passes at 875 MHz and at 1000 MHz. The first read with
STATUS[1] at 1 was the third after the fall at every phase, so the phases
vary the alignment of the clocks but not that position.

5 Sustained workload
====================

Each phase of test=workload counts the replays over 40,000 cycles after
3,000 cycles of warm-up, with a word offered on every fault port in every
cycle that the engine rules allow and the host answering 60 to 120 cycles
after each Page Request, 10% with a failure code. The lines below are
``pri``'s sign-off bench run.

.. code-block:: text

   INFO workload round 1: 3500.2 M descriptors/s
   INFO sustained, four engines: cluster 0 replayed 39848 descriptors in 40000 cycles, port idle in 2 (0 with its engines at the 120-descriptor rule)
   INFO sustained, four engines: 3483.5 M descriptors/s
   INFO sustained, engines 0 and 1: cluster 0 replayed 20001 descriptors in 40000 cycles, port idle in 19999 (17499 with its engines at the 120-descriptor rule)
   INFO sustained, engines 0 and 1: 1750.2 M descriptors/s

With one engine pair each cluster replays one descriptor every two cycles,
the bound of its single-port SRAM, and its fault port is idle in the other
cycles, mostly because both engines have 120 descriptors outstanding. With
the four engines the two pairs do not share the traffic exactly, and each
cluster replays 0.995 descriptors a cycle. The figure is the lower phase,
1,750.2 M descriptors/s at 875 MHz (2,000 at 1000 MHz). The run takes
4.5 s at RTL, against 0.2 s for the fill-and-drain run alone, and
test=workload is now 88,348 cycles long. The gate-level runs of sign-off's
gatesim check took 1,235 s on ``pri``.

6 Clock report with via resistances
===================================

The clock report was run on the same databases with the extraction of
a682ed8^ (vias at zero ohms) and with the new one. The via resistances add
about 9 ps of insertion delay and leave the skew within 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Zero-ohm vias (ps)
     - Via resistances (ps)
     - Limit (ps)
   * - ``pri``: insertion, skew
     - 268.5, 37.0
     - 277.5, 36.6
     - 350, 80
   * - ``pri_eco``: insertion, skew
     - not run
     - 291.2, 41.4
     - 350, 80
   * - ``pri_1000`` (first layout): insertion, skew
     - 310.0, 38.2
     - 318.5, 36.3
     - 350, 80
   * - ``pri_1000`` (final layout): insertion, skew
     - not run
     - 318.5, 36.3
     - 350, 80

The ECO level's clock report already read its ECO extraction with the via
resistances. Each clock check still fails on its bad input (make
clock-report-bad and make LEVEL=pri_1000 clock-report-bad: 372.4 ps and
283.5 ps; 413.0 ps and 324.1 ps on the grade's first layout).

7 Figures against release 2.0
=============================

The table below gives the main figures of release 2.1 against release 2.0
(runs/, Release 2.0 from a clean checkout). Every figure is sign-off's but
the clock and SLVT rows, which are the project's own checks; release
2.0's clock figures were read with the vias at zero ohms.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (release 2.1; release 2.0)
     - ``pri``
     - ``pri_eco``
     - ``pri_1000``
   * - Setup func SS / TT / FF (ps)
     - +95.4 / +212.4 / +275.1; +107.0 / +223.5 / +276.9
     - +7.8 / +179.7 / +243.0; +7.9 / +178.3 / +247.8
     - +47.5 / +130.7 / +173.6; +43.4 / +130.9 / +170.8
   * - Hold func SS / TT / FF (ps)
     - +19.6 / +11.0 / +2.0; +13.1 / +7.4 / +4.0
     - +33.0 / +16.8 / +3.2; +28.5 / +18.4 / +7.5
     - +32.8 / +22.3 / +12.9; +32.9 / +21.7 / +12.8
   * - Setup shift SS / FF (ps)
     - +5618.7 / +5793.4; +5633.8 / +5805.0
     - +5601.4 / +5784.8; +5638.5 / +5801.1
     - +5677.1 / +5815.9; +5661.2 / +5789.2
   * - clk insertion, skew at SS (ps)
     - 277.5, 36.6; 274.4, 44.3
     - 291.2, 41.4; 290.3, 43.7
     - 318.5, 36.3; 297.6, 40.0
   * - SLVT share
     - 4.0%; 3.5%
     - 3.9%; 3.4%
     - 3.4%; 2.7%
   * - Static IR drop, worst rail (estimate)
     - 1.42%; 1.39%
     - 1.44%; 1.41%
     - 1.57%; 1.54%
   * - Power (mW, estimate)
     - 74.8; 72.2
     - 77.7; 74.1
     - 87.9; 83.7
   * - Bench: replay M/s (sustained; drain), latencies in cycles
     - 1750.2; 3500.2, 5 and 7; 3500.2 (drain), 5 and 7
     - as ``pri``
     - 2000.0; 4000.0, 5 and 7; 4000 (drain), 5 and 7
   * - Synthesized cells, placed cells, cell area (um2)
     - 91,852, 112,280, 15,832; 90,903, 111,355, 15,790
     - 91,852, 127,474, 19,646; 90,903, 127,227, 19,618
     - 96,292, 116,210, 17,697; 96,652, 118,650, 17,848
   * - ECO change share (``pri_eco``)
     - not applicable
     - 14.12%, 2.10% without the networks' second cells; 14.92%, 2.73%
     - not applicable
   * - Routing and DRC violations, coverage, mutants
     - 0, 0, 99.6% and 99.1%, 30 of 30 and 20 of 20; the same
     - the same
     - the same

The synthesized netlist differs from release 2.0's by more than the
register file's gates (91,852 cells against 90,903), and the layouts
differ throughout. The frozen database's FF hold fell from +4.0 to
+2.0 ps, still above the limit; the flow's hold margin was not changed.
The SLVT share rose at every level and stays far below its 35% limit; its
cause was not examined. The power rose with the sustained workload's
activity. The insertion delay rose by the via resistances (section 6)
and on the grade by about 12 ps more, and the skew fell at every level.

8 Both databases at both RC sets
================================

Each database of ``pri`` and ``pri_eco`` was also timed at the other
level's RC set, as in runs/, Both databases at both RC sets: run B,
``signoff run signoff/pri.toml -D rcx=build/kit/rcx_patterns.rules --only
slack,power,ir``, and run D, ``signoff run signoff/pri_eco.toml -D
rcx=$FLOW_HOME/platforms/asap7/rcx_patterns.rules --only slack,power,ir``,
in the clean clone of e7fa08f, and ``make eco-rc-table`` for the clock
figures and the ECO extraction's own reading.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen, installed RC
     - Frozen, updated RC (B)
     - ECO, updated RC
     - ECO, installed RC (D)
   * - Setup func SS / FF (ps)
     - +95.4 / +275.1
     - +87.5 / +272.3
     - +7.8 / +243.0
     - +26.8 / +246.5
   * - Hold func SS / FF (ps)
     - +19.6 / +2.0
     - +23.9 / +5.9
     - +33.0 / +3.2
     - +25.6 / +2.4
   * - Static IR drop VDD / VSS
     - 1.40% / 1.42%
     - 1.41% / 1.42%
     - 1.42% / 1.44%
     - 1.42% / 1.43%
   * - clk insertion, skew at SS (ps), make eco-rc-table
     - 277.5, 36.6
     - 288.1, 37.9
     - 291.2, 41.4
     - 279.8, 39.4
   * - ECO extraction's worst setup SS / hold FF (ps)
     - +94.7 / +2.2
     - +90.6 / +6.4
     - +7.7 / +2.9
     - +26.8 / +2.7

9 Own checks, views and bad inputs
==================================

Every own check of the three levels passed but the ECO change share,
which stands in signoff/pending:

.. code-block:: text

   PASS insertion  277.5 ps, limit 350 ps
   PASS skew       36.6 ps, limit 80 ps
   PASS slvt       4.0% of the standard cells, limit 35%
   SCAN SHIFT PASS: 17 chains, 1769 edges
   ECO BANNED CHECK PASS no banned instance among 469941 components
   ECO CHANGES CHECK FAIL binding 14.12% (added and resized), 2.10% without the networks' second cells, limit 5%
   ECO MACROS CHECK PASS macros, die area, rows and pins as frozen
   PASS insertion  291.2 ps, limit 350 ps
   PASS skew       41.4 ps, limit 80 ps
   PASS slvt       3.9% of the standard cells, limit 35%
   PASS insertion  318.5 ps, limit 350 ps
   PASS skew       36.3 ps, limit 80 ps
   PASS slvt       3.4% of the standard cells, limit 35%
   ECO BANNED CHECK PASS no banned instance among 616842 components
   FLOORPLAN CHECK PASS

The X checks of the RTL and of each final netlist passed, and scan shift
passed through all 17 chains at each level. The views of ``pri`` and
``pri_eco`` were built from the working build and those of ``pri_1000``
in the clean clone, and each was checked against its level's whole
sign-off:

.. code-block:: text

   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER CHECK PASS: 1553 pins on their script's edge, order and layer
   VIEWS CHECK PASS: 66 passed, 0 failed
   PIN ORDER COMPARE PASS: same pins, edges, order, layers and rectangles
   PIN ORDER COMPARE PASS: same signal pins, edges, order and layers (outlines, rectangles and supply pins not compared)

Every bad input of the views and pin order checks was run on the views of
each level (``make views-check-bad``, ``views-check-bad-model``,
``views-check-bad-hold``, ``views-check-bad-shift``,
``views-sdc-check-bad``, ``views-sdc-check-bad-shift``,
``pin-order-check-bad`` and ``pin-order-compare-bad`` with ``VIEWS_LEVEL``
set to each level, and ``make pin-order-compare-grade-bad``), and
all 25 targets passed, so each check fails on its bad input at every level.

10 CI
=====

A dry run of .ci/run in a clean clone of e7fa08f with an empty HOME gave
25 passed and 0 failed in 1,183 s. Its function step, which holds the
longer bench, took 367 s.

11 Not run or left open
=======================

* No ``make release`` was run: under the release bars an open item fails,
  and the throughput goal stands open at every level by design of the
  memories.
* The zero-ohm clock report was not run on ``pri_eco`` and on the grade's
  final layout.
* The cause of the SLVT share's rise and of the grade's extra 12 ps of
  insertion was not examined.
* The bench's reads across clk resets took the first read with STATUS[1]
  at 1 at the third read after the fall at every phase tried.
* On one engine pair the sustained workload offers a word in about half
  the cycles only, because the engines reach their 120-descriptor limit
  once the SRAM bounds the replays.
