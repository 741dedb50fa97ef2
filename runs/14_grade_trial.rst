..
   ---------------------------------------------------------------------------
   14_grade_trial.rst   Trial of the speed grade pri_1000
   ---------------------------------------------------------------------------

===========
Grade trial
===========

The speed grade ``pri_1000`` (Waddington-PRI Specification, section 14) was
first synthesized and placed at 1000 MHz on the updated kit, with scan
flops, clock gates, the 5% derates and the 35 ps setup uncertainty, to read
its paths by group before any RTL or outline was fixed. Every figure below
comes from the flow's reports of that run (``make LEVEL=pri_1000 place``
and ``make LEVEL=pri_1000 trial-paths``, in build/pri_1000/reports), on the
working tree that became commit f375062, with the core sized by
``CORE_UTILIZATION = 52``. Commit f375062 then fixed that outline, and the
same stages rebuilt with the fixed outline gave the same final DEF (every
line but the header), so the trial's layout is the frozen grade's.

1 Size
======

Synthesis at clk 1000 ps with the updated kit's 216 banned cells as
dont_use (``make LEVEL=pri_1000 synth``) gave the figures below, beside
``pri``'s synthesis at 875 MHz on the installed kit (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - pri_1000
     - pri
     - Plan for the grade
   * - Cells, the 9 macros included
     - 96,661 (sign-off's synth_cells 96,652 without the macros; the
       size check counts 96,482 logic cells)
     - 90,912
     - about 105,000
   * - Registers
     - 24,362
     - 24,362
     -
   * - Cell area (um2, macros excluded)
     - 14,168.3
     - 12,458.7
     - about 15,900
   * - Cells by Vt, R / L / SL
     - 90,589 / 3,482 / 2,581
     - not recorded
     - 
   * - Banned cells in the netlist
     - 0
     - not applicable
     - 0

The grade has 5,749 more cells than ``pri`` (6.3%) and 1,709.6 um2 more
cell area (13.7%): the x1 sizes and rebuilt functions that replace the
banned sub-x1 cells. Both figures are under the plan's estimate, which took
the kit-update ECO's one-for-one census of ``pri``'s netlist, while a
native synthesis maps to the permitted cells from the start. The count is
46% of the locked ceiling of 210,000 cells (review finding G-4).

2 Outline
=========

At 52% starting utilization counting the macros, 1.4 to 1 with the long
side north and rounded to 8 sites and 8 rows (the rule of ``pri``'s
outline), the cells and macros (26,106.4 um2) give a core of 265.248 by
190.080 um, a die of 269.568 by 194.400 um (52,404.0 um2), and a starting
utilization of 51.8%. ``pri``'s core of 256.176 by 183.600 um would start
at 55.5% with these cells (review finding G-3 estimated 59.2% for the
plan's larger estimate). The macros and pins were placed by ``pri``'s
scripts in this outline: the floorplan check (make grade-floorplan) passes
every item, channels of 20.0 um, the PRG table 8.0 um from the east edge.
Utilization after detailed placement is 57% (flow's design area, 28,537
um2 with macros), 59% after the clock tree and repair.

3 Paths by group
================

Worst setup path of each planned risk group at SS, mode func, ideal clocks,
wires estimated from placement, after global placement and after detailed
placement (which runs repair_design first). The per-cycle budget is 1000 ps
less 35 ps of uncertainty, with the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Group
     - 3_1 (ps)
     - 3_3 (ps)
     - Worst path at 3_3
   * - pcie_rsp_valid (``pri``'s worst path at sign-off)
     - +83.3
     - +83.0
     - pcie_rsp_valid -> u_tracker.r0_pasid_q[2]
   * - Message inputs
     - +56.5
     - +53.0
     - pcie_req_ready -> u_request.g_entry[1].payload_q[5]
   * - Message outputs
     - +103.7
     - +101.0
     - u_request.g_entry[0].payload_q[66] -> pcie_req_data[84]
   * - Cluster inputs
     - +75.7
     - +55.2
     - flt3_valid -> g_cluster[3].u_intake.ready_q
   * - Cluster outputs
     - +97.4
     - +132.5
     - g_cluster[0].u_intake.ready_q -> flt0_ready
   * - Key broadcast (from the F1 keys)
     - +81.6
     - +69.5
     - u_coalesce.g_f1[0].key_q[20] -> u_coalesce.slot_answered_q[1]
   * - Into the slot tags
     - +70.4
     - +60.3
     - u_coalesce.slot_number_q[31] -> u_coalesce.slot_hit_q[5]
   * - SRAM read paths
     - +392.7
     - +392.5
     - g_cluster[1].g_pair[0] SRAM rd_out[109] -> read_entry_q[109]
   * - Replay merge (read entry)
     - +285.8
     - +275.4
     - g_cluster[1].u_sequencer.stage1_pair_q -> read_entry_q[107]
   * - Replay select (stage 1)
     - +40.8
     - +25.0
     - g_cluster[1].u_intake.resolved_engine[0] -> u_sequencer.stage1_run_q[33]
   * - Release broadcast (from R2)
     - +65.8
     - +154.3
     - u_tracker.r2_tag_q[3] -> g_cluster[3].u_streams.g_context[12].tail_released_q
   * - Stream contexts
     - +65.8
     - +120.0
     - g_cluster[3].u_sequencer.g_walker[1].read_older_q -> g_context[11].tail_code_q[1]
   * - Resolve (F3)
     - +90.0
     - +75.5
     - u_coalesce.slot_number_q[56] -> u_coalesce.res_code[5]

Every group is positive: the worst path of the design is +40.8 ps after
global placement and +25.0 ps after detailed placement, the replay select
into the sequencers' stage-1 registers. No group is short, let alone by the
50 ps (5% of the period) at which the plan changes the RTL, so the grade
keeps ``rtl/`` as released and has no RTL patch. With ideal clocks the port
groups do not yet show the clock tree's skew; ``pri``'s worst path at
sign-off, pcie_rsp_valid into R0, starts here at +83.0 ps.

4 RTL freeze
============

Placed timing at SS is within 5% of the period (it is met), so the grade's
RTL freeze is declared at commit f375062: the RTL is ``rtl/`` of release 1.2
byte for byte, the outline of section 2 is fixed in flow/pri_1000.mk, and
die_area_um2 at most 52,405 is a goal of signoff/pri_1000.toml.

5 Onward to the routed layout
=============================

The same run went on to GDS (flow's own reads, estimated wires before
detailed routing):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Design area (um2)
   * - 4_2 clock tree and repair
     - +23.1
     - +15.0
     - n/a
     - 29,601
   * - 5_1 global route and repair
     - +34.9
     - +11.2
     - 0
     - 29,806
   * - 5_2 detailed route
     - 
     - 
     - 
     - 1 router violation

The repair after the tree added 426 buffers and resized 38,505 cells
(29,417 of them Vt swaps). The detailed route left one M7 spacing fault on
the clk trunk's north leg, where it jogs round two leaf clock nets; the
grade's closure (runs/, Grade closure) takes it from there.
