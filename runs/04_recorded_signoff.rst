..
   ---------------------------------------------------------------------------
   04_recorded_signoff.rst   Whole recorded sign-off run from a clean checkout
   ---------------------------------------------------------------------------

=============================================
Whole recorded sign-off from a clean checkout
=============================================

1 Run
=====

``make signoff`` was run as one command in a fresh clone of commit 436ee99,
with an empty build folder, the layout tools pinned at 4 threads (as
committed) and ``SIGNOFF_JOBS=8``. It rebuilt synthesis, every layout stage,
GDS and parasitics, ran the project's own checks on the final layout and
netlist, and then the whole sign-off command with ``--record``, which wrote
runs/signoff.csv (19 figures). The command took 65 min 50 s of wall time on
this machine and ended with exit status 0.

The routed database (5_3_fill.def) and the flow's timing report are
identical in content to those of the build at commit a414255, so the layout
picture in the README and the figures of the first pass to GDS describe
this layout too. The flow is repeatable from the committed files.

The same command was repeated in a fresh clone of commit 87e02cc, which adds
only this record and the README's figures to 436ee99, with the same
sign-off version (1.6d) and settings. It ended SIGNOFF PASS with the same
28 checks passed and the same six not applicable, the project's own checks
passed with the same figures (insertion 274.4 ps, skew 44.3 ps, SLVT 3.5%),
and the runs/signoff.csv it wrote was identical to the committed one. It
took 69 min 31 s of wall time.

2 Sign-off report
=================

The verdict lines, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pri: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending is empty: no check is open.

Selected items, as printed:

.. code-block:: text

   setup/func/SS  0.10696 ns, pcie_rsp_valid to u_tracker.r0_pasid_q[3]$_DFFE_PP_/D
   hold/func/SS   0.013083 ns, flt1_data[91] to g_cluster[1].u_intake.g_entry[1].data_q[91]$_DFF_P_/D
   setup/func/FF  0.27694 ns, pcie_req_ready to u_request.g_entry[0].payload_q[65]$_DFF_P_/D
   hold/func/FF   0.004015 ns, flt1_data[91] to g_cluster[1].u_intake.g_entry[1].data_q[91]$_DFF_P_/D
   setup/shift/SS 5.6338 ns, scan_in[7] to g_cluster[3].u_streams.g_context[11].head_slot_q[1]$_DFF_P_/SI
   port_skew/func/SS/clk 0.014259 ns (at most 0.05714); 0 of 3449 port registers over
   slew/func/TT   33.967 ps (at most 60); 0 of 24362 pins over
   drop/VDD       1.3808 % (at most 3), 8.7 mV at g_cluster[2].g_pair[1].u_queue.u_sram.u_ram
   drop/VSS       1.3943 % (at most 3), 8.78 mV at the same macro
   total power    72.17 mW on the run test=workload, mode func, corner SS
   mutants all    30 of 30 caught; control 17 of 20 caught (85%, at least 70)
   lines 99.633 % (1086 of 1090); branches 99.096 % (329 of 332)
   equiv          24362 of 24362 registers' next states proved equal to the synthesised netlist
   opens          0 of 113319 signal nets open; 0 shorts; 0 router violations

3 The project's own checks in the same command
==============================================

.. code-block:: text

   PASS sinks      24204 of 24204 clk sinks reached, 9 of them SRAM clock pins
   PASS insertion  274.4 ps, limit 350 ps
   PASS skew       44.3 ps, limit 80 ps
   PASS slvt       3.5% of the standard cells, limit 35%
   SCAN SHIFT PASS: 17 chains, 1769 edges          (final netlist 5_3_fill.v)
   X CHECK PASS: no control output unknown after reset   (RTL)
   X CHECK PASS: no control output unknown after reset   (final netlist)

4 What the checks left out
==========================

These are the notes that the report prints, restated:

- drc: the deck ran on 103 of the die's 513 windows, which the command draws;
  54,345 markers lie in 13 rules that the command does not judge because
  stock blocks break them too. The SRAMs are black boxes taken as their LEF
  pins.
- lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- equiv: compared with scan_en = 0 only; the scan outputs are not compared.
  The scan shift simulation stands in for the scan path.
- slack, power, ir: paths through the SRAMs are timed on typical-only views
  with a 10% derate, and the SRAM power comes from the specification, so
  those figures are estimates. Power leaves glitch power out.
- crossings: mode shift only shifts the chains and was not searched.
- mutants: three control mutants survive (90, 100, 101; see the First whole
  sign-off run, section 4).

5 Margins
=========

The thinnest margin is hold at FF, +4.0 ps, on the fault port inputs into
the intake entries (flt*_data to g_entry[*].data_q). These ports have a
minimum input delay of 0 from the clock's mean arrival, so the margin adds to
whatever clock-to-output the driving register at the top has. In the same
corner's table of hold slack by endpoint (timing/func/FF/sta.tsv of this
run), 106 endpoints have less than +10 ps: 59 fault port inputs, 45 SRAM
write-data pins (worst +5.9 ps, g_cluster[3].g_pair[0] wd_in[14]), whose
hold comes from the macros' typical-only views with a 10% derate, and 2
scan inputs of sequencer walker registers. The flow's own read of the worst
path, from its own extraction, was +4.8 ps, 0.8 ps apart from sign-off's.
Setup has +107.0 ps at SS. The clock trunk uses 96.2 of its 100 ps budget.
