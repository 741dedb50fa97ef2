..
   ---------------------------------------------------------------------------
   03_first_signoff.rst   First whole sign-off run of the routed layout
   ---------------------------------------------------------------------------

========================
First whole sign-off run
========================

1 Runs
======

The whole sign-off command was run twice on routed layouts of the frozen
RTL. Run A (``signoff run signoff/pri.toml -j 4``) took the layout of the
flow's first routed pass, before commit 2d1562c added the port buffers, and
completed every check in 112 minutes. Run B took the final layout of commit
a414255 with the fixes below, and had completed the checks listed in
section 3 when this record was written. It was not complete, so the block
has no single whole run on its final layout yet.

2 Run A
=======

Run A ended as follows.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
     fail constant_output: 63 constant outputs not listed under [[allow]]
     fail unread_input: 56 unread inputs not listed under [[allow]]
   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 57 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for pri
   SIGNOFF FAIL pri (not signed off): 26 passed; failed: structure,
     electrical, record

The constant outputs are the Page Request bits that the interface fixes and
the AHB-Lite ready and response; the unread inputs are the upper AHB write
data, htrans[0] and PRG Response bits 63:33, which the interface leaves
unread. Each is now listed with its reason. The 57 ports were inputs whose
loads the repair had moved off the first buffer; the flow now buffers every
switching input after repair and keeps those buffers. Figures of run A:
setup slack +102.3 ps, hold slack +5.0 ps, power 72.0 mW on the workload,
wire length 769,590 um. The static IR drop was 1.38% on VDD (8.69 mV) and
1.39% on VSS (8.77 mV) with the supplies fed over their 12 pin shapes on M9,
against 3%. The drop takes the SRAMs' power from the specification (4 mW and
2 mW), so it is an estimate.

3 Run B
=======

On the final layout run B passed lock, design, size, structure (with the 63
and 56 listed items), placement, grid, crossings, rtl, equiv, lvs, macros,
coverage, bench, parasitics, electrical (13 of 13), slack (36 of 36),
corners, power and ir (VDD 1.38%, 8.70 mV). Routing, drc, gatesim, mutants,
clocks, sdc, constrained, exceptions and goals had not finished, so their
figures on the final layout rest on run A, which passed each of them on the
layout before the port buffers.

4 Open
======

The record check needs runs/signoff.csv, which only a run with --record
writes; it stands in signoff/pending. Three control mutants survive in run
A's draw (a slot check that only loosens under the engine rules, a repeated
table read that a zero-delay simulation cannot see, and one proved equal in
another draw); the bars were met.
