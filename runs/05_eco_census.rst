..
   ---------------------------------------------------------------------------
   05_eco_census.rst   Banned instances of the frozen database
   ---------------------------------------------------------------------------

=====================================
Census of banned cells before the ECO
=====================================

1 Run
=====

``make kit`` derived the kit update's banned list (216 cells: 61 below x1 in
each Vt and 33 SLVT sequential cells), and ``make eco-census`` counted the
banned instances of the frozen database (build/pri/5_3_fill.def, the layout
that ``make signoff`` signed off at 436ee99 and repeated at 87e02cc) against
the replacement table that eco/replacements.py derives from the Liberty
files. The counts were taken before the swap script was written. Fill, taps
and macros are left out of every count, so the base is the frozen
database's 111,355 logic instances.

2 Banned instances
==================

73,164 instances (65.7% of the logic instances) use a banned cell. The
largest functions are listed below, with the Vt and size of their instances.

.. code-block:: text

   OAI22        16304   L xp33 122, L xp5 79, R xp33 15625, R xp5 465, SL xp5 13
   HB1          11244   L xp67 129, R xp67 10841, SL xp67 274
   INV          11205   L xp33 71, L xp67 96, R xp33 9265, R xp67 1740, SL xp33 10, SL xp67 23
   OAI221        4977   L xp5 114, R xp5 4844, SL xp5 19
   NOR2          3939   L xp33 218, R xp33 3442, R xp67 89, SL xp33 190
   NAND2         3648   L xp33 113, L xp5 161, R xp33 2707, R xp5 502, SL xp33 30, SL xp5 135
   OAI21         2208   L xp33 29, L xp5 30, R xp33 2011, R xp5 117, SL xp33 4, SL xp5 17
   AOI21         1980   L xp33 17, L xp5 36, R xp33 1817, R xp5 90, SL xp33 2, SL xp5 18
   AOI22         1969   L xp33 83, L xp5 13, R xp33 1785, R xp5 80, SL xp33 6, SL xp5 2
   AOI221        1703   L xp5 85, R xp5 1609, SL xp5 9
   A2O1A1I       1684   L xp33 18, R xp33 1661, SL xp33 5
   ICG             79   SL x1 11, SL x2 25, SL x4 1, SL x5p33DC 1, SL x6p67DC 8, SL x8DC 33
   SDFH             4   SL x1 1, SL x2 3

The full listing is in build/pri_eco/census/census.txt after ``make
eco-census``.

3 Replacement and its cost
==========================

The replacement table of the specification (kit-update section) sorts the
banned instances into four kinds. The table below gives the count of each
and the cells that it adds.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Replacement
     - Instances
     - Cells added
   * - Smallest permitted size, same function and Vt
     - 47,186
     - none (one for one)
   * - Same sequential cell in LVT (clock gates, scan flops)
     - 83
     - none (one for one)
   * - Network of permitted cells (27 functions present)
     - 13,771
     - 13,771, one per network; 196 networks end in an inverter that feeds
       only another inverter, so that pair can go (13,575)
   * - Hold buffer to BUFx2 chain with at least its FF delay
     - 12,124
     - about 13,100 (estimate below)

The networks alone add at least 13,575 cells, 12.2% of the base, because
each function without a permitted size needs two permitted cells and only
196 of them can drop an inverter pair. The largest are OAI221 (4,977), A2O1A1I
(1,684), NOR4 (1,076), NAND4 (939), OAI33 (745) and OAI322 (723).

The hold buffers were timed at FF at their own loads with the frozen
sign-off parasitics, then swapped one for one to BUFx2 of the same Vt. The
swap loses 0.8 ps at the median and 46.1 ps at most, and a BUFx2 that drives
another adds 11.9 to 13.3 ps, so most hold buffers need a second BUFx2 to
keep their delay.

.. code-block:: text

   HB1xp67_ASAP7_75t_R    x1     862
   HB1xp67_ASAP7_75t_R    x2    9195
   HB1xp67_ASAP7_75t_R    x3     732
   HB2xp67_ASAP7_75t_R    x2     458
   HB4xp67_ASAP7_75t_R    x5     120
   extra buffers 13111

Logic cell area rises from 15,789.7 to 19,435.5 um2 (+23.1%) with the
one-for-one and network swaps, before the hold chains and any repair.

4 Result
========

The replacement alone adds about 26,700 cells, 24.0% of the base, against
the ECO limit of 5%. The networks' 13,575 cells (12.2%) are a floor that no
repair can lower, so the 5% budget cannot be met by the replacement that the
specification sets. The ECO goes on with the table as specified, the share
is measured by ``make eco-changes`` on the ECO database, and the miss stands
in signoff/pending with its figure until a different replacement lowers it.
