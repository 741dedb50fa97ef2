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
is synchronized inside the block. It must stay low for at least 6 cycles of a
running clk, so that the clk logic is in reset for at least 5 cycles, which
an hclk edge always samples. The clk ports are neither ready nor valid after
the third clk edge that follows the fall of rst_n, and the first transfer
after the reset can complete at the fifth edge after rst_n rises. hrst_n resets the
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
arrived. Each of these responses that the host transfers after
pcie_rsp_ready has returned to 1 matches no group and counts as unexpected,
so software waits until COUNTS[15:0], which the reset cleared, has risen by
the number of those responses, and until the host reports that it has
discarded the others. A response transferred at the first three edges after
the fall of rst_n completes its handshake but is dropped uncounted.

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

The views are built by make from a level's final database and are never
committed. There are three levels. ``pri`` is the frozen database that the
last whole sign-off judged, ``pri_eco`` is the ECO after the kit update,
which is the one to integrate at 875 MHz, and ``pri_1000`` is the speed
grade at 1000 MHz (section 12). The table below gives the files that each
level's views are read from.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - ``pri``
     - ``pri_eco``
     - ``pri_1000``
   * - Database
     - ``build/pri/5_3_fill.odb`` and ``.def``
     - ``build/pri_eco/eco_final.odb`` and ``.def``
     - ``build/pri_1000/5_7_eco_fill.odb`` and ``.def``
   * - GDS
     - ``build/pri/6_final.gds``
     - ``build/pri_eco/eco_final.gds``
     - ``build/pri_1000/6_final.gds``
   * - Netlist
     - ``build/pri/5_3_fill.v``
     - ``build/pri_eco/eco_final.v``
     - ``build/pri_1000/5_7_eco_fill.v``
   * - Extraction rules
     - The kit's ``rcx_patterns.rules``
     - ``build/kit/rcx_patterns.rules``
     - ``build/kit/rcx_patterns.rules``
   * - Via resistances
     - The kit's ``setRC.tcl``
     - ``build/kit/setRC.tcl``, whose via values are the kit's
     - ``build/kit/setRC.tcl``
   * - Mode files
     - ``constraints/pri_func.sdc``, ``pri_shift.sdc``
     - as ``pri``
     - ``constraints/pri_1000_func.sdc``, ``pri_1000_shift.sdc``

8.1 Rebuilding the views
------------------------

One variable selects the level. The views are written to
``build/views/LEVEL`` unless ``VIEWS_DIR`` names another folder, and the
check compares them with the whole sign-off in ``build/signoff/LEVEL``,
where ``make signoff`` writes it, unless ``VIEWS_SIGNOFF`` names another::

    make views VIEWS_LEVEL=pri_eco
    make views-check VIEWS_LEVEL=pri_eco

The level folders ``build/pri`` and ``build/pri_eco`` belong to the layout
flow and the ECO, so the views never write there. The rules name the
level's files by their absolute paths, which no rule of the flow builds, so
making the views never reruns or restamps a layout stage. The layout tool
reads the database once for the abstract, the netlists and the supply pins
(``flow/7_1_views.tcl``) and once for the pin order. One OpenROAD session
extracts the final DEF (``flow/7_0_extract.tcl``). Every timing session
runs in OpenROAD with one corner loaded: one a mode and corner for the
constraints (``flow/7_2_sdc.tcl``), which in the functional mode also
writes every port's times as sign-off takes them, and one a corner for the
writer's timing model (``flow/7_3_liberty.tcl``). ``scripts/model_margins.py``
then writes each corner's late and early models (section 8.3).
``MANIFEST`` in the views folder gives the level, the commit and the
SHA-256 of every source and view.

8.2 Contents
------------

The table below lists the views of one level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gds/pri.gds``
     - Copy of the level's merged stream, with the SRAM macros as their LEF
       views
   * - ``lef/pri.lef``
     - Abstract with the 260.496 x 187.920 um outline (269.568 x 194.400 um
       for ``pri_1000``), every signal pin on its layer and rectangle (M5 on
       the north and south edges, M4 on the east edge), VDD and VSS as 12 M9
       straps each (13 each for ``pri_1000``), and blockages over the whole
       outline on M1 to M8
   * - ``lib/pri_{SS,TT,FF}.lib``
     - Late timing models in the functional mode (section 8.3)
   * - ``lib/pri_{SS,TT,FF}_early.lib``
     - Early timing models in the functional mode, for hold (section 8.3)
   * - ``netlist/pri.v``
     - Final netlist without fillers and taps
   * - ``netlist/pri_physical.v``
     - Final netlist with the fillers and taps and every VDD and VSS
       connection
   * - ``spef/pri_{SS,TT,FF}.spef``
     - Extracted parasitics, one file a corner
   * - ``sdc/pri_{func,shift}_{SS,TT,FF}.sdc``
     - Stand-alone constraints, one file a mode and corner (section 8.4)
   * - ``pins/pri_pins.tsv``
     - Pin order (section 8.5)

The layout tool's abstract already carries the M9 supply straps. The views
script keeps its blockages on the routing layers only, so the implant layers
and M9 are dropped, and it compares each supply strap with the database.
M8 stays blocked because it carries the block's power mesh.

Each level is extracted once from its final DEF with its own rules (the
kit's for ``pri``, the kit update's for ``pri_eco`` and ``pri_1000``), and
the three SPEF files hold that one extraction, each read with its corner's
libraries. The technology LEF gives the cut layers no resistance, so the session first puts
the via resistances of the kit's RC script on them (17.2 ohm on V1 to V3,
11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7, 6.3 ohm on V8). The parasitics
that the layout flow and the ECO write for their own timing leave every via
at zero ohms, so they are not handed off. The hand-off SPEF of each level
equals the parasitics that sign-off extracted from the same database, apart
from the date in the header, as release 2.1's views show (runs/, Release
2.1). The models of ``pri_eco`` and ``pri_1000`` are thus written at the
updated RC.

The hand-off GDS equals the level's file, and the views check compares its
SHA-256 with the stream that the level's whole sign-off judged.

8.3 Timing models
-----------------

Each level has two models a corner. ``lib/pri_CORNER.lib`` is the late
model and ``lib/pri_CORNER_early.lib`` the early one. Both hold a scalar
setup and hold time of each input against its clock, which are the same in
the two files, and a clock-to-output table of each output against load,
which is the late value in the first file and the early value in the
second. Every time is sign-off's own figure for that port, edge and check
at that corner, taken at the block's pins. The external drivers, the data
port's driving cell and the clock port's, are left out, because the chip
times its own. The models therefore hold the block's derates but not its
clock uncertainty, which the chip applies as its own, and the chip must
apply no derate to their arcs.

The chip reads the late model as the corner's maximum library and the early
model as its minimum library, for example with ``read_liberty -max`` and
``read_liberty -min`` in OpenSTA. Setup at the block's inputs and at the
chip's registers behind its outputs then takes the late model, and hold
takes the early one. A chip tool that reads one library a corner must take
the late model for setup and the early model for hold, in two runs. The
chip's own derates must stay off the block's cell, for example with
``set_timing_derate -cell_delay`` and ``-cell_check`` of 1.0 on ``pri``
after the global ones. The chip times the wires and drivers up to the
block's pins with its own derates and uncertainty, as for any other path.

8.3.1 How the models are written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes a first model in a session that holds one
corner only (``flow/7_3_liberty.tcl``), from a copy of the functional
mode's stand-alone constraints in which each port's driving cell is
replaced by its early and late transitions at the port. This writer sets
the constraints' derates aside. It also times each input from an ideal ramp
at the pin, so a long port net gets a wire delay and a slew at its first
load that sign-off's driven net does not have. Nearly all its arcs
therefore lie below sign-off's. The file ``reports/margins_CORNER.tsv`` in
the views folder gives each arc's first value beside sign-off's figure and
the value written.

The functional constraint session of each corner (``flow/7_2_sdc.tcl``)
times the level as sign-off does, with the derates and driving cells, and
writes each port's worst slack and arrival by edge and check to
``work/port_times_func_CORNER.tsv``. An input's times are read at its loads,
past the driving cell, because the timer adds the driver's delay on the
wires to them. The wire delay that follows the driver on the most loaded
inputs was not measured in release 2.1. The clock ports' arrivals are read
at their loads too. ``scripts/model_margins.py`` then writes the two models
from the first one. The table below gives sign-off's figure that each arc
takes, in ps from the clock pin's edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Arc
     - Sign-off's figure
   * - Input setup
     - Period less setup uncertainty, plus the clock's early arrival at the
       clock port's loads, less the least required time at the input's loads
   * - Input hold
     - Greatest required time at the input's loads, less hold uncertainty
       and the clock's late arrival
   * - Clock to output, late
     - Late arrival at the output less the clock's late arrival, at the
       output's 4 fF set_load
   * - Clock to output, early
     - Early arrival at the output less the clock's early arrival, at the
       4 fF set_load

An arc whose first value lies above sign-off's figure keeps its value.
The writer indexes an output's tables by the driving cell's whole load,
the block's own output net included, and gives the pin that net's
capacitance. In release 2.1's views the largest output net is that of
``scan_out[13]`` of ``pri_eco`` at 33.9 fF (runs/, Release 2.1). OpenSTA
adds a pin's capacitance to the load, and a tool that does not would read
such a table at too small a load. Each output table is therefore read
again at every index plus the pin's own load, and the output pins carry no
capacitance, so that every tool reads the tables at the chip's load alone. A clock-to-output table is then moved as a whole to
sign-off's figure at 4 fF, so its slope against load stays the driving
cell's, and a chip load above 4 fF adds that slope. Every figure is
rounded to 0.01 ps away from sign-off's side.

The models hold no arc for 120 ports: 63 outputs that are constant and 56
inputs that are never read (both listed in the sign-off configuration), and
``scan_en``, which the functional mode holds at 0. ``rst_n`` keeps the
writer's setup arc against ``clk``, which the chip must not use. It keeps
the mode files' bound on ``rst_n`` instead, one ``clk`` period with the
clock latency ignored and no hold check.

8.3.2 Models against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views check compares every arc with sign-off's figure for that port,
computed from the worst slack of the level's whole sign-off (section 8.6).
Sign-off's table keeps one path an endpoint. For a port whose worst
endpoint lists another start there, such as ``hrst_n``, the table's slack
lies above the port's own worst, and the model, which takes the session's
worst, lies above the figure. The largest such difference is 354.33 ps, on
the setup of ``ahb_haddr[11]`` of ``pri_eco`` at SS. The table below gives
the model minus sign-off's figure, in ps, as the smallest and largest over
the ports. For the early clock-to-output it gives sign-off's figure minus
the model. The figures come from release 2.1's views checks (runs/,
Release 2.1). A 0.00 stands for differences of under 0.001 ps below the
figure, within the 1 fs step of sign-off's table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Clock to output
     - Early clock to output
   * - ``pri``
     - SS
     - 0.00 to +200.71
     - 0.00 to +1.26
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri``
     - TT
     - 0.00 to +130.10
     - 0.00 to +3.70
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri``
     - FF
     - 0.00 to +94.30
     - 0.00 to +23.42
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_eco``
     - SS
     - 0.00 to +354.33
     - 0.00 to +24.98
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_eco``
     - TT
     - 0.00 to +243.78
     - 0.00 to +17.72
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_eco``
     - FF
     - 0.00 to +110.11
     - 0.00 to +15.79
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_1000``
     - SS
     - 0.00 to +330.63
     - 0.00 to +6.12
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_1000``
     - TT
     - 0.00 to +297.51
     - 0.00 to +12.91
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_1000``
     - FF
     - 0.00 to +227.62
     - 0.00 to +12.79
     - 0.00 to +0.01
     - 0.00 to +0.01

8.4 Stand-alone constraints
---------------------------

The mode files source the sign-off command's SDC procedures. Once the clock tree is
built, these procedures name the register whose clock arrival is nearest the mean
of its clock, and every budgeted input and output delay counts from that
register's clock pin (``-reference_pin``). The hand-off files read the real
mode file in a session with the level's netlist, one corner's parasitics and
libraries and ``::clock_tree_built`` set, and write it out again with
``write_sdc``. Clocks, uncertainty, derates, drivers, loads and exceptions
are written as read, both clocks are propagated, and the unread inputs keep
their delays against the clock alone. The functional files differ from the
mode file in the resolved reference registers only. The shift files also
move the case analysis of ``scan_en`` off the clock gates (section 8.4.1).

The table below gives the registers that were resolved for each level in
release 2.1's views (runs/, Release 2.1). Both modes name the same register
at each corner, and each is the register that sign-off's own modes name, as
the hand-off parasitics equal sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Level
     - Corner
     - Clock
     - Reference register
   * - ``pri``
     - SS
     - clk
     - ``g_cluster[1].u_streams.g_context[0].head_page_q[26]$_DFF_P_``
   * - ``pri``
     - SS
     - hclk
     - ``u_csr.mirror_status[1]$_SDFF_PP0_``
   * - ``pri``
     - TT
     - clk
     - ``g_cluster[0].u_sequencer.g_queue[0].data_q[143]$_DFF_P_``
   * - ``pri``
     - TT
     - hclk
     - ``u_csr.ahb_hrdata[26]$_SDFFE_PP0P_``
   * - ``pri``
     - FF
     - clk
     - ``g_cluster[1].u_sequencer.g_queue[1].data_q[105]$_DFF_P_``
   * - ``pri``
     - FF
     - hclk
     - ``u_csr.prg_data[11]$_SDFF_PP0_``
   * - ``pri_eco``
     - SS
     - clk
     - ``u_group.busy_q[57]$_SDFFE_PP0P_``
   * - ``pri_eco``
     - SS
     - hclk
     - ``u_csr.mirror_status[20]$_SDFF_PP0_``
   * - ``pri_eco``
     - TT
     - clk
     - ``g_cluster[1].u_streams.g_context[15].head_tag_q[1]$_DFF_P_``
   * - ``pri_eco``
     - TT
     - hclk
     - ``u_csr.u_mirror_nack_sync.stage1$_DFF_P_``
   * - ``pri_eco``
     - FF
     - clk
     - ``u_coalesce.g_entry[23].key_q[43]$_DFF_P_``
   * - ``pri_eco``
     - FF
     - hclk
     - ``u_csr.mirror_status[7]$_SDFF_PP0_``
   * - ``pri_1000``
     - SS
     - clk
     - ``g_cluster[2].u_streams.g_context[2].head_page_q[24]$_DFF_P_``
   * - ``pri_1000``
     - SS
     - hclk
     - ``u_csr.write_cancelled$_SDFF_PP0_``
   * - ``pri_1000``
     - TT
     - clk
     - ``g_cluster[0].g_pair[0].u_queue.free_count_q[2]$_SDFFE_PP0P_``
   * - ``pri_1000``
     - TT
     - hclk
     - ``u_csr.prg_data[7]$_SDFF_PP0_``
   * - ``pri_1000``
     - FF
     - clk
     - ``u_request.g_entry[1].payload_q[20]$_DFF_P_``
   * - ``pri_1000``
     - FF
     - hclk
     - ``u_csr.ahb_hrdata[9]$_SDFFE_PP0P_``

The register differs with corner and level, so there is one file for each
mode and corner. A delay counted from the clock's ideal edge instead is the
budget plus the register's clock arrival. For the setup of a cluster input
of ``pri_eco`` at SS this is 460 + 291.2 = 751.2 ps, with the register's
late arrival from the functional session of release 2.1's views (runs/,
Release 2.1).

8.4.1 Shift mode
~~~~~~~~~~~~~~~~

The shift mode holds ``scan_en`` at 1 on its port, which reaches the SE pins
of the 24,362 scan flops and the test enables (SE) of the 247 clock gates
through a tree of buffers and inverter pairs. OpenSTA passes no clock edge
through an integrated clock gate whose enable or test enable is held at 1,
so in a fresh session with the mode file as written the endpoints behind
the gates are unclocked and ``check_setup`` fails. Sign-off times them. The
session that writes the shift files therefore replaces the port's case
analysis while the mode file is read, as the table below shows. The mode
file itself is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Mode file
     - Hand-off shift file
   * - ``scan_en`` held at 1
     - On the port
     - On the SE pin of each scan flop (24,362 ``set_case_analysis`` lines)
   * - Clock gates' SE pins
     - 1, through the tree
     - Not held. Their setup and hold checks are disabled
       (``set_disable_timing -from CLK -to SE``, 247 gates)
   * - ``scan_en`` input delay
     - None, as the port is constant
     - 0 ps against clk
   * - Reference registers
     - Chosen with the gated registers unclocked
     - Chosen with every register clocked

Each scan flop still sees ``scan_en`` at 1, so every shift path from one
flop's QN to the next flop's SI is timed as at sign-off, and the clock
reaches the registers behind each gate through it. The gates' SE checks are
disabled because the constant disables them at sign-off. The input delay
lets ``check_setup`` count the port, and it starts no timed path, because
every load of the port is either held or has its check disabled. Because
the replacement is made before those procedures run, the shift files name the
functional mode's reference registers, whereas the mode file as written
would choose them among the ungated registers alone. The functional files need no replacement, because
``scan_en`` at 0 leaves the gates to their functional enable.
``make views-sdc-check-bad-shift`` puts the case analysis back on the port
of a copy of the SS file, and the fresh session then reports unconstrained
endpoints and fails. In release 2.1 it reported 27,175 of them on ``pri``,
24,599 on ``pri_eco`` and 27,107 on ``pri_1000`` (runs/, Release 2.1).

8.4.2 Timing in a fresh session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each file is read in a fresh session with the netlist and the parasitics
alone. ``check_setup`` is clean in both modes at every corner on the three
levels. The table below gives the worst slacks in ps, from release 2.1's
views checks (runs/, Release 2.1). Each equals the worst slack of the
level's whole sign-off within 0.1 ps, against the check's tolerance of
10 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 19 19 21 19

   * - Level
     - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``pri``
     - SS
     - 95.4
     - 19.6
     - 5,618.7
     - 19.6
   * - ``pri``
     - TT
     - 212.4
     - 11.0
     - 5,728.8
     - 11.0
   * - ``pri``
     - FF
     - 275.1
     - 2.0
     - 5,793.4
     - 2.0
   * - ``pri_eco``
     - SS
     - 7.7
     - 33.0
     - 5,601.4
     - 33.0
   * - ``pri_eco``
     - TT
     - 179.7
     - 16.8
     - 5,719.4
     - 16.8
   * - ``pri_eco``
     - FF
     - 243.0
     - 3.2
     - 5,784.8
     - 3.2
   * - ``pri_1000``
     - SS
     - 47.5
     - 32.8
     - 5,677.1
     - 32.8
   * - ``pri_1000``
     - TT
     - 130.7
     - 22.3
     - 5,767.5
     - 22.3
   * - ``pri_1000``
     - FF
     - 173.6
     - 12.9
     - 5,815.9
     - 12.9

The views check also compares the slack at the SI pin of every scan flop
with sign-off's slack at the same pin. A shift path between two registers
may differ by 3% of its data arrival or by 10 ps if that is more, and a
path from a scan input by 10 ps. At all 24,362 SI pins, and at the other
endpoints, which are compared but not judged, the fresh session's setup and
hold slacks lie within 0.1 ps of sign-off's at every corner on the three
levels (runs/, Release 2.1).

8.5 Pin order file
------------------

``scripts/write_pin_order.tcl`` writes the pin order from the final database.
Its header gives the die and core boxes, and each line one pin shape with
the columns below. Pins are numbered from west to east on the north and
south edges and from south to north on the east edge. The supply straps are
listed as area pins from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``edge``
     - ``north``, ``east``, ``south``, ``west`` or ``area``
   * - ``order``
     - Position along the edge, from 1
   * - ``pin``
     - Port name
   * - ``layer``
     - Metal layer of the shape
   * - ``x``, ``y``
     - Centre of the shape, in um
   * - ``x_min`` to ``y_max``
     - Rectangle of the shape, in um

``make pin-order-check`` runs the floorplan's pin script with its layout
commands recorded and requires the same pins on each edge, in the same order
and on the same layers. In release 2.1's views checks (runs/, Release 2.1)
the 1,553 signal pins of each of the three levels agree, 1,232 on the north
edge, 196 on the east edge and 125 on the south edge.

``make pin-order-compare`` compares two pin files pin by pin, rectangles
included, by default the two levels' files in ``build/views``, and is the
check that the ECO keeps the frozen level's pins. In release 2.1 the ECO
level's file holds the same 1,577 pin shapes as the frozen level's, the 24
supply straps included, and differs from it only in the name of the
database on its first line (runs/, Release 2.1).

``make pin-order-compare-grade`` compares ``pri``'s file with
``pri_1000``'s by edge, order, pin and layer. It leaves out the outline, the
rectangles and the supply straps, because the grade's wider die carries 26
straps. In release 2.1 the grade's 1,553 signal pins agree with ``pri``'s
(runs/, Release 2.1).

8.6 Checks
----------

``make views-check`` reads the views back. The LEF's signal pins, the
netlists' ports, the models' pins and the RTL's ports must be the same 1,553
ports with the same directions, and every switching port must have an arc.
Every arc of both models must lie at or past sign-off's figure for its
port, edge and check (section 8.3), beyond the 1 fs step of sign-off's
table, and an arc more than 1 ps past it is counted as margin given away,
which fails nothing. The functional session's clock arrivals must equal the
clock drivers of sign-off's path reports within half their 0.1 ps step, and
its slack of each port must not lie above sign-off's by more than 0.01 ps.
The check also compares the LEF with the database, the netlist without
physical cells with the level's netlist, the GDS with the level's and with
the one sign-off judged, and it judges the fresh sessions of section 8.4.
The items that compare with sign-off need the level's whole sign-off. Where
it is missing, each of them fails as not run and the others are still
judged.

The table below gives the verdicts of release 2.1's views checks (runs/,
Release 2.1). Each level's views were built with ``make views`` from the
layouts that commit e7fa08f builds and checked with ``make views-check`` at
that commit, against the level's whole sign-off of release 2.1. The last
column names the ports whose session slack lies more than 0.01 ps below
sign-off's table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - Passed
     - Failed
     - Ports whose session slack lies below sign-off's table
   * - ``pri``
     - 66
     - 0
     - ``ahb_haddr[3]``, ``hrst_n``, ``ahb_hwdata[0]`` and ``ahb_haddr[0]``
       setup and ``pcie_rsp_valid`` hold at every corner, ``hrst_n`` hold
       at TT and FF, ``ahb_hsize[1]`` hold at TT
   * - ``pri_eco``
     - 66
     - 0
     - ``ahb_haddr[3]``, ``ahb_haddr[7]``, ``hrst_n``, ``ahb_hwdata[0]`` and
       ``ahb_haddr[0]`` setup and ``pcie_rsp_valid`` and ``hrst_n`` hold at
       every corner, ``ahb_haddr[11]`` setup at SS and TT, ``flt3_valid``
       setup at SS, ``ahb_hsel`` setup at FF
   * - ``pri_1000``
     - 66
     - 0
     - ``ahb_haddr[11]`` and ``hrst_n`` setup and ``hrst_n`` hold at every
       corner, ``ahb_hready`` setup and ``pcie_rsp_valid`` and
       ``ahb_hsize[1]`` hold at TT and FF, ``flt0_valid`` setup at SS

The functional session's clock arrivals equal the clock drivers of
sign-off's path reports within their 0.1 ps step at every corner on the
three levels, and every other port slack of the session equals sign-off's
within 0.01 ps. Every model arc lies at or past its figure, the smallest
difference being 0.0006 ps below it, within the 1 fs step of sign-off's
table. The stand-alone SDC and SPEF give sign-off's worst slacks and SI-pin
slacks within 0.1 ps. The pin order files of ``pri`` and ``pri_eco`` hold
the same pin shapes (``make pin-order-compare``), and ``pri_1000``'s holds
the same signal pins on the same edges, in the same order and on the same
layers (``make pin-order-compare-grade``).

Each check is seen to fail on a bad input from ``tests/cases``, as the table
below shows. In release 2.1 every bad input was run on the views of the
three levels and each check failed as required (runs/, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Bad input
   * - ``views-check-bad``
     - LEF copy with ``flt2_data[17]`` renamed
   * - ``views-check-bad-model``
     - Models whose FF files, late and early, hold the SS models, which must
       fail the FF early clock-to-output
   * - ``views-check-bad-hold``
     - Models with both SS hold times of ``flt1_data[96]`` lowered by 5 ps,
       which must fail the SS hold times on that port alone
   * - ``views-check-bad-shift``
     - Shift-mode slacks at SS with one SI pin's setup slack 50 ps higher
       and another SI pin's hold slack untimed
   * - ``views-sdc-check-bad``
     - Functional SDC without the input delays of ``pcie_rsp_valid``
   * - ``views-sdc-check-bad-shift``
     - Shift SDC at SS with ``scan_en`` held at its port
   * - ``pin-order-check-bad``, ``pin-order-compare-bad``,
       ``pin-order-compare-grade-bad``
     - Pin file with ``rpl1_data[5]`` and ``rpl1_data[6]`` swapped

9 Kit update
============

The kit update bans every cell below x1 and every SLVT sequential cell, and
raises the wire capacitance of M1 to M7 by 12%. A chip built with the
updated kit takes ``pri_eco``, the ECO on the frozen database. ``pri`` serves
only a chip that still uses the installed kit. Both levels have the same
outline, macros, pins, pin shapes and pin order (``pri_eco`` sign-off's
frozen check and ``make eco-macros``), the same function (its equivalence
check against the frozen synthesized netlist) and the same constraints, so
the chip's floorplan, wiring to the block and SDC do not change with the
update. ``pri_eco`` holds no banned instance (``make eco-banned``).

9.1 Results at both RC sets
---------------------------

The table below gives both databases of release 2.1 at both RC sets. Each
column comes from the run named in its last row (runs/, Release 2.1,
section 8). Setup and hold are in ps. The SRAM paths and the IR drop rest
on the macros' typical-only views and on their power from the
specification, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen, installed RC
     - Frozen, updated RC
     - ECO, updated RC
     - ECO, installed RC
   * - Setup func SS / FF
     - +95.4 / +275.1
     - +87.5 / +272.3
     - +7.8 / +243.0
     - +26.8 / +246.5
   * - Hold func SS / FF
     - +19.6 / +2.0
     - +23.9 / +5.9
     - +33.0 / +3.2
     - +25.6 / +2.4
   * - Setup shift SS / FF
     - +5618.7 / +5793.4
     - +5596.0 / +5784.2
     - +5601.4 / +5784.8
     - +5621.5 / +5794.6
   * - Hold shift SS / FF
     - +19.6 / +2.0
     - +23.9 / +5.9
     - +33.0 / +3.2
     - +25.6 / +2.4
   * - clk insertion, skew (SS)
     - 277.5, 36.6
     - 288.1, 37.9
     - 291.2, 41.4
     - 279.8, 39.4
   * - Static IR drop VDD / VSS
     - 1.40% / 1.42%
     - 1.41% / 1.42%
     - 1.42% / 1.44%
     - 1.42% / 1.43%
   * - Run
     - recorded whole sign-off of ``pri``
     - ``signoff run signoff/pri.toml -D rcx=... --only slack,power,ir``
     - recorded whole sign-off of ``pri_eco``
     - ``signoff run signoff/pri_eco.toml -D rcx=... --only
       slack,power,ir``

The two partial runs checked slack, power and ir only, and each passed
them. clk insertion and skew come from the project's clock report on the
ECO's extraction with the via resistances, at each RC set (``make
eco-rc-table``).

9.2 Clock latency to the port registers
---------------------------------------

The port budgets count from the mean clock arrival at the block's
registers. The table below gives the arrival that sign-off counts from at
each corner, in the recorded whole sign-offs of release 2.1 (runs/,
Release 2.1), from the block's clock pin. The chip's tree should deliver
each clock to the block's neighbours this much after it reaches the
block's pin.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - clk SS
     - clk TT
     - clk FF
     - hclk SS
     - hclk TT
     - hclk FF
   * - ``pri``
     - 259.6 ps
     - 201.9 ps
     - 171.1 ps
     - 125.2 ps
     - 96.8 ps
     - 81.7 ps
   * - ``pri_eco``
     - 270.3 ps
     - 209.8 ps
     - 177.5 ps
     - 129.5 ps
     - 99.8 ps
     - 84.0 ps
   * - ``pri_1000``
     - 297.5 ps
     - 232.3 ps
     - 197.6 ps
     - 208.5 ps
     - 161.9 ps
     - 137.2 ps

9.3 IR drop share
-----------------

The static IR limit is 3% of the supply on each rail, and the chip's grid
and the block's own grid share it, since their drops add. Sign-off feeds
each rail over the whole length of its M9 straps, so the block's figure is
its drop from the M9 pins to the cells. The table below gives the share
that the block uses at SS and the part that is left to the chip's grid up
to the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Rail
     - Block's drop
     - Left to the chip's grid
   * - ``pri``
     - VDD
     - 1.40% (8.8 mV)
     - 1.60% (10.1 mV)
   * - ``pri``
     - VSS
     - 1.42% (8.9 mV)
     - 1.58% (10.0 mV)
   * - ``pri_eco``
     - VDD
     - 1.42% (8.9 mV)
     - 1.58% (10.0 mV)
   * - ``pri_eco``
     - VSS
     - 1.44% (9.0 mV)
     - 1.56% (9.9 mV)
   * - ``pri_1000``
     - VDD
     - 1.49% (9.4 mV)
     - 1.51% (9.5 mV)
   * - ``pri_1000``
     - VSS
     - 1.57% (9.9 mV)
     - 1.43% (9.0 mV)

The figures come from the recorded whole sign-offs of release 2.1, with
the power of the sustained workload, and rest on the SRAM power of the
specification (scaled to 1000 MHz for ``pri_1000``), so they are
estimates. The chip's grid analysis must include the block's M9 straps
from its own connections to them, because the block's figure assumes that
every point of a strap is at the supply. M9 is thin in this kit, so the
drop along a strap between two chip connections can be a large part of the
remainder, and the chip should connect to each strap at several points
along its length (183.6 um on ``pri`` and ``pri_eco``, 190.1 um on
``pri_1000``).

10 Reset and scan connections
=============================

The table below gives how the chip connects the reset and test ports.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Connection
   * - ``rst_n``
     - The clk domain's reset, asynchronous, synchronized inside the block
       by two stages. Timed against ``clk`` by a bound of one period only
   * - ``hrst_n``
     - The AHB-Lite reset, synchronous to ``hclk`` at the block's pin
   * - ``scan_en``
     - Shared by all 17 chains and the clock gates' test enables. Held at 0
       in functional operation
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - Chain k from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 on
       ``clk``, chain 16 on ``hclk``. Each chain inverts its data

During shift both clocks run at 100 MHz with ``scan_en`` at 1, and no
chain crosses between the two clock domains.

11 Known limits
===============

The list below gives what the results rest on and what sign-off left out.

* The replay throughput is missed under sustained traffic at every level.
  With the traffic on one engine pair of each cluster the block replays
  1,750.2 M descriptors/s at 875 MHz (2,000 at 1000 MHz), and 3,483.5
  (3,981.8) with the traffic spread over the four engines, against 3,500
  (4,000). Each engine pair's replay SRAM is single-port and every replayed
  descriptor costs a write and a read of it. The chip must expect one
  replay every two cycles from an engine pair under sustained faults.
  Queues filled beforehand drain at one descriptor a cycle a cluster.
* The SRAM macros have typical-only timing views. Their paths are timed at
  every corner on that view with a 10% cell-delay derate, so the SRAM path
  slacks are estimates.
* The SRAM power is the specification's 4 mW for each 256x128 macro and
  2 mW for the 256x64 macro, so the power and IR figures are estimates.
* The DRC deck judges a sample of the die's windows, not all of them.
* The kit has no LVS deck. The lvs check traces the layout's connectivity
  against the netlist.
* Equivalence is proved with ``scan_en`` at 0, so the scan muxes are
  checked by the scan shift simulation of every chain, not by the proof.
* The timing models hold sign-off's port times, derates included, in the
  functional mode only. The shift mode is timed from the stand-alone shift
  constraints with the netlist and parasitics. ``rst_n`` keeps the model
  writer's setup arc, which the chip must replace by the mode files' bound
  (section 8.3).
* The clock-to-output tables equal sign-off at the 4 fF set_load. At other
  loads they follow the writer's driving-cell tables, which were not
  compared with sign-off.
* The models leave out the external drivers. Sign-off timed a BUFx2 at
  each input into the block's extracted port net, while the chip times its
  own driver into the pin's capacitance and its own wire. On a long port
  net (up to 11.7 fF on ``scan_in[13]``) the two driver delays can differ,
  and the difference was not measured, so it is the chip's to judge at the
  inputs' hold.
* ``pri_eco`` adds and resizes 14.12% of the frozen database's logic
  instances, against the specification's 5%. The cells that replace the
  banned functions alone add 12.03%, so the design is not signed off on
  that item.
* ``pri_eco``'s hold repair aims 5 ps past the FF hold limit on its
  extraction (a 4 ps margin and 1 ps for the difference to sign-off), and
  its worst FF hold at sign-off is +3.2 ps, after the reroute of the
  repair (+2.0 ps on the frozen database). Its hold buffers are single
  BUFx2, with hold repaired only where an endpoint missed. At the installed RC its worst FF hold is
  +2.4 ps.
* ``pri_1000``'s SRAM power (4.6 and 2.3 mW a macro) is the
  specification's 875 MHz figure scaled to 1000 MHz, and its SRAM paths
  rest on the same typical-only views, so its power, IR drop and SRAM path
  slacks are estimates too. Its DRC deck ran on 108 of its 540 windows.
* ``pri_1000``'s last violations are fixed by a scripted ECO stage on its
  routed layout: hold repaired on the extracted parasitics, scan_en
  repeaters resized where they miss the slew limit there, and one M7 fault
  on the clk trunk rerouted. The stage's repair session picks the input
  budgets' reference register before reading the parasitics, which read FF
  hold about 5.7 ps worse than sign-off on release 2.0's grade, on the
  safe side (runs/, Release 2.0, section 5).
* No chip-level timing run with any level's models was made.

12 Speed grade pri_1000
=======================

``pri_1000`` is the block for a chip whose clk runs at 1000 MHz (the 8.0
Gb/s HBM3 part). It has ``pri``'s function, ports, registers, reset and
software rules, scan and constraints apart from the clk period, and it is
built on the updated kit of section 9 from its first synthesis, so it
holds no banned instance (``make grade-banned``). This section gives what
differs for the chip; everything else above holds for it as written. Its
figures come from the recorded whole sign-offs of release 2.1 and the
project's clock report (runs/, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``pri`` and ``pri_eco``
     - ``pri_1000``
   * - clk
     - 875 MHz (1142.8 ps)
     - 1000 MHz (1000 ps); hclk 250 MHz and shift 100 MHz unchanged
   * - Port budgets
     - 460 ps cluster, 630 ps message, 1.8 ns AHB-Lite
     - the same; the chip keeps its neighbors' clock-to-output and wire
       within them at 1000 MHz
   * - Kit
     - installed (``pri``), updated by ECO (``pri_eco``)
     - updated, from synthesis on
   * - Die
     - 260.496 by 187.920 um
     - 269.568 by 194.400 um (52,404.0 um2)
   * - Pins
     - section 4; pin order file
     - the same edges, order and layers, spread along the grade's longer
       edges, so every pin's coordinate differs; take them from the
       grade's pin order file (``make pin-order-compare-grade`` checks the
       order against ``pri``'s)
   * - clk insertion, skew
     - 277.5 / 291.2 ps, 36.6 / 41.4 ps
     - 318.5 ps, 36.3 ps (``make grade-clock-report``)
   * - Replay throughput, sustained
     - 1,750.2 M descriptors/s (one engine pair a cluster), 3,483.5 (four
       engines)
     - 2,000 and 3,981.8 M descriptors/s
   * - Power (sustained workload)
     - 74.8 / 77.7 mW
     - 87.9 mW, of which the SRAMs 64.5 mW
   * - SRAM power for IR
     - 4 and 2 mW a macro
     - 4.6 and 2.3 mW a macro (scaled to 1000 MHz)
   * - IR drop at SS
     - 1.40% / 1.42% VDD, 1.42% / 1.44% VSS
     - 1.49% VDD, 1.57% VSS (estimate)
   * - Hold margin at FF
     - +2.0 / +3.2 ps
     - +12.9 ps

The grade's hand-off views are built and checked as those of the other
levels (section 8), from its final database, the scripted ECO stage's::

    make views VIEWS_LEVEL=pri_1000
    make views-check VIEWS_LEVEL=pri_1000

They read ``build/pri_1000/5_7_eco_fill.odb`` and ``.def``,
``build/pri_1000/6_final.gds`` and ``build/pri_1000/5_7_eco_fill.v``,
extract with ``build/kit/rcx_patterns.rules`` and the via resistances of
``build/kit/setRC.tcl``, and take the grade's mode files
(``constraints/pri_1000_func.sdc`` and ``pri_1000_shift.sdc``). The timing
models are written as in section 8.3: every arc at or past sign-off's
figure for its port at 1000 MHz, in the functional mode only. A chip that
takes ``pri_1000`` takes its views and its die and pin coordinates, not
``pri``'s; the three levels' LEF macros are all named ``pri``.
