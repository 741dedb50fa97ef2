..
   ---------------------------------------------------------------------------
   06_eco_rounds.rst   Kit-update ECO rounds to the first closed database
   ---------------------------------------------------------------------------

============================================
Kit-update ECO rounds on the frozen database
============================================

1 Runs
======

Six ECO runs were made on the frozen database (build/pri/5_3_fill.odb, the
layout of ``make signoff`` at 436ee99) with the derived kit of ``make kit``.
Runs A to C, E and F ran the ECO stages one after the other from the working tree,
each in a folder of its own under /var/cache, with the layout tool pinned at
4 threads (8 for the router). Run D is ``make eco`` at commit 69cd67b in the
project's build folder. Timing below is the flow's own extraction with the
updated rules (eco/5_extract.tcl), worst slack in mode func; the change
figures come from ``scripts/eco_changes.py`` against the frozen DEF.

The table below gives the runs. A and B were done with the first round's
stand-in for the reference placement, which read only the cells whose DEF
line has no SOURCE field, so 27,453 of the frozen cells counted as changed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change from the run before
     - Setup SS, round 1 / 2 (ps)
     - Hold FF, round 1 / 2 (ps)
     - Added and resized
     - Without extras
   * - A
     - first round repairs setup and hold on placement estimates
     - +50.8 / +42.8
     - +4.4 / +10.4
     - 29.20%
     - 8.91%
   * - B
     - first round repairs hold only; setup waits for extraction, aimed at 0
     - -122.3 / -8.1
     - +4.5 / +14.7
     - 21.51%
     - 1.23%
   * - C
     - reference read in full; second round aims setup 20 ps past the limit
     - -117.7 / +13.0
     - +4.4 / +13.9
     - 21.63%
     - 1.34%
   * - D
     - none (make eco from the committed scripts)
     - as C
     - as C
     - as C
     - as C
   * - F
     - second round aims setup 35 ps past the limit (commit 87c293a)
     - -117.7 / +25.6
     - +4.4 / +13.9
     - 21.74%
     - 1.45%
   * - E
     - trial: each hold buffer becomes one BUFx2 (ECO_HOLD_CHAINS=0), and
       hold repair adds buffers where an endpoint misses
     - -119.6 / +11.7
     - +3.8 / +11.8
     - 15.47%
     - 3.28%

2 Swap
======

Every run starts from the same swap (eco/1_swap.tcl). Its report, as
printed:

.. code-block:: text

   size           47049
   lvt               83
   network        13771
   hold           12124
   pairs            196
   extra          13575
   unused             0
   extra_hold      9018
   hold chains of 1 buffers    5041
   hold chains of 2 buffers    5598
   hold chains of 3 buffers    1167
   hold chains of 4 buffers     186
   hold chains of 5 buffers     132
   banned instances left 0

The swap alone cost 229 ps of setup at SS on placement estimates: -121.5 ps
with 20,596 ps of TNS, against +107.0 ps at the frozen sign-off. The worst
paths end in the replay merge (u_sequencer stage1_run_q) and the coalescing
tags (u_coalesce slot_tag_q), where the key broadcast and the merge now pass
x1 cells with three times the input load of the xp33 cells, and networks
that add a stage.

3 Run A: setup repaired on placement estimates
==============================================

The first round repaired setup and hold on placement estimates with the
updated RC, as the plan had it. The repair reached +15.2 ps on estimates,
but extraction after the route read +50.8 ps: the estimates read this layout
36 ps worse than extraction. To get there the repair resized 8,008 cells
(7.2% of the base), most of them Vt swaps and larger inverters, and added
715 buffers. That is more than the 5% limit before any network cell is
counted.

4 Run B: setup repaired on extracted parasitics
===============================================

With setup left to the second round, the first round's extraction read
-122.3 ps (TNS -14,686 ps) and hold +4.5 ps at FF. The second round's repair
on those parasitics took setup from -134.5 to +0.1 ps with 244 resizes (25
larger, 219 Vt swaps):

.. code-block:: text

       0 |  0 |   0 | 0 | 0 | 0 | +0.0% | -134.495 | -15047.6 | 398 | g_cluster[1].u_sequencer.stage1_run_q[14]/D
      1c |  0 |  21 | 0 | 0 | 0 | +0.0% |  -75.801 | -10748.5 | 347 | u_coalesce.slot_tag_q[20]/D
      2c |  0 |  79 | 0 | 0 | 0 | +0.0% |  -36.078 |  -3907.0 | 241 | g_cluster[3].u_intake.u_resolved_gate.u_icg/ENA
      3c |  0 | 239 | 0 | 0 | 0 | +0.0% |   -6.732 |    -36.5 |  13 | u_coalesce.slot_tag_q[78]/D
   final |  0 | 244 | 0 | 0 | 0 | +0.0% |    0.128 |      0.0 |   0 | g_cluster[1].u_sequencer.stage1_run_q[19]/D

The reroute of the changed nets then took 8 ps: the second round's
extraction read -8.1 ps (TNS -101.7 ps). Its route also rerouted 46,710 nets
for about 420 changed cells, because the reference placement missed the
cells with SOURCE fields.

5 Run C and D: closed
=====================

The reference placement now reads every component line, and the second
round aims setup 20 ps past the limit and hold 10 ps. Its repair made 449
resizes (408 Vt swaps) for setup, and 144 resizes and 1,189 buffers for
hold. Its route rerouted 3,722 nets. The result at the flow's extraction:

.. code-block:: text

   slow  setup WNS     13.0 TNS        0.0   hold WNS     42.4 TNS        0.0 ps
   fast  setup WNS    250.6 TNS        0.0   hold WNS     13.9 TNS        0.0 ps

Run D (``make eco``) wrote the same DEF as run C at every stage compared (e1
to e4, the same content apart from the header), so the ECO repeats exactly.

6 FF hold before and after
==========================

The histogram below counts endpoints by hold slack at FF, from the flow's
extraction of each layout (``eco/hold_histogram.py``). The frozen layout is
given at both RC sets, the ECO after each round.

.. code-block:: text

   hold slack at FF (ps)    frozen  frozen, updated RC  ECO round 1  ECO round 2
       0 to    5                 1                   0            2            0
       5 to   10                77                  26           26            0
      10 to   15               405                 278           84            1
      15 to   20              4343                3904         1634          905
      20 to   25              8743                8202         5382         4780
   worst                       4.8                 6.5          4.4         13.9
   under 10 ps                  78                  26           28            0
   endpoints                 50817               50817        50817        50817

The second round's hold margin of 10 ps, the frozen flow's last margin, is
kept: no endpoint is under 10 ps after the ECO, where the frozen layout had
78.

7 Changes
=========

``make eco-changes`` on run C's final layout:

.. code-block:: text

   unchanged     37943   34.07 %  4 moved
   swapped       72944   65.51 %  hold 12124, lvt 83, network 13730, size 47007
   resized         272    0.24 %
   added         23818   21.39 %  network 13575, hold 9018, other 1225
   removed         196    0.18 %
   ECO CHANGES CHECK FAIL binding 21.63% (added and resized), 1.34% without network and hold extras, limit 5%

Without the networks' and hold chains' extra cells the repair changed 1.34%
of the base. The binding figure misses the 5% limit by the replacement
itself, as the census foresaw.

8 Trial E: single hold buffers
==============================

Run E replaced each hold buffer by one BUFx2 and left hold to the repair
rounds, which inserted 1,101 buffers in the first and 2,340 in the second.
It closed at +11.7 ps of setup and +11.8 ps of hold, with 15.47% added and
resized: the 13,575 network cells (12.2%) stay, and the hold buffers cost
3,442 cells in place of 9,018. It is not the replacement that the
specification sets, which keeps each hold buffer's delay by construction,
so the ECO keeps the chains. The trial shows that no replacement of the hold
buffers brings the share under 5% while the networks alone take 12.2%.

9 Whole sign-off of run D
=========================

``signoff run signoff/pri_eco.toml`` on run D's layout (make eco at
69cd67b, without ``--record``) took 64 minutes and failed two checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1233 s
         fail setup/func/SS: -0.00279 ns (at least 0), u_coalesce.g_f1[0].key_q[52]$_DFF_P_/QN to u_coalesce.slot_tag_q[21]$_DFFE_PP_/D; 4 of 50126 endpoints miss, by 0.007472 ns in all
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pri_eco: run once with --record, and commit it
   SIGNOFF FAIL pri_eco (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them frozen (ports, pins, pin order and
outline as frozen), equiv and rtl, drc, lvs, routing, power (74.4 mW) and ir.
The record check needs the first recorded run, which ``make signoff`` makes.

The failing path is the coalescing key broadcast, one of the three known
losses: the F1 key register through its fanout inverters to an OA221 network
(OA221x2 and its inverter), an OR5 network, a hold chain of two BUFx2 that
kept a frozen hold buffer's delay, and the slot tag's OA332 network. The
flow's extraction read the same path at +13.2 ps, so sign-off reads it 16 ps
worse (8 ps of it in the launch clock, the rest along the wires). The fix
aims the second round's setup repair 35 ps past the limit in place of 20
(commit 87c293a). With that, run F (run C's first round and a second round
at 35 ps) resized 639 cells, 581 of them Vt swaps, and
``signoff run ... --only slack`` on its layout read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1114 s
   setup_slack_func_SS_ns 0.0124   hold_slack_func_FF_ns 0.0142
   setup_slack_shift_SS_ns 5.6341  hold_slack_shift_FF_ns 0.0142

Run F added or resized 21.74% of the base (1.45% without the networks' and
hold chains' extra cells).
