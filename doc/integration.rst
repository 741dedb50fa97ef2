..
   ---------------------------------------------------------------------------
   integration.rst   Notes for chip integration
   ---------------------------------------------------------------------------

====================================
Waddington-PRI Integration Notes
====================================

1 Block
=======

Waddington-PRI is one flat hard block named ``pri`` in ASAP7, with nine SRAM
macros inside. It sits between the four DMA clusters along its north edge and
the PCIe controller on its east edge, and it is controlled from the fabric's
AHB-Lite bus on its south edge. The ports, words and registers are defined in
the Waddington-PRI Interface, and the floorplan and clocking in the
Waddington-PRI Specification.

2 Clocks and resets
===================

The block has two clocks, which enter at the southwest corner where the
endpoint's clock spine ends. The table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Frequency
     - Use
   * - clk
     - 875 MHz
     - Core, cluster ports and PCIe message ports, shared with the DMA
       fabric
   * - hclk
     - 250 MHz
     - AHB-Lite port, asynchronous to clk

Both clocks run at 100 MHz in scan shift. The insertion delay from the clk pin
to the block's registers is at most 350 ps with at most 80 ps of skew. The
Liberty view gives the insertion delay, and the chip's tree balances it
against the clusters and the PCIe controller, because the port budgets are
counted from the mean clock arrival at the block's registers.

rst_n resets the clk domain and can be asserted and released at any time. It
is synchronized inside the block. It must stay low for at least 4 cycles of a
running clk. The clk ports are neither ready nor valid after the third clk
edge that follows the fall of rst_n, and the first transfer after the reset
can complete at the fifth edge after rst_n rises. The register file's
handshakes stay correct however short the clk reset is. hrst_n resets the
hclk domain and must be released on an hclk edge, as AHB-Lite requires. The
register file takes a transfer in the first cycle after hrst_n rises, and a
CTRL or PRG_INDEX write is queued until its handshake with clk can start a
few hclk cycles later. The two resets can be asserted independently and in
either order. The behavior of each reset alone is given in the
Waddington-PRI Interface, section 8.

3 Port timing budgets
=====================

The budgets are input and output delays at the block's pins, counted from the
mean clock arrival at the registers. The table below gives them in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Neighbor
   * - flt{c}_*, rpl{c}_*
     - clk
     - 460 ps
     - 460 ps
     - Cluster c, adjacent
   * - pcie_req_*, pcie_rsp_*
     - clk
     - 630 ps
     - 630 ps
     - PCIe controller, across the die
   * - ahb_*
     - hclk
     - 1.8 ns
     - 1.8 ns
     - AHB-Lite interconnect

Each budgeted port is characterized with a BUFx2_ASAP7_75t_R driver and a
4 fF load. Every output that switches comes from a register, and every input
goes first into a register. ahb_hreadyout is tied to 1 and ahb_hresp to OKAY.

4 Pins and supplies
===================

The table below gives the pin sides. The pin order is given in the
Waddington-PRI Specification, section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - Cluster ports 0 to 3 from west to east, each cluster on its own
       quarter
   * - East
     - Page Request port north of the PRG Response port
   * - South
     - clk and hclk at the southwest corner, AHB-Lite, rst_n, hrst_n and the
       scan ports

Signals use M1 to M7. M8 and M9 carry only the block's power mesh, and the
VDD and VSS pins are on M9. The block uses every layer up to M9, so no chip
wiring crosses it.

The static IR drop inside the block is at most 3% of the supply on each rail,
18.9 mV at SS, 0.63 V, measured from the M9 pins. The chip's grid adds its
own drop on the way to those pins. The chip's IR budget must therefore leave
this block its 3% and take the drop of its own grid from the remainder.

5 Host and software rules
=========================

The block matches a PRG Response to its group by index and PASID alone, so
it cannot tell a repeated or stale response from the answer to a new group
that has taken the same index and PASID. Two rules keep such responses away
from new groups.

The host sends exactly one PRG Response for each Page Request. A repeat in
the cycle after the first response is dropped as unexpected. A later repeat
is dropped only while no new group has its index and PASID. The round robin
allocation bounds how soon an index is given again (Waddington-PRI
Interface, section 7), and a repeat is harmless only when it arrives within
that distance.

A reset of clk alone drops every open group and restarts the PRG indices,
while the host may still hold Page Requests sent before the reset. The core
therefore stays disabled after a clk reset. Software sets CTRL.enable again
only once every response to a Page Request sent before the reset has
arrived. Each of these responses matches no group and counts as unexpected,
so software waits until COUNTS[15:0], which the reset cleared, has risen by
the number of old requests that the host answered, and until the host reports
that it has discarded the others.

6 Engine port rules
===================

The engines of every cluster must keep the four rules of the Waddington-PRI
Interface, section 5. They limit each engine to 120 descriptors stored or
replayed and not yet executed, hold back new descriptors of a stream after a
replayed descriptor faults again, restrict parked descriptors to streams with
an outstanding fault or stored descriptors, and forbid holding the replay
port while waiting for the fault port. A cluster that breaks them can
deadlock the block or receive its descriptors out of order.

7 Scan
======

The block has 17 scan chains. Chains 0 to 15 are clocked by clk and chain 16
by hclk, and no chain crosses between the domains. scan_in[k] and
scan_out[k] belong to chain k, and scan_en is shared by all chains and the
clock gates' test enables. The scan flops have only an inverting output, so
each chain inverts the data between its input and output. Scan shift runs at
100 MHz on both clocks, with scan_en at 1.

8 Hand-off views
================

The Makefile builds the views below for the frozen and the ECO database. The
ECO database is the one to integrate.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - Layout of the block, with the SRAM macros as references to the kit's
       views
   * - LEF
     - Abstract with outline, pins and obstructions
   * - Liberty
     - Timing model of the block at the slow and the fast sign-off corners
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics at both RC sets, the installed kit's and the
       updated kit's
   * - SDC
     - Constraints for the functional and the scan shift modes
