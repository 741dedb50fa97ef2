..
   ---------------------------------------------------------------------------
   specification.rst   Waddington-PRI block specification
   ---------------------------------------------------------------------------

============================
Waddington-PRI Specification
============================

1 Design
========

Waddington-PRI is the page-request interface and PRG response tracker of the
accelerator's PCIe endpoint. Sixteen DMA engines in four clusters report
translation faults on four fault ports. The block coalesces the faults by PASID
and page, sends one PCIe Page Request for each open page request group (PRG),
and holds the stalled descriptors in eight replay SRAMs. When the PRG Response
arrives, the descriptors of the group are returned in their original order on
the four replay ports, flagged as error completions when the response reports
a failure.

The block is one flat level named ``pri`` in ASAP7, with about 91,000
synthesized cells and nine SRAM macros. It runs at 875 MHz on ``clk``, with
an AHB-Lite register file on ``hclk``. It is closed flat and then revised by
an ECO for the kit update. Ports, words, registers and their rules are given in
the Waddington-PRI Interface.

1.1 Units
---------

The block contains the units below, one module per file. SRAMs, clock gates
and synchronizers are used only through the wrappers ``pri_sram_256x128``,
``pri_sram_256x64``, ``pri_clock_gate``, ``pri_sync`` and ``pri_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - pri_intake
     - 4
     - Fault port register, 4-entry intake FIFO, F4 result register
   * - pri_coalesce
     - 1
     - Coalescing entries, four lookups a cycle, resolve queues, allocation,
       response match
   * - pri_group
     - 1
     - PRG index allocation and the PRG table SRAM
   * - pri_request
     - 1
     - Page Request formatting and a 4-entry output FIFO
   * - pri_tracker
     - 1
     - PRG Response register, unexpected count, release broadcast
   * - pri_stream_table
     - 4
     - 16 stream contexts per cluster (4 engines by 4 streams)
   * - pri_replay_queue
     - 8
     - One 256x128 SRAM per engine pair, free slot map, write port
   * - pri_sequencer
     - 4
     - Two walkers per cluster, SRAM reads, replay merge, replay port
   * - pri_csr
     - 1
     - AHB-Lite slave, register file, clock-domain crossings, reset synchronizer

The number of coalescing entries is the parameter ``COALESCE_ENTRIES``. The
plan set it at 32, to be moved between 24 and 40 after the first synthesis
so that the block comes nearest to 50,000 instances. Trial synthesis gave
90,912 cells at 24 entries and 102,309 at 40, about 720 cells an entry (run
record Trial synthesis, sizing and placement). No allowed value comes near
50,000, because the stream contexts, coalescing entries and queues hold
about 24,000 registers (24,362 at 24 entries). ``COALESCE_ENTRIES`` is
therefore 24, and the planned size is corrected to about 91,000 synthesized
cells. Nothing is added or removed to move the count. Coalescing capacity
follows ``COALESCE_ENTRIES``. Throughput does not.

2 Fault path
============

2.1 Pipeline
------------

A fault passes five stages. The cycles are counted from the edge E0 at which
the fault is transferred, and cycle k is the clock period that follows edge
E(k-1). The table below gives the stages for a fault that meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 1
     - F0
     - The fault is held in the intake FIFO of its cluster, beside the north
       pins. It is taken into F1 at E1.
   * - 2
     - F1
     - The key register beside the coalescing entries holds {PASID, page}.
       The key is compared with every valid entry and with the allocation
       held in F4. The result, a hit with its entry or a miss, is written
       with the fault into the port's resolve queue at E2.
   * - 3
     - F2, F3
     - The fault is at the head of its resolve queue (F2) and is resolved
       (F3). A hit joins its group and a miss allocates an entry and a PRG
       index. The result is registered into F4 at E3, and the intake FIFO
       releases the fault's entry.
   * - 4
     - F4
     - The cluster writes the descriptor into its engine pair's SRAM and
       updates the stream context. A new group's Page Request word enters
       entry 0 of the request FIFO at E4.
   * - 5
     -
     - pcie_req_valid is 1 at the pin and is first seen at E5.

A fault therefore reaches pcie_req_valid in 5 cycles, one cycle inside the
limit of 6. The measured figure is given in section 9. A fault that waits at
the head of its resolve queue adds the cycles it waits, and a full request
FIFO adds the cycles until pcie_req_ready is seen.

2.2 Compare and resolve queues
------------------------------

Each port has its own comparator and a resolve queue of four entries. The
intake FIFO keeps a fault until it is resolved, so its four entries are the
port's whole in-flight capacity. The resolve queue has the same depth, so F1
never waits for room in it. A fault is compared once, in F1. The queue keeps
the result with the fault until the fault is resolved at its head. A hit
records the entry and its PRG index.

A hit recorded in the cycle in which its entry is freed is recorded as a
miss. This is the only case in which a compare result goes stale, and it
keeps a fault from joining a group whose release has passed or a later group
that reuses the entry.

A parked fault makes no compare and never allocates. It needs only a free
slot in its SRAM, and the stream table places it behind the earlier
descriptors of its stream.

2.3 Allocation
--------------

A miss at the head of its queue is eligible for allocation when its stream
can take a new run and its SRAM has a free slot (section 2.5). Among the
eligible misses the lowest-numbered port allocates. Allocation also needs a
free entry, a prefetched PRG index, a free place in the request FIFO counting
every request in flight, and room in the PRG table's allocation buffer. The
new entry is the lowest-numbered entry that was free in the cycle before. No
allocation is made in the cycle after an allocation, so at most one group is
allocated every other cycle. A miss that does not allocate waits at the head
of its queue without a new compare.

The allocation is registered in F4. In that cycle its key is compared with
every queued miss of every port, and each miss with the same key becomes a
hit on the new entry. The F1 compare of the same cycle sees the new entry
through the F4 register. A queued miss therefore stays a miss until an
allocation of its key converts it, and no key is allocated twice. Faults on
the allocating key that are accepted in the same cycle as the allocating
fault or in the next cycle are converted, and they join about two cycles
after it.

The Page Request asks for the OR of the access types of the allocating fault
and of every fault that the allocation compare converts. The group's first
engine mask and page count cover the same faults.

2.4 Pins and the free rule
--------------------------

A queued hit pins its entry from its compare until its resolve cycle, and a
converted miss pins the new entry from its conversion. An entry is freed in a
cycle in which it has been answered, no queued fault pins it and no fault
joins it. A joining fault is still queued in its resolve cycle, so its own
pin keeps the entry for that cycle. A freed entry gives up its PRG index
(section 4.5).

A response is matched in R0 and marks its entry answered in R1, which is an
F3 cycle like any other, so joins and answers are ordered in one stage. A
fault that joins in the answer cycle still sees the entry open and is
released by the broadcast of the next cycle. A fault that joins later sees
the entry answered and is released at once with its code.

Faults on one page that are accepted in the same or consecutive cycles always
land in one group. The earlier fault pins the entry that the later one is
compared with, or the later fault is converted by the allocation of the
earlier one's key. This holds also when a port is held between acceptance
and resolve. A fault accepted two or more cycles after the group's last
member can find the entry freed and open a new group with its own Page
Request.

Only queued faults pin entries, so at most 16 entries are pinned at any
time. The table has at least 24 entries, so a miss that waits for a free
entry finds one once enough groups have been answered, and a full table
cannot lock.

2.5 Holds
---------

A fault is held at the head of its resolve queue, and the later faults of its
port wait behind it, in two cases. It would start a third run in its stream,
or its SRAM has no free slot after the writes already in flight. A fault
needs a new run when it allocates or joins an answered group, when its
stream holds no run, or when the stream's tail run is released or carries
another tag. A parked fault never needs a new run.

The slot check is exact. A cluster makes at most one SRAM write per cycle, so
the head fault is held only when its SRAM has no free slot beyond the one
that this cycle's F4 write takes. Two engines of a pair at 120 descriptors
each therefore use all 240 free slots of their SRAM.

The cluster reports, for the fault at the head of its intake FIFO, the run
count of the stream, the tag and released flag of its tail run and whether
the SRAM has room. These flags come from cluster registers. The core corrects
them for its own resolve of the previous cycle on the same port. When that
fault belonged to the same engine and stream, its tag and released flag
describe the tail run, and a new run it started is added to the run count.

3 Release path
==============

3.1 Pipeline
------------

The release path has seven stages. Cycles are counted from the edge E0 at
which the PRG Response is transferred. The table below gives the stages for a
group whose first descriptor is at the head of its stream, with an idle
sequencer, no SRAM write in the read cycle and rpl_ready at 1.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 1
     - R0
     - The response register holds the PRG Response. Its index and PASID are
       compared with the open entries.
   * - 2
     - R1
     - In the F3 cycle the entry is marked answered with the response code,
       or the response is counted as unexpected and dropped.
   * - 3
     - R2
     - The release broadcast (tag, code) goes to the four clusters from a
       register. Stream contexts are marked released at E3. The PRG table
       is written in the next cycle (section 4.4).
   * - 4
     - R3
     - A walker selects the released stream and presents its head slot to
       the SRAM, which samples it at E4.
   * - 5
     - R4
     - The SRAM reads the entry. The read register captures it at E5.
   * - 6
     - R5
     - The replay word is merged into the replay output register at E6.
   * - 7
     - R6
     - rpl_valid is 1 at the pin and is first seen at E7.

The first descriptor is replayed 7 cycles after the response, one cycle
inside the limit of 8. The measured figure is given in section 9.

3.2 Release broadcast
---------------------

The broadcast carries a tag and a code. Every stream context whose head run
or tail run is unreleased with that tag marks the run released and keeps the
code. A released run is never matched again, by a broadcast or by the append
rule of section 4.2. The F4 result of the same cycle is compared as well, so
a run that is created in the broadcast cycle is not missed. The engine mask
is not used to filter the compare. The PRG table is never read for a release
decision.

3.3 Walkers and replay
----------------------

Each SRAM has one walker, so a cluster has two. A walker picks a ready stream
of its SRAM in round-robin order. A stream is ready when it has a run, its
head run is released and no walker is reading it. The walker copies the head
slot, the slot after it, and the run's code and page.

A cluster makes at most one SRAM read per cycle. An SRAM that is written in a
cycle is not read in that cycle, and the walkers alternate between the
SRAMs that can be read. A read is issued only when the output queue has room
for it and for every read in flight. Reading a slot returns it to the free
map.

A list is read at one entry per cycle. After slot x(k) is read, the next
address x(k+1) is already known, and x(k+2) arrives in the read data of x(k)
one cycle later. The walk of the head run stops when the next address equals
the boundary, which is the first slot of the tail run when the stream has two
runs and the stream's first preallocated slot otherwise. The walker then
reports the run done. When the stream has an F4 write in that cycle, the
walker waits one cycle. If the new head run is already released, the stream
stays ready.

Read data passes a read register per SRAM, a merge, and a 4-entry output
queue whose entry 0 drives the replay port from registers. The queue absorbs
the reads in flight when rpl_ready falls.

A cluster drains released stored descriptors at one descriptor per cycle with
no bubble. This holds at run ends, at switches between streams and between
the two SRAMs, and with one-descriptor runs. Four clusters at 875 MHz give
3,500 M descriptors/s. Under sustained fault traffic every descriptor also
costs a write of its single-port SRAM, so the rate is lower (section 9).

4 Memories
==========

The memories are the nine macros of the block. The replay SRAMs are
fakeram_256x128 and the PRG table is fakeram_256x64. Both are single-port with
a synchronous read. Read data is valid 218 ps after the edge that samples the
address in their typical view, and it is captured by a read register at the
next edge. The kit's behavioral models OR a write into the old word and drive
X on rd_out in a cycle without a read. Simulation therefore uses the project's
own models of both macros, with the same ports and timing, an ordinary write,
and rd_out that changes only on a read.

4.1 Replay queues
-----------------

Each engine pair has one SRAM (SRAM A for engines 0 and 1 of a cluster,
SRAM B for engines 2 and 3). Replay queue q = 2c + pair serves cluster c. Each
stream's descriptors form a linked list in arrival order. The table below
gives the layout of an entry.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [95:0]
     - descriptor
     - As received on the fault port
   * - [103:96]
     - next
     - Slot of the following entry
   * - [111:104]
     - next-but-one
     - Slot of the entry after the following one
   * - [119:112]
     - tag
     - PRG index of the entry's run
   * - [120]
     - engine
     - Engine within the pair
   * - [122:121]
     - stream
     - Stream within the engine
   * - [125:123]
     - access
     - Read, write, execute
   * - [127:126]
     - spare
     - Written 0

Every stream owns two preallocated slots, T1 and T2. After a reset stream s
of a pair (s = {engine[0], stream}, 0 to 7) owns slots 2s and 2s+1, and the
free map holds slots 16 to 255. A descriptor is written to T1 with next = T2
and next-but-one = F, where F is the free slot prefetched from the map. T1
then becomes T2 and T2 becomes F. A descriptor is written once into a slot
that its predecessor already points to, and no entry is rewritten. The 8
streams of a pair hold 16 slots, which leaves 240 for stored descriptors. The
engines keep at most 120 descriptors each stored or replayed and not yet
executed (Waddington-PRI Interface, section 5), so the two engines of a pair
never need more than these 240 slots. The slot check of section 2.5 is exact,
so the last of them can be filled.

Writes have priority over reads. A cluster makes at most one write per cycle,
and a held write would delay its Page Request. A stalled replay port stops
reads and never writes.

4.2 Stream contexts
-------------------

Each cluster has 16 stream contexts. A stream holds at most two runs. A run is
a sequence of descriptors with one PRG tag. The head run is the one being
released or read, and the tail run is the later one. The table below gives
the fields of a context.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Use
   * - runs
     - 2
     - 0, 1 or 2
   * - head, head-next
     - 8 + 8
     - First two slots of the head run
   * - tail-first, tail-second
     - 8 + 8
     - First two slots of the tail run
   * - T1, T2
     - 8 + 8
     - Preallocated slots
   * - head run
     - 49
     - Tag (8), released (1), code (4), page (36)
   * - tail run
     - 49
     - Tag (8), released (1), code (4), page (36)
   * - last outcome
     - 4
     - Code of the stream's last finished run, 0 after reset

With one run, the head run is also the tail run. Each run's page is written
when the run starts in F4, from the page of the group. The run pages take
4,608 flops (64 streams, two runs, 36 bits). With them the replay word never
needs the PRG table, which has one port and could not serve four clusters
starting a run in the same cycle.

A write that starts the first run sets head = T1 and head-next = T2. A write
that starts a second run sets tail-first = T1 and tail-second = T2. When a run
is done and a tail run exists, the tail run becomes the head run. When the
last run is done, runs becomes 0 and the run's code becomes the last outcome.
A run done and an F4 write to the same stream never fall in the same cycle.

The cluster decides from its exact state whether an F4 result appends to
the tail run of its stream or starts a new run. A descriptor appends in two
cases:

#. it is parked and the list is not empty,
#. its group has not been answered and the tail run is unreleased with the
   same tag.

Every other descriptor starts a new run. A descriptor that joins an answered
group is released at once, so it always starts a new run, even when the tail
run carries its tag. A parked descriptor that finds the list empty starts a
run that is released at once, with the stream's last outcome and its own
page, because the fault it was parked behind has already been answered and
read out.

4.3 Coalescing entries
----------------------

The table below gives the fields of a coalescing entry.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Use
   * - valid, answered
     - 2
     - Open when valid and not answered
   * - PASID, page
     - 20 + 36
     - Key
   * - PRG index
     - 8
     - Tag of the group
   * - engine mask
     - 16
     - Bit 4c + engine set by each fault that resolves into the group
   * - page count
     - 6
     - Faults in the group, each counted once, saturating
   * - code
     - 4
     - Response code once answered

The engine mask and page count are loaded in the cycle after F4 from the
allocating fault and the faults converted with it. A later join sets its
mask bit and adds one to the count in the cycle after its resolve. A
converted fault was counted at allocation and is not counted again when it
joins.

An entry holds no count of its pins. It is pinned while any resolve queue
holds a hit on it, which is decoded from the 16 queue entries. The table
below gives the fields of a resolve queue entry, four of which serve each
port.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Use
   * - valid
     - 1
     - Fault queued
   * - PASID, page, parked, access, engine, stream
     - 64
     - Fault fields from F1
   * - hit
     - 1
     - Hit recorded in F1 or by the allocation compare
   * - entry
     - 5 or 6
     - Entry hit, log2 of ``COALESCE_ENTRIES`` rounded up
   * - PRG index
     - 8
     - Tag of the group hit
   * - answered
     - 1
     - The entry was answered when the hit was recorded, or since
   * - counted
     - 1
     - Converted at allocation and already in the page count

4.4 PRG table
-------------

The PRG table is one 256x64 SRAM indexed by the PRG index. It records each
group for software and is never read for control. The table below gives the
layout of an entry.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Values
   * - [1:0]
     - state
     - 0 free, 1 open, 2 success, 3 failed
   * - [5:2]
     - code
     - Response code
   * - [21:6]
     - engine mask
     - Bit 4c + engine
   * - [27:22]
     - page count
     - Saturating at 63
   * - [63:28]
     - page
     - Page number

An entry is written twice. The allocation write holds state open, the page,
and the engine mask and page count of the allocating fault and the faults
converted with it, which are known in the cycle after F4. The response write
is made in R3, one cycle after the release broadcast. By then the entry's
mask and count include every join resolved up to and including the answer
cycle R1, each fault counted once. The response write carries the final
state, the code, the mask, the count and the page. An indirect read of an
open group therefore returns the mask and count of its allocation.

The port serves one access per cycle in the order below:

#. the response write of R3,
#. the allocation write, through a one-entry buffer that must be free for a
   new allocation,
#. the indirect read from the register file.

A response write for an index drops a buffered allocation write for the same
index, because the response write carries every field. An entry therefore
never returns to the open state after its response. The table is not cleared
by a reset. An entry that has not been written since power-up holds undefined
data.

An indirect read makes exactly one read of the table, and PRG_DATA0 and
PRG_DATA1 return the entry as that read found it. The register file raises
its request one hclk cycle after the edge that ends the data phase of the
PRG_INDEX write. The first clk edge after that takes the request into the
two-stage synchronizer, and the table samples the address four clk edges
later. The read is therefore made at most 4.0 + 5 x 1.1428 = 9.7 ns after
the edge that ends the data phase. This holds when neither domain has been
reset in the last eight hclk cycles, the previous indirect read set
PRG_STAT[0] at least four hclk cycles before, and the table port has no
write in those cycles. A table write made later, such as the response write
of the group being read, is not seen in the entry returned.

4.5 PRG indices
---------------

The block uses 256 PRG indices. An index is busy from its allocation until its
coalescing entry is freed, and it is returned to the allocator a few cycles
later, one index per cycle. The allocator steps through the 256 indices in
turn (round robin), starting after the last index allocated, and skips every
index that is still busy. It prefetches the next free index into a register.
At most 40 entries hold an index, so at least 216 indices are free at any
time. The bench run test=responses checks this order over four laps of the
indices.

A stream can still hold runs with the tag of a freed entry. Every such run is
released, because the entry was answered and its broadcast has passed, and a
descriptor that joined later was released at once. A released run is never
matched again, by a broadcast or by the append rule, so a new group with the
same index can neither release an old run nor have its descriptors appended
to one. The index can therefore be reused as soon as its entry is freed
(section 13.2).

5 Clocks, resets and modes
==========================

The table below gives the clocks. The two clocks are asynchronous to each
other.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - clk
     - 1142.8 ps (875 MHz)
     - 10 ns
     - Core, fault, replay and message ports
   * - hclk
     - 4.0 ns (250 MHz)
     - 10 ns
     - AHB-Lite slave and register file

Setup uncertainty is 35 ps and hold uncertainty 8 ps for both clocks in both
modes. Derates are 5% early and late on cells and nets, and 10% on the SRAMs,
which have only a typical view. The modes are ``func`` and ``shift``. In
``shift`` scan_en is held at 1 by case analysis. Timing is signed off at SS,
0.63 V, 100 C, and hold also at FF.

Each domain has its own active-low reset. rst_n is asynchronous and passes a
two-stage synchronizer in clk. hrst_n is released on an hclk edge, as
AHB-Lite requires, so it is timed as an hclk input and used directly as the
synchronous reset of the hclk domain. The slave takes a transfer in the
first cycle after hrst_n rises. Registers use a
synchronous reset, because the kit's scan flops have no asynchronous reset.
Control registers are reset and pure data registers are not. The clock must
run for at least 6 cycles while rst_n is asserted, so that the clk logic is
in reset for at least 5 cycles (5.0 ns at 1000 MHz), which an hclk edge
always samples.

The synchronizer's output resets the port handshake registers (flt{c}_ready,
rpl{c}_valid, pcie_req_valid and pcie_rsp_ready). One register later it
becomes the core reset, which resets every other clk register and the
handshake registers as well. The handshake registers are therefore cleared
one edge before the logic behind them enters reset, and they are next loaded
at the first edge at which that logic runs again. They are 0 in every cycle
in which that logic is in reset, so no transfer completes into it. The
synchronizer's two stages feed nothing else. The exact edges are given in
the Waddington-PRI Interface, section 8.1.

The core enable is a clk register that resets to 0. The fault ports accept
only while it is 1. Responses and replay run whether or not the core is
enabled. A reset of clk alone drops every stored descriptor and open group
and leaves the core disabled. A reset of hclk alone changes nothing in the
core. The clock-domain crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Crossing
     - Direction
     - Method
   * - Configuration
     - hclk to clk
     - Four-phase handshake with held data, acknowledge or refusal
   * - Status mirror
     - clk to hclk
     - Four-phase handshake of a snapshot register, acknowledge or refusal
   * - Indirect table read
     - both
     - Four-phase handshake, index out and 64 bits back, acknowledge or
       refusal
   * - Core in reset
     - clk to hclk
     - Two-stage synchronizer of a level

Each request, acknowledge and refusal passes a two-stage synchronizer. The
clk side refuses a request that it sees while it is in reset, or before it
has seen that request low after its reset. The hclk side ends a request that
it has sent only on an acknowledge or a refusal, so a refused request is
known not to have been taken. Without this rule a configuration write that
was in progress when rst_n fell could complete after the reset and enable the
core, and after a short clk reset a write could be reported cancelled although
the core had taken it. The hclk side leaves its own reset with its requests
low and sends a new request only when the acknowledge and the refusal of the
previous one are low.

After an hclk reset the hclk side starts no handshake until seven hclk cycles
after hrst_n rises. The reset can drop a request that the clk side is already
answering, and that answer can still be in the synchronizers when the reset
ends. Without the wait it could complete the first new request, and the
status mirror would capture a stale snapshot. The seven cycles cover the clk
side's reply to the dropped request and both synchronizer delays. The slave
still takes a transfer in the first cycle after hrst_n rises, and a CTRL or
PRG_INDEX write in that cycle is queued until the wait has passed.

A configuration write that has not been sent when the hclk side sees the core
in reset is cancelled, and so is a write that the clk side refuses. Either
sets a sticky flag, and a cancelled write has no effect on the core. The
hclk side requests the status mirror continuously while the core is out of
reset, and the mirrored fields read 0 while it is in reset. An indirect read
requested while the core is in reset, or refused, completes at once with an
error flag, so no AHB access waits on clk.

6 Floorplan
===========

6.1 Size
--------

The outline is a rectangle of aspect 1.4 to 1 with its long side north, at
52% starting utilization counting the macros. It was fixed at RTL freeze
(commit fd638f5) from the areas measured there and stays fixed, for the ECO
as well. The standard-cell area is the one that the
floorplan stage measures on the synthesized netlist. The table below gives
the areas.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Area (um2)
     - Note
   * - Standard cells, synthesized netlist at commit fd638f5
     - 12,458.7
     - measured
   * - Replay SRAMs, 8 x 16.72 x 84 um
     - 11,235.8
     -
   * - PRG table, 16.72 x 42 um
     - 702.2
     -
   * - Total
     - 24,396.8
     -
   * - Core at 52%
     - 46,916.9
     -
   * - Core as fixed, 256.176 x 183.600 um
     - 47,033.9
     - 51.9%

A core of 46,916.9 um2 at 1.4 to 1 is 256.29 um wide and 183.06 um high. Both
sides are rounded to whole groups of eight sites (8 x 0.054 = 0.432 um) and
eight rows (8 x 0.27 = 2.16 um), which also puts them on the M4 and M5 track
grids. That gives 593 x 0.432 = 256.176 um and 85 x 2.16 = 183.600 um, at
51.9% utilization and an aspect of 1.395. A margin of 2.16 um on each side
makes the die 260.496 by 187.920 um (48,952.4 um2). The core spans x = 2.160
to 258.336 um and y = 2.160 to 185.760 um, and every position below is given
in die coordinates. The plan's estimate of 8,500 um2 of standard cells came
before the register count of section 1.1 was known.

6.2 Macro band
--------------

The eight replay SRAMs (16.72 by 84 um) stand upright in a band under the
north edge, from y = 96.12 to 180.12 um, two under each cluster's quarter.
The band was set 6 um under the core's north edge and then moved up by
0.36 um, so that the macros' M4 pins fall on M4 tracks. The 5.64 um strip
that remains above the band holds the port registers and their buffers. The
two macros of a cluster face each other across a channel of 20 um, which
holds their write data and read registers, the replay merge and the rest of
the intake FIFO and output queue.

A pair is 2 x 16.72 + 20 = 53.44 um wide, and the four pairs take 213.76 um.
Each pair is centered under its quarter of the core, 256.176 / 4 = 64.044
um, so 64.044 - 53.44 = 10.604 um lie between pairs and about 5.30 um at
each end. Placing the macros on the site grid leaves 5.292 um at the west
end and 5.312 um at the east end. Every macro has a halo of 2 um. That
leaves 6.604 um between the halos of two pairs and about 3.3 um at the ends,
which is too narrow for logic, so these gaps are blocked to cells. The
channels are not blocked, because they hold the pairs' own registers.

The left macro of a pair is placed R180 and the right one MX. Their pins then
face the channel, and their clock, address and control pins lie at the south
end, nearest the clock tree and the cluster logic. Read data leaves from the
north half of each macro, next to the replay port.

The PRG table macro (16.72 by 42 um) stands near the east edge, placed MX so
that its pins face west toward the tracker and request units and its clock
and control pins lie at its south end. Its east side is 8.01 um inside the
core, which keeps a 6 um port strip outside its halo for the message port
registers, and it is centered in height between the core's south edge and
the halo under the band, then moved to the row and track grid. The table
below gives the placement of every macro (lower left corner of the placed
outline) in the routed database of make signoff at commit 436ee99.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Macro
     - Cluster
     - Orientation
     - x (um)
     - y (um)
   * - Replay queue 0
     - 0
     - R180
     - 7.452
     - 96.120
   * - Replay queue 1
     - 0
     - MX
     - 44.172
     - 96.120
   * - Replay queue 2
     - 1
     - R180
     - 71.496
     - 96.120
   * - Replay queue 3
     - 1
     - MX
     - 108.216
     - 96.120
   * - Replay queue 4
     - 2
     - R180
     - 135.540
     - 96.120
   * - Replay queue 5
     - 2
     - MX
     - 172.260
     - 96.120
   * - Replay queue 6
     - 3
     - R180
     - 199.584
     - 96.120
   * - Replay queue 7
     - 3
     - MX
     - 236.304
     - 96.120
   * - PRG table
     -
     - MX
     - 233.604
     - 27.000

Under the band each cluster's stream table and sequencer sit under their own
pair. The coalescing entries form a compact block in the center, so that the
four key broadcasts have equal length, with the F1 key registers beside it.
The register file and its crossings sit in the southwest quarter, next to
hclk and the AHB-Lite pins.

6.3 Pins
--------

The table below gives the pin sides and their order.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Pins, in order
   * - North
     - M5
     - West to east, clusters 0 to 3, each on its own quarter. Within a
       quarter the fault pins (valid, ready, data bit 0 to 159) take the west
       half and the replay pins (valid, ready, data bit 0 to 143) the east
       half.
   * - East
     - M6
     - North to south, the Page Request pins (valid, ready, data bit 0 to
       127) and then the PRG Response pins (valid, ready, data bit 0 to 63)
   * - South
     - M5
     - West to east, clk and hclk at the southwest corner, the AHB-Lite pins,
       rst_n and hrst_n, scan_en, and scan_in and scan_out by chain

The north ports' wires cross the SRAM band on M5 to M7, because the macros
block M1 to M4.

7 Clock plan
============

clk and hclk enter at the southwest corner, where the endpoint's clock spine
ends. The clk tree is a buffered trunk with a non-default rule (0.16 um wide
on M6 and M7, twice the spacing) and a built tree below it. The trunk runs
east along the first row on M6 and north on M7 (M7 is vertical in ASAP7) to a
point 20 um under the middle of the SRAM band, where the last trunk buffer
drives the root of the built tree. That point is x = (2.160 + 258.336) / 2 =
130.248 um and y = 96.12 - 20 = 76.12 um, placed on the row grid at 76.14 um.
Three BUFx16f SLVT buffers stand at most 140 um apart, at the port corner, at
the turn and at the end. The table below gives their places in the routed
database of make signoff at commit 436ee99.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Buffer
     - Place
     - x (um)
     - y (um)
   * - clk_trunk_buffer_0
     - port corner, drives the M6 leg
     - 2.268
     - 2.160
   * - clk_trunk_buffer_1
     - turn, drives the M7 leg
     - 130.248
     - 2.160
   * - clk_trunk_buffer_2
     - trunk end, drives the tree
     - 130.248
     - 76.140

The M6 leg is therefore 128.0 um long and the M7 leg 73.98 um.

Insertion delay from the clk pin to any register or macro clock pin must be
at most 350 ps and skew at most 80 ps, at the slow corner with extracted
parasitics. The table below gives the plan's budget and the figures of the
clock insertion and skew script (make clock-report) on the layout of
release 2.1, extracted with the kit's via resistances (runs/, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Budget (ps)
     - Measured (ps)
     - Note
   * - Trunk, clk pin to the output of the trunk end
     - 100
     - 102.8
     - 2.8 over
   * - Tree, trunk end to the latest sink
     - 220
     - 174.7
     -
   * - Kept for the ECO's 12% higher wire capacitance
     - 30
     - 72.5
     - left to the limit
   * - Insertion delay
     - 350
     - 277.5
     - limit
   * - Skew
     - 80
     - 36.6
     - limit

The replay SRAM clock pins lie at the south end of their macros on the
channel side, at y = 96.54 um, 20.4 um above the trunk's end and 22.0 to
106.1 um east or west of it. The PRG table's clock pin is at (233.62, 27.32)
um. Measured along the routing directions, the replay SRAM clock pins are 42
to 127 um from the trunk's end and the PRG table's is 152 um, while the
farthest clk registers, at the northwest corner, are 233 um away. Each SRAM
clock pin therefore has a leaf buffer of its own, 3 um outside the macro
beside the pin, fed by the net that feeds the nearest register leaf, so that
the macros are balanced with the registers around them. The SRAM clock pins
are reached at 260.0 to 269.4 ps, and the latest clk sink is a register of
the coalescing entries.

The trunk delay also lands on the SRAM read paths, which carry 218 ps of
access plus wire into their read registers. With the read register one cycle
after the read, the plan estimated about 700 ps of slack on that path and
about one hold cell on each SRAM input at the fast corner. The insertion
delay and skew are measured over every clk sink, the SRAM clock pins
included, by the clock insertion and skew script on the frozen and the ECO
databases.

8 Power
=======

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps where signal tracks
allow, and an M8 and M9 mesh that carries power only. The block's supply pins
are on M9. M5 straps cross the macros to reach their M4 supply pins.

Static IR drop must be at most 3% of the supply on each rail at the sign-off
corner, which is 18.9 mV at SS, 0.63 V. Currents are taken at 0.63 V. The
table below gives the macro powers used for the analysis.

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Macro
     - Count
     - Power each (mW)
     - Current each (mA)
   * - fakeram_256x128
     - 8
     - 4
     - 6.35
   * - fakeram_256x64
     - 1
     - 2
     - 3.17

The macros draw 34 mW in all. The standard-cell power comes from the activity
of the bench run test=workload. The drop is checked by the sign-off ir check.
The 3% belongs to this block alone, and the chip's own grid adds its drop to
the M9 pins.

9 Budgets
=========

The per-cycle budget at the slow corner is the 1142.8 ps period less 35 ps of
setup uncertainty, or 1107.8 ps. With the 5% late derate this leaves about
1,055 ps of path delay before derating. At the first detailed placement,
with scan flops, clock gates, derates and ideal clocks, setup slack must be
no worse than -57 ps (5% of the period).

Port budgets are input and output delays counted from the mean clock arrival
at the registers. Every input and output that switches has a register next to
its pin. The table below gives what remains inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Ports
     - Clock
     - Budget (ps)
     - Left inside (ps)
     - After 5% derate (ps)
   * - Fault and replay, clusters 0 to 3
     - clk
     - 460
     - 647.8
     - 617
   * - Page Request and PRG Response
     - clk
     - 630
     - 477.8
     - 455
   * - AHB-Lite
     - hclk
     - 1800
     - 2165
     - 2062

The interface drivers are BUFx2_ASAP7_75t_R and the loads are 4 fF. The
largest risks are the coalescing key broadcast (four 56-bit keys to every
entry, wire-bound), the trunk delay on the SRAM read paths and the replay
merge, and the north ports, whose wires cross the SRAM band. The table below
gives the block's other targets. The measured figures come from the run
``signoff run signoff/pri.toml --only lock,design,bench,coverage,mutants`` at
commit ed14e77 for the bench figures and from the routed layout for the
others, and the figures are defined in the Waddington-PRI Interface, section
9. The other results of that run are given in section 12. The IR drop takes
the SRAMs' power from the requirements, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 20 22 30

   * - Target
     - Limit
     - Measured
     - Measured by
   * - Fault to Page Request
     - 6 cycles
     - 5 cycles
     - bench run test=latency
   * - PRG Response to first replay
     - 8 cycles
     - 7 cycles
     - bench run test=latency
   * - Replay throughput, sustained
     - 3,500 M descriptors/s
     - 1,750.2 M descriptors/s, missed
     - bench run test=workload, traffic on engines 0 and 1
   * - Replay throughput, sustained, four engines
     - 3,500 M descriptors/s
     - 3,483.5 M descriptors/s, missed
     - bench run test=workload, traffic on all engines
   * - Drain rate of filled queues
     - none
     - 3,500.2 M descriptors/s
     - bench run test=workload, before the sustained phases
   * - clk insertion delay, skew
     - 350 ps, 80 ps
     - 277.5 ps, 36.6 ps
     - clock insertion and skew script (make clock-report), release 2.1
   * - SLVT share
     - 35% of cells
     - 4.0%
     - SLVT share script (make slvt-share), release 2.1
   * - Static IR drop
     - 3% each rail
     - 1.40% VDD, 1.42% VSS (estimate)
     - sign-off ir check, recorded whole sign-off of release 2.1

The bench figures are those of the recorded whole sign-off of release 2.1
(runs/, Release 2.1). Under sustained traffic each engine pair replays at
most one descriptor every two cycles, because every replayed descriptor
costs a write and a read of the pair's single-port SRAM (Waddington-PRI
Interface, section 9.2), so the throughput target is missed. The drain
rate exceeds 3,500 by 0.2 because the bench's clock period is 1.1428 ns.

10 Test
=======

Every register is a scan flop. The kit's scan flop SDFH has only a QN output,
so the chains invert. There are 17 chains, chains 0 to 15 on clk and chain 16
on hclk, and no chain crosses a domain. Flops are swapped for scan flops after
the floorplan, and the chains are stitched by location after the first global
placement. A chain never ends on the first stage of a synchronizer. Scan shift
runs at 100 MHz on both clocks.

Clock gates are the kit's ICG cells behind ``pri_clock_gate``, with scan_en
on their test enable. Each gated bank has one enable. The gated banks are the
intake FIFO entries, the coalescing entry data, the stream context slots and
pages, the output queue entries, the SRAM write data registers and the
register file.

11 Kit update ECO
=================

The kit update arrives after the first full sign-off run and is taken by an
ECO script on the frozen routed and filled database, as a second level named
``pri_eco``. The frozen design's RTL, constraints and scripts stay as they
are, so that make rebuilds that database. The update makes two changes:

#. It bans every cell whose drive strength is below x1, in all three Vts, and
   every SLVT sequential cell.
#. It raises the unit-length wire capacitance of M1 to M7 by 12%, with
   resistance unchanged, in both the placement RC values and the extraction
   rules.

The updated kit is derived by a script at build time, from the installed
kit into the build folder, and nothing of the kit is committed. The banned
list is read from the contents of the R, L and SLVT Liberty files. Sizes
below x1 carry the suffixes xp2 to xp75. An SLVT cell counts as sequential
when it has a flip-flop, flip-flop bank, latch or statetable group, or the
clock-gating attribute, so the clock gates, whose function is a statetable,
are banned with the flops and latches. Every M1 to M7 capacitance of the
flow's RC settings is multiplied by 1.12, the per-layer values and the
signal and clock wire values alike, and so is every M1 to M7 capacitance of
the extraction rules, ground and coupling. The script then checks its own
output against the installed files field by field, and the banned list
exactly. Fill cells, taps and decaps have no drive strength and no Liberty
entry, so none of them is banned, and FILLERxp5 stays available to close
one-site gaps at refill.

Several functions exist only below x1 (for example AOI31xp33, MAJIxp5 and
the hold buffers HB1xp67 to HB4xp67). Such an instance is rebuilt as the
smallest network of permitted cells with the same function, usually the
non-inverting AO or OA cell and an inverter, and an inverter pair that this
creates is removed. A hold buffer becomes one BUFx2 of its Vt. The delay
that it loses is left to hold repair, because most hold buffers were placed
with margin and only the endpoints that then miss need more. Any other banned cell
becomes the smallest permitted size of the same function and Vt, and an
SLVT sequential cell becomes the same cell in LVT.

The networks are listed in the table below, each in the Vt of the cell it
replaces. Each is proved equal to the Liberty function of the banned cell
over all input values before the ECO uses it. Where a permitted cell has
one input more than the function needs, the last input is connected twice,
which saves a cell over a two-level network.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Banned function
     - Network of permitted cells
   * - NAND4, NAND5, NOR4, NOR5
     - AND4x1, AND5x1, OR4x1, OR5x1, each with INVx1
   * - AOI31, AOI32, AOI33, AOI222, AOI322, AOI331, AOI332, AOI333
     - AO31x2, AO32x1, AO33x2, AO222x2, AO322x2, AO331x1, AO332x1, AO333x1,
       each with INVx1
   * - OAI31, OAI33, OAI211, OAI221, OAI222, OAI331, OAI332, OAI333
     - OA31x2, OA33x2, OA211x2, OA221x2, OA222x2, OA331x1, OA332x1, OA333x1,
       each with INVx1
   * - OAI321, OAI322
     - OA331x1 or OA332x1 with B3 joined to B2, and INVx1
   * - MAJI
     - MAJx2 and INVx1
   * - AOI311, AOI321
     - AO31x2 or AO32x1, then NOR2x1 with C
   * - OAI311
     - OA31x2, then NAND2x1 with C1
   * - OAI32
     - OR3x1 of A1 to A3, then OAI21x1 with B1 and B2
   * - A2O1A1I
     - AO21x1, then NAND2x1 with C
   * - A2O1A1O1I
     - AO21x1, then AOI21x1 with C and D
   * - O2A1O1I
     - OA21x2, then NOR2x1 with C
   * - HA
     - NAND2x1 for CON and XNOR2x1 for SN
   * - HB1 to HB4
     - BUFx2 of the same Vt, one for one, with hold repaired where an
       endpoint then misses

In the frozen database of release 2.1, 73,764 of the 112,280 logic
instances are banned (make eco-changes, runs/, Release 2.1). The networks
alone add 13,506 cells, 12.03% of the logic instances, after the inverter
pairs are dropped. The limit of 5% added or resized instances below therefore cannot
be met by this replacement. The share is measured on the ECO database and
stands as an open item with its figure.

The ECO proceeds in the order below:

#. Read the frozen database and remove the fill cells.
#. Replace every banned instance.
#. Repair setup, then hold at FF, with permitted cells only (the banned
   list is dont_use for every repair command), larger sizes and new
   buffers. Then give each scan_en repeater that misses the slew limit the
   next larger size, with the case analysis on scan_en lifted, since the
   repair sees no slew on a constant net. Repair works on the last extracted parasitics, so the swapped
   layout is legalized, routed and extracted once before the first repair,
   because a setup repair on placement estimates resized 8,008 cells where
   the extracted layout needed 244.
#. Legalize with the unchanged cells locked, and connect the supplies.
#. Remove the wires of every net whose pins changed or moved, and route
   those nets again, global and then detailed.
#. Refill, connect the supplies again, and write the database and DEF.
#. Extract with the updated rules and the kit's via resistances on the cut
   layers in a separate session, and time the result. Steps 3 to 7 are
   repeated on whatever remains, in two repair rounds.
#. Write GDS, netlist and parasitics.

Each repair aims past the limit by the differences measured on release
1.0's ECO layouts. Over sign-off's worst 100 endpoints, the ECO's
extraction read setup at SS up to 0.1 ps and hold at FF up to 0.5 ps
better than sign-off, and the reroute of the first round's changes cost up
to 6.7 ps of setup. Setup therefore aims 8 ps past the limit (1 ps and
7 ps), and hold aims 5 ps at FF, which is 1 ps of difference and a 4 ps
hold margin. After the reroute, sign-off reads the worst FF hold of
release 2.1's ECO database at +3.2 ps.

Beyond the replacement of banned instances and the moves of their
legalization, fewer than 5% of the frozen database's logic instances are added
or resized. The changed instances and their base are both counted over
standard cells with logic only (fill, taps, decaps and macros excluded), and
the extra cells of a rebuilt network count as added. The outline, macros and
pins do not change, and the ECO database holds no banned instance. The ECO has
its own sign-off configuration with the same limits. Its frozen table keeps
the ports, pins, pin order and outline. It does not keep the logic, because a
rebuilt network is neither a resize nor a buffer, so equivalence with the
frozen synthesized netlist proves the function instead.

12 Verification
===============

12.1 Testbench
--------------

The self-checking testbench drives the four fault ports, the PRG Response
port and the AHB-Lite port, and checks every replay, Page Request and
register read against its reference model. It has twelve runs, named by
their test. The table below gives what each run covers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - test=workload
     - Replay queues filled while the responses are held back, then drained
       with no fault traffic (the drain rate). Then sustained traffic on
       every fault port for 43,000 cycles spread over the four engines of
       every cluster, and for 43,000 more on engines 0 and 1, with the host
       answering 60 to 120 cycles after each Page Request. Gives the
       throughput figure and the activity for the power analysis.
   * - test=latency
     - Fault to Page Request and PRG Response to first replay, without
       contention.
   * - test=coalesce
     - Faults on one page in one cycle and in consecutive cycles on several
       ports, ports held between acceptance and resolve, faults around the
       response cycle, and faults compared in the cycle in which their entry
       is freed.
   * - test=runs
     - Parked descriptors and run boundaries, third-run holds, a response
       while the head run is read, tail runs released one cycle before, in
       and one cycle after the cycle in which the head run of their context
       ends, in every context and with failure codes that differ, faults
       into an SRAM that is being drained, replayed descriptors that fault
       again, and one-descriptor runs.
   * - test=responses
     - Failure codes, responses with another PASID or with index bit 8 set,
       repeated and stale responses, and four laps of PRG index allocation
       that check the round robin order and reuse the indices of released
       runs still stored.
   * - test=limits
     - Full coalescing table, long backpressure on pcie_req_ready and on
       every rpl{c}_ready, and full replay queues under the 120-descriptor
       rule with replays that fault again.
   * - test=slots
     - Replay SRAM slots. Every stream gives back the slots it owns after
       reset and takes freed ones, every SRAM holds 240 descriptors, and the
       free count is followed through mixed writes and reads. Last, both
       engines of every pair offer 124 descriptors each, four beyond the
       120-descriptor rule. The cluster must store exactly 240 in the SRAM
       and four in its intake FIFO, hold the other four at its port until
       slots are freed, and then store and replay again in every stream.
   * - test=clk_reset
     - Resets of clk in traffic with an indirect read and a CTRL write in
       progress, stale responses offered across the reset and counted before
       the core is enabled, and resets falling at several phases of the
       register file's handshakes. Last, STATUS and then COUNTS read at every
       hclk edge across resets of 6, 10 and 20 cycles at four phases, with
       and without an unexpected response, which must read 0x02 and 0 in
       every cycle in which STATUS[1] reads 1.
   * - test=hclk_reset
     - Resets of hclk during an indirect read and with the status mirror
       busy, and an access in the first cycle after hrst_n rises, while the
       core keeps running.
   * - test=registers
     - Reset values, unmapped offsets, enable and disable, indirect reads
       of open, successful and failed groups, indirect reads raced by the
       response of their own group at seven phases of hclk (section 4.4),
       the open-group and unexpected-response counts, and the state a clk
       reset leaves.
   * - test=random, seeds 1 and 2
     - Random traffic within the engine port rules, with failures, repeated
       and unexpected responses, replays that fault again and backpressure.

12.2 Results
------------

The table below gives the results of the function checks in the recorded
whole sign-off of ``pri`` of release 2.1 (runs/, Release 2.1), and of the
project's own checks make xcheck and make scan-shift in the same release.
The sign-offs of ``pri_eco`` and ``pri_1000`` gave the same function
results.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Limit
     - Result
     - Run
   * - Bench runs
     - all pass
     - 12 of 12 pass
     - sign-off of ``pri``, release 2.1
   * - Line coverage
     - 90%
     - 99.6%
     - sign-off of ``pri``, release 2.1
   * - Branch coverage
     - 90%
     - 99.1%
     - sign-off of ``pri``, release 2.1
   * - Mutants caught, all logic
     - 26 of 30
     - 30 of 30
     - sign-off of ``pri``, release 2.1
   * - Mutants caught, control logic
     - 14 of 20
     - 20 of 20
     - sign-off of ``pri``, release 2.1
   * - No unknown control output after reset (four-state)
     - pass
     - pass
     - make xcheck, on the RTL
   * - Scan shift through all 17 chains
     - pass
     - pass
     - make scan-shift, on the placed netlist

Line coverage is 1087 of 1091 lines and branch coverage 331 of 334
branches. Control mutant 93 was proved equivalent and drawn again. Mutant
100, which takes an indirect read's request again while its acknowledge is
high, is caught by the raced indirect reads of test=registers (section
4.4).

Mutant 90 drops the correction of the slot check for the write of the same
cycle in cluster 2, so a fault is let through when its SRAM has one free
slot left and that write takes it. Engines that keep to the 120-descriptor
rule never offer an SRAM more descriptors than it has free slots. The
overfill phase of test=slots therefore breaks the rule by four descriptors
an engine, and it catches the mutant.

Mutant 96 lets a parked fault enable the allocation data bank. Mutant 101
loads tail_code_q with the release code in the cycle in which the head run
of its context ends, where the design keeps the old value. tail_code_q is
read only while the context holds two runs, and the write that gives the
context a second run loads it again, so no output changes; the run-end
phase of test=runs reaches the differing cycle in every context. The
mutants check sets aside a mutant that changes only a RAM's idle pins or
reads that no output uses, once its analysis of the mutant finishes, and
it set both aside and drew others. When that analysis does not finish, the
mutant counts as a survivor, so the control figure can differ by one or
two between runs.

13 Protocol model findings
==========================

13.1 Models
-----------

The fault and release protocol was model-checked before its RTL was
written, with two Murphi models that are run by make model. In the message
model the engines, the block and the host exchange faults, Page Requests, PRG
Responses and replays as atomic steps, and a reset of clk alone is included.
The pipeline model follows the fault and release pipelines cycle by cycle,
with all their tables. Both models check that no PRG index is allocated while
anything still holds it, that a response answers only its own group, that
every replay carries the right code, and that each stream is replayed in
order, without loss or duplication and with at most two runs. The message
model checks that the block can always drain, and the pipeline model that
every state can reach an empty block and that faults on one page accepted in
the same or consecutive cycles land in one group.

The models are checked at the smallest sizes at which requests collide. The
table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Size
     - Left out
   * - Message
     - Two engines on one fault port with one stream each, three PRG
       indices, three replay slots, two pages, two coalescing entries and
       two response codes
     - Timing, the PRG table, the register file, the access and page fields
       of the words, a second stream of an engine and a second fault port
   * - Pipeline
     - Two ports, each with one engine, one stream and one replay SRAM of
       five slots, two PRG indices, two pages, two coalescing entries, two
       response codes and intake FIFOs of two entries
     - The PASID, the clk reset, the PRG table, the Page Request FIFO, the
       second SRAM of a cluster, the output queue, read credits and
       rpl{c}_ready stalls

Only the smallest pipeline size finishes the liveness check, and one size is
bounded at 28 cycles, about two round trips from fault to replay. The full
list of what each model leaves out is given in the Waddington-PRI protocol
models notes. Each finding below is also a sequence of a bench run.

13.2 Index reuse behind a released run
--------------------------------------

In the message model an index was reused as soon as its coalescing entry was
freed, while a stream still stored a released run that carried the index as
its tag. A replayed descriptor of that stream faulted again and opened a new
group on the reused index. The cluster appended the new fault to the old
released run, because the tags were equal, and replayed it with the old
group's code before its own page was mapped.

Keeping the index busy while any stream run carries it removes the failure,
but a released run that waits behind an unanswered head run would then hold
its index for as long as the host takes to answer. The design takes the
append rule of section 4.2 instead. A descriptor joins a tail run only when
its group is unanswered and the tail run is unreleased with the same tag, or
when it is parked behind stored descriptors. A result released at once
always starts a new run, and the broadcast matches only unreleased runs. A
released run is never matched again, so an index can be reused as soon as
its entry is freed. The bench run test=responses repeats the case in four
laps of index allocation, each of which reuses the indices of released runs
still stored in one cluster.

13.3 Stale response after a reset of clk
----------------------------------------

With software enabling the core as soon as the host held no Page Request
from before a clk reset, the message model found a response that the host
had sent just before and that was still on its way to the block. The
allocator had restarted, a new group took the same index and PASID, and the
old response released it before its page was mapped. The block cannot tell
such a response from the answer to the new group, so the rule is one for
software. The core is enabled only once every response to a Page Request sent
before the reset has arrived (Waddington-PRI Interface, section 8.1). Each of
these responses is unexpected, so COUNTS[15:0] shows their arrival. The
bench run test=clk_reset offers stale responses across a reset and enables
the core only after they have been counted.

13.4 Repeated response
----------------------

An earlier pipeline model let the host repeat a response in any later cycle.
A late repeat matched a new group on the reused index and released it. A repeat in the cycle after the first passes the R0
compare while the first marks the entry answered, and R1 checks again that
the entry is still open, so the repeat is dropped as unexpected. The pipeline
model checks this case. A later repeat cannot be told apart from the answer
to a new group with the same index and PASID. The host therefore sends
exactly one PRG Response for each Page Request (Waddington-PRI Interface,
section 4.2). A repeat is harmless only while its index has not been
allocated again, and the round robin allocator bounds how soon that can
happen (Waddington-PRI Interface, section 7). The message model assumes that
a repeat arrives within that distance. The bench run test=responses sends
repeats one, two and 15 cycles after the first response and expects each to
be unexpected, and test=random sends repeats at random.

13.5 Free rule with a full table
--------------------------------

The first design freed an answered entry when pending counters, loaded with
the faults then in flight on each port, had run down to zero. With every
entry open and 16 faults on new pages waiting for an entry, each answered
entry loaded its counters with these waiting faults, which could resolve only
after an entry was freed, so no entry was ever freed (Waddington-PRI Design
Review, S-1). Resolve queues that compare each fault once replaced the
counters (sections 2.2 to 2.4). A queued hit pins its entry, only queued
faults pin entries, and at most 16 of the 24 or more entries are pinned, so a
waiting miss finds a free entry once groups have been answered. The pipeline
model checks that every state can reach an empty block. The bench run
test=limits fills the coalescing table with distinct pages and no response.

14 Speed grade pri_1000
=======================

``pri_1000`` is a third level of the block for the 8.0 Gb/s HBM3 part: the
same function, ports, widths and ``COALESCE_ENTRIES`` (24) as ``pri``, with
clk at 1000 MHz, one eighth of 8.0 Gb/s. It is implemented in full, from
synthesis to GDS, on the updated kit of section 11, because that kit has
arrived and a new implementation takes it from its first synthesis. ``pri``
and ``pri_eco`` stay as released.

14.1 What the grade keeps and changes
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - pri_1000
   * - RTL
     - ``pri``'s ``rtl/``, byte for byte, with the register file's read
       fix of commit bd33dfa: the trial called for no RTL change of the
       grade's own (section 14.2), so the grade has no RTL patch. Its
       outline was fixed at commit f375062.
   * - Clocks
     - clk 1000 ps in func (1000 MHz), hclk 4.0 ns (250 MHz, asynchronous
       to clk); both 10 ns in shift. Uncertainty 35 ps setup and 8 ps hold;
       derates 5% early and late, 10% on the SRAMs. Constraints
       constraints/pri_1000_func.sdc and pri_1000_shift.sdc, copies of
       ``pri``'s that differ only in the clk period.
   * - Port budgets
     - ``pri``'s (section 9): 460 ps on the cluster ports, 630 ps on the
       message ports, 1.8 ns on AHB-Lite, from the mean clock arrival at the
       registers. They are the neighbors' clock-to-output and wire, which a
       faster clock does not shorten, so they are not scaled with the
       period. What is left inside the block at clk falls by 142.8 ps: 505
       ps on the cluster ports and 335 ps on the message ports before the
       derate.
   * - Kit
     - The updated kit of section 11 from the first step: the banned list is
       dont_use in synthesis and in every layout step, including the
       scripted ECO stage, and placement RC and extraction take the M1 to
       M7 capacitance times 1.12.
   * - Outline
     - Core 265.248 by 190.080 um, die 269.568 by 194.400 um (52,404.0
       um2), from the grade's synthesized area at 52% starting
       utilization, 1.4 to 1, long side north (51.8% at the start). Fixed at
       the RTL freeze; die_area_um2 at most 52,405 is a goal of its
       locked sign-off limits.
   * - Macros and pins
     - ``pri``'s arrangement and ``pri``'s pin edges, order and layers,
       placed by the same scripts in the grade's outline, so the pins are
       spread along its longer edges.
   * - Throughput
     - One replayed descriptor a cycle a cluster: 4,000 M descriptors/s,
       missed under sustained traffic as at 875 MHz (section 14.3).
   * - SRAM power for IR
     - 4.6 mW for each 256x128 macro and 2.3 mW for the 256x64 macro: the
       4 and 2 mW of section 8, which hold at 875 MHz, scaled to 1000 MHz,
       because the macros' power is access power.

14.2 Trial
----------

The grade was synthesized and placed at 1000 MHz on the updated kit with
scan flops, clock gates, derates and uncertainty, and its paths were read
by group (runs/, Grade trial). Synthesis gave 96,652 cells and the 9
macros (24,362 registers, 14,168.3 um2 of cells) against the plan's
estimate of about 105,000. Every planned risk group was positive at SS after detailed
placement, with ideal clocks: the worst path of the design +25.0 ps (the
replay select into the sequencers' stage-1 registers), the message inputs
+53.0 ps, ``pri``'s worst sign-off path (pcie_rsp_valid into R0) +83.0 ps,
the coalescing key broadcast +69.5 ps, into the slot tags +60.3 ps, the
resolve +75.5 ps, the release broadcast +154.3 ps, the replay merge
+275.4 ps and the SRAM read paths +392.5 ps. No group was short, so the
latency targets keep their spare cycles and no register was added between
the coalescing compare and the resolve.

14.3 Latency and throughput
---------------------------

The grade's pipeline is ``pri``'s (sections 2 and 3), so its latencies in
cycles are ``pri``'s. The table gives them at 1000 MHz, measured by the
bench with ``+period_ns=1.0`` in the grade's recorded whole sign-off of
release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Cycles
     - Time at 1000 MHz
   * - Fault to Page Request
     - 6 cycles
     - 5
     - 5.0 ns
   * - PRG Response to first replay
     - 8 cycles
     - 7
     - 7.0 ns
   * - Replay throughput, sustained, engines 0 and 1
     - 4,000 M descriptors/s
     - one every two cycles a cluster
     - 2,000 M descriptors/s, missed
   * - Replay throughput, sustained, four engines
     - 4,000 M descriptors/s
     - 0.995 a cycle a cluster
     - 3,981.8 M descriptors/s, missed
   * - Drain rate of filled queues
     - none
     - one a cycle a cluster
     - 4,000 M descriptors/s

14.4 Implementation
-------------------

The grade runs the flow of ``pri`` with ``LEVEL=pri_1000`` (flow/pri_1000.mk)
into build/pri_1000. The routed and filled layout is finished by a scripted
ECO stage (flow/pri_1000_eco.mk) that takes the kit-update ECO's scripts:
extraction with the kit's via resistances, setup and then hold repair at FF
on those parasitics with larger sizes and new buffers only, the next larger
size for each scan_en repeater that misses the slew limit there,
legalization of the changed cells alone, reroute of the touched nets and of
the nets at the router's remaining violations, and refill. Hold at FF is
repaired with BUFx2 and larger buffers, since the updated kit has no
hold-buffer cell. The figures of the layout are in the README's targets
table and in runs/, Release 2.1.
