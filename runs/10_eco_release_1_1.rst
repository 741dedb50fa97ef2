..
   ---------------------------------------------------------------------------
   10_eco_release_1_1.rst   Kit-update ECO of release 1.1
   ---------------------------------------------------------------------------

==================
ECO of release 1.1
==================

1 Runs
======

Release 1.1 changes the ECO in three ways. Each hold buffer (HB1 to HB4)
becomes one BUFx2 of its Vt, with no chain and no repair in the swap step.
The swapped layout is legalized, routed and extracted before any repair, and
two rounds then repair setup and then hold at FF on the last extraction,
with the banned cells as dont_use. The ECO's extraction gives the cut
layers the kit's via resistances, as the hand-off views' extraction does,
and each repair aims past the limit by measured differences in place of the
fixed 35 ps. The frozen level and its flow are unchanged.

Two ECO runs were made with ``make eco-gds`` in the project's build folder,
on the frozen database that ``make gds spef`` rebuilt there. Both ran the
layout tools at 4 threads (8 for the router). Run 1.1-A used aims set
before the measurement (setup 13 ps, hold 7 ps at FF) and took 15 minutes
45 seconds. Run 1.1-B is the ECO of commit 54ff5c4, with the measured aims,
and took 10 minutes 45 seconds, since it started again at the first repair.
Timing below is the ECO's own extraction with the updated rules, mode func,
unless sign-off is named.

2 Extraction against sign-off
=============================

With the via resistances, the ECO's extraction of release 1.0's ECO layout
(``make eco_updated/eco_timing.txt`` on that DEF) was compared with release
1.0's sign-off of the same layout by ``eco/slack_difference.py`` over
sign-off's worst 100 endpoints of each check. Before this change the same
extraction read the worst setup path 13 to 16 ps better than sign-off.

.. code-block:: text

   setup SS: sign-off's worst 100 endpoints, ECO minus sign-off
     worst slack      ECO     12.4 ps   sign-off     12.4 ps
     difference       min   -0.0   mean   +0.0   max   +0.1 ps
   hold FF: sign-off's worst 100 endpoints, ECO minus sign-off
     worst slack      ECO     14.2 ps   sign-off     14.2 ps
     difference       min   -0.1   mean   -0.0   max   +0.5 ps

The aims follow from that and from run 1.1-A, whose first round ended at
+12.7 ps of setup in the repair's view and read +6.0 ps once its 6,485
changed nets were routed again, a loss of 6.7 ps. Hold did not move in the
reroute (+8.7 ps before, +8.8 ps after).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Aim
     - Extraction against sign-off
     - Reroute
     - Margin kept
     - Aim past the limit
   * - Setup at SS
     - 1 ps (0.1 ps measured)
     - 7 ps (6.7 ps measured)
     - none
     - 8 ps
   * - Hold at FF
     - 1 ps (0.5 ps measured)
     - none (no loss measured)
     - 4 ps
     - 5 ps

The hold margin is 4 ps, the frozen database's worst FF hold at sign-off
(+4.0 ps), so that the ECO keeps at least the frozen layout's hold margin.

The same comparison on run 1.1-B's final layout, against its whole
sign-off (``make eco-signoff-difference``), gave the following. The
largest hold difference there, 1.0 ps, equals the 1 ps that the aim allows.

.. code-block:: text

   setup SS: sign-off's worst 100 endpoints, ECO minus sign-off
     worst slack      ECO      7.9 ps   sign-off      7.9 ps
     difference       min   -0.0   mean   -0.0   max   +0.0 ps
   hold FF: sign-off's worst 100 endpoints, ECO minus sign-off
     worst slack      ECO      7.5 ps   sign-off      7.5 ps
     difference       min   -0.4   mean   +0.5   max   +1.0 ps

3 Rounds
========

The table below gives each stage of run 1.1-B: the worst slack in the
repair's session before and after its repair, and on the extraction after
the reroute, with the cells that each round added and resized. Run 1.1-A's
rounds are given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - Setup SS before
     - Setup SS after repair
     - Setup SS extracted
     - Hold FF extracted
     - Buffers added
     - Cells resized
   * - Swap, legalized and routed
     - none
     - none
     - -124.0
     - -20.5
     - 0
     - 0
   * - Round 1 (1.1-B)
     - -137.4
     - +8.0
     - +3.3
     - +7.2
     - 2,327
     - 566
   * - Round 2 (1.1-B)
     - +3.2
     - +8.1
     - +7.9
     - +7.5
     - 166
     - 72
   * - Round 1 (1.1-A)
     - -137.4
     - +12.7
     - +6.0
     - +8.8
     - 2,790
     - 700
   * - Round 2 (1.1-A)
     - +6.0
     - +13.1
     - +13.4
     - +8.3
     - 261
     - 97

In run 1.1-B the first round's setup repair resized 252 cells (223 Vt
swaps), found 973 endpoints under the hold aim, and inserted 2,327 hold
buffers and resized 405 cells for them. The second round's setup repair
made 34 Vt swaps, and its hold repair then inserted 166 buffers and resized
39 cells, because those swaps sped up short paths that had been close to the
aim. Every buffer of both rounds is a hold buffer. Both rounds converged,
and none was stopped. The global routes overflowed 12, 4 and 1 edges
(swap, round 1, round 2), and the detailed router closed each with no
violation.

The repair's session read the swapped layout 13.4 ps worse at SS than the
extraction session did from the same parasitics (-137.4 against -124.0 ps).
The cause was found for release 1.2 in short sessions on the swapped layout
with the parasitics of its extraction, each set up as one of the two
stages. The two timers model a gate with two inputs on one net differently.
The layout tool, which runs the repair, times such inputs as switching
together by default, while OpenROAD, which runs the extraction, and sign-off
time each arc alone. The swap rebuilds OAI321xp33 and OAI322xp33 as OA331x1
or OA332x1 and an INVx1 with B3 tied to B2, which leaves 465 gates with two
inputs on one net in the swapped layout, against 15 in the frozen one. Two
of them lie on the repair's worst path, to
``g_cluster[1].u_sequencer.stage1_run_q[14]``. The table below compares
that path's arcs in the two sessions.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Arc at SS, late
     - Repair (ps)
     - Extraction (ps)
     - Difference (ps)
   * - ``_145948_`` OA332x1, B2 falling to Y, B2 and B3 on one net
     - 90.18
     - 78.30
     - +11.88
   * - ``_137660_`` NAND2x1, A rising to Y, fed by a rebuilt OA332x1
     - 7.60
     - 4.86
     - +2.74
   * - Following INVx1, from the slower slew
     - 24.41
     - 24.02
     - +0.39
   * - Data arrival at ``stage1_run_q[14]``
     - 1492.08
     - 1476.99
     - +15.09

On the OA332x1 the repair's delay calculation adds 11.38 ps to the table's
value for the inputs that switch together (tools/README.rst, section 4).
With the joint model turned off, the repair's session read -124.0 ps, the
extraction's figure. Everything else agreed: both sessions read the same
libraries, parasitics with their corners and constraints, found the same
209 unannotated drivers (ports and SRAM outputs), and gave the extraction's
own worst path -124.07 and -123.96 ps. Which rule of the joint model adds
the 2.74 ps on the NAND2x1, whose inputs are on different nets, was not
established.

The two agree from round 2 on only because round 2's worst path, to
``stage1_run_q[15]``, passes no tied gate (+3.2 ps in either model, +3.3 ps
in the extraction). One rank down, ``stage1_run_q[14]`` read +4.7 ps in the
repair and +10.4 ps in the extraction. This is no error of the ECO
scripts, which give both sessions the same inputs, so the ECO is left as it
is. The repair closes setup in the more pessimistic of the two models
(+8.1 ps after round 2's repair, in its own session), so the first round
repaired a little more than sign-off needed. The final layout was not timed
in the joint model after its reroute. Hold at SS also read slightly apart (-16.3
against -18.4 ps), with or without the joint model. The repair reads its
constraints before the parasitics, so the port budgets' reference register
is chosen on unannotated clock nets, and reading the parasitics first moved
it only to -17.7 ps. That difference was not pursued.

4 FF hold before and after
==========================

The histogram below counts endpoints by hold slack at FF, from the ECO's
extraction with the via resistances (``eco/hold_histogram.py --margin 4``):
release 1.0's ECO layout, whose chains kept each hold buffer's delay, the
swapped layout before any repair, and run 1.1-B after each round.

.. code-block:: text

   hold slack at FF (ps)              1.0          swap        round1        round2
      -25 to  -20                      0             1             0             0
      -20 to  -15                      0            97             0             0
      -15 to  -10                      0           143             0             0
      -10 to   -5                      0           208             0             0
       -5 to    0                      0           198             0             0
        0 to    5                      0           319             0             0
        5 to   10                      0           392             7             2
       10 to   15                      1           603            60            52
       15 to   20                   1304          2673          1978          1897
       20 to   25                   5278          6528          6812          6661
     worst                           14.2         -20.5           7.2           7.5
     under  4.0 ps                      0           903             0             0
     endpoints                      50817         50817         50817         50817

No endpoint is under the 4 ps margin after the ECO. The swap alone left 903
endpoints under it and 647 failing.

5 Changes
=========

``make eco-changes`` on run 1.1-B's final layout, with the tightened
classes (a swap counts only where the cell became its table's replacement):

.. code-block:: text

   unchanged     37977   34.10 %  39 moved
   swapped       72633   65.23 %  hold 11786, lvt 83, network 13746, size 47018
   resized         549    0.49 %
   added         16068   14.43 %  network 13575, hold 0, other 2493
   removed         196    0.18 %  -
   ECO CHANGES CHECK FAIL binding 14.92% (added and resized), 2.73% without the networks' second cells, limit 5%

338 hold buffers count as resized, because the repair upsized them or gave
them another Vt after their swap. Run 1.1-A reached 15.56% (3.37% without
the networks' second cells). The 13,575 networks' second cells (12.19% of
the base) stay, as the count's definition keeps them.

6 Before and after
==================

The table below compares ``pri_eco`` of release 1.0 and of release 1.1.
Release 1.0's figures come from ``make release`` at be7f1bf and release
1.1's from the recorded sign-off at 6cfc868 (``signoff run
signoff/pri_eco.toml --record`` on the ECO layout of 54ff5c4), which make
release at 6295914 repeated (runs/, Release 1.1 from a clean checkout).
Rows marked (flow) come from the ECO's own reports, and the histogram row
from section 4, both on the extraction with the via resistances. Power is
sign-off's at its power corner, SS, on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Change share, binding (make eco-changes)
     - 21.74%
     - 14.92%
   * - Without the networks' second cells
     - 9.55% (1.45% without the hold chains too)
     - 2.73%
   * - Logic instances
     - 134,978
     - 127,227
   * - Logic cell area
     - 20,170.7 um2
     - 19,617.9 um2
   * - Leakage power at SS
     - 1.940 mW
     - 1.921 mW
   * - Total power at SS
     - 74.43 mW
     - 74.14 mW
   * - Setup, func SS
     - +12.4 ps
     - +7.9 ps
   * - Hold, func FF
     - +14.2 ps
     - +7.5 ps
   * - FF hold endpoints under 15 ps / under 4 ps (flow)
     - 1 / 0
     - 54 / 0
   * - clk insertion, skew at SS (make eco-clock-report)
     - 282.5 ps, 46.3 ps (291.4 ps, 44.4 ps with via resistances)
     - 290.3 ps, 43.7 ps
   * - Static IR drop VDD / VSS (estimate)
     - 1.40% / 1.41%
     - 1.39% / 1.41%
   * - Global route overflowing edges, each ECO route (flow)
     - 9, 12
     - 12, 4, 1
   * - Detailed router violations, sign-off DRC violations
     - 0, 0
     - 0, 0

The ECO spends the hold margin that the chains kept. Release 1.0 held every
FF endpoint at 14 ps or more, and release 1.1 keeps each above the 4 ps
margin, 3.5 ps past it at the worst. Release 1.0's clock report read its
flow's extraction with zero-ohm vias. On the same extraction as release
1.1's, its insertion is 291.4 ps, so the two trees are within 1.1 ps.

At the installed RC the release 1.1 ECO layout reads setup +22.0 ps (func
SS) and hold +5.3 ps (func FF), with IR 1.39% / 1.41% (``signoff run
signoff/pri_eco.toml -D rcx=...installed rules... --only slack,power,ir``
on the ECO layout of 54ff5c4, which passed its three checks), and clk
insertion and skew 281.8 ps and 42.4 ps on the flow's extraction with the
installed rules.

7 Not checked
=============

The measured differences come from release 1.0's layout and from run 1.1-A.
The repair's pessimism on the swapped layout was diagnosed for release 1.2
(section 3), but sign-off was not compared with the joint model on paths
through the tied gates. Run 1.1-B's
round 2 was not followed by a third round. After its reroute, setup stood
0.1 ps short of its aim and hold 2.5 ps past it, and both are positive at
sign-off.
