..
   ---------------------------------------------------------------------------
   interface.rst   Ports, words, registers and their rules
   ---------------------------------------------------------------------------

========================
Waddington-PRI Interface
========================

Waddington-PRI connects four DMA clusters, the endpoint's PCIe controller and
the fabric's AHB-Lite bus. Each cluster has a fault port, on which its four
engines report translation faults, and a replay port, on which stalled
descriptors come back. The PCIe controller takes Page Requests and returns
PRG Responses. Software controls the block through a small register file. The
design behind these ports is given in the Waddington-PRI Specification.

1 Ports
=======

The table below lists every port. Cluster ports exist for c = 0 to 3. Every
output that switches is driven from a register, and every input that switches
goes first into a register.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 875 MHz
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, 250 MHz, asynchronous to clk
   * - hrst_n
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, released on an hclk edge
   * - flt{c}_valid
     - in
     - 1
     - clk
     - Fault word valid
   * - flt{c}_ready
     - out
     - 1
     - clk
     - Fault port ready
   * - flt{c}_data
     - in
     - 160
     - clk
     - Fault word (section 3.1)
   * - rpl{c}_valid
     - out
     - 1
     - clk
     - Replay word valid
   * - rpl{c}_ready
     - in
     - 1
     - clk
     - Replay port ready
   * - rpl{c}_data
     - out
     - 144
     - clk
     - Replay word (section 3.2)
   * - pcie_req_valid
     - out
     - 1
     - clk
     - Page Request valid
   * - pcie_req_ready
     - in
     - 1
     - clk
     - Page Request ready
   * - pcie_req_data
     - out
     - 128
     - clk
     - Page Request word (section 3.3)
   * - pcie_rsp_valid
     - in
     - 1
     - clk
     - PRG Response valid
   * - pcie_rsp_ready
     - out
     - 1
     - clk
     - PRG Response ready
   * - pcie_rsp_data
     - in
     - 64
     - clk
     - PRG Response word (section 3.4)
   * - ahb_hsel
     - in
     - 1
     - hclk
     - Slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - Byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     - Transfer type
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - Write when 1
   * - ahb_hsize
     - in
     - 3
     - hclk
     - Transfer size, word (2) only
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - Write data
   * - ahb_hready
     - in
     - 1
     - hclk
     - Previous transfer complete
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - Read data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - Constant 1, because every transfer completes without wait states,
       also during reset as AHB-Lite requires
   * - ahb_hresp
     - out
     - 1
     - hclk
     - Constant 0 (OKAY), because no access is refused
   * - scan_en
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 17
     - both
     - Chain inputs, chains 0 to 15 on clk, chain 16 on hclk
   * - scan_out
     - out
     - 17
     - both
     - Chain outputs

2 Handshakes
============

The fault, replay, Page Request and PRG Response ports use valid and ready.
A transfer takes place at a rising edge of clk at which valid and ready are
both 1. Once valid is 1 it stays 1, with the data unchanged, until the
transfer. The block keeps this rule on its outputs and expects it on its
inputs. No ready output of the block depends on the valid of the same port in
the same cycle.

flt{c}_ready is 1 while the core is enabled, the clk logic is out of reset and
the intake FIFO of cluster c can take a fault. pcie_rsp_ready is 1 whenever
the clk logic is out of reset, from the edge after it leaves reset (section
8.1), so the PRG Response port never pushes back.
rpl{c}_ready and pcie_req_ready can be held at 0 for any time without loss.

The AHB-Lite port is a slave with zero wait states. A transfer is an address
phase at an hclk edge with ahb_hsel, ahb_hready and ahb_htrans[1] at 1
(NONSEQ or SEQ). IDLE and BUSY are ignored. Write data is taken in the data
phase, and read data is driven in the data phase. Registers are written only
by word transfers (ahb_hsize = 2), and byte and halfword writes are ignored.
A read of any size returns the whole word. All 12 address bits are decoded,
so an address that is not a multiple of 4 is unmapped.

3 Words
=======

3.1 Fault word
--------------

The table below gives the fault word, flt{c}_data. The global engine number is
4c + engine.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - descriptor
     - Returned unchanged on the replay port
   * - [97:96]
     - engine
     - Engine within the cluster
   * - [99:98]
     - stream
     - Stream within the engine
   * - [119:100]
     - PASID
     - Process address space ID
   * - [155:120]
     - page
     - Page number, virtual address bits 47:12
   * - [156]
     - read
     - Access type
   * - [157]
     - write
     - Access type
   * - [158]
     - execute
     - Access type
   * - [159]
     - parked
     - 1 when the engine holds the descriptor behind an earlier fault of its
       stream. A parked descriptor carries no translation request of its own.

3.2 Replay word
---------------

The table below gives the replay word, rpl{c}_data. A run is a sequence of
descriptors of one stream that share one group. Every descriptor of a run
carries the run's outcome and page.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - descriptor
     - As received
   * - [97:96]
     - engine
     - As received
   * - [99:98]
     - stream
     - As received
   * - [100]
     - error
     - 1 when the code is not 0. The engine completes the descriptor with an
       error.
   * - [104:101]
     - code
     - Response code of the run's group
   * - [140:105]
     - page
     - Page number of the run's group
   * - [141]
     - read
     - Access type as received
   * - [142]
     - write
     - Access type as received
   * - [143]
     - execute
     - Access type as received

A parked descriptor that arrives while its stream holds nothing in the block
(section 4.3) starts a run of its own, which is released at once. Its code is the stream's
last outcome (the code of the stream's last replayed run, 0 after a clk
reset), and its page is its own page field.

3.3 Page Request word
---------------------

The Page Request word, pcie_req_data, follows the Page Request message of
the Page Request Services section of the PCI Express Base Specification. The
table below gives every bit, with the reason for each constant.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Value
   * - [0]
     - read requested
     - OR of the read bits of the faults that open the group (section 4.1)
   * - [1]
     - write requested
     - OR of the write bits, as for read
   * - [2]
     - last
     - Always 1, because each group is sent as one request
   * - [10:3]
     - PRG index [7:0]
     - Group index
   * - [11]
     - PRG index [8]
     - Always 0, because the block uses 256 indices
   * - [47:12]
     - page address [47:12]
     - Page number of the group
   * - [63:48]
     - page address [63:48]
     - Always 0, because the engines use 48-bit addresses
   * - [83:64]
     - PASID
     - PASID of the group
   * - [84]
     - execute requested
     - OR of the execute bits, as for read
   * - [85]
     - privileged mode requested
     - Always 0, because the engines run in user mode
   * - [86]
     - PASID present
     - Always 1, because every request carries a PASID
   * - [127:87]
     - reserved
     - Always 0

3.4 PRG Response word
---------------------

The table below gives the PRG Response word, pcie_rsp_data.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - PRG index
     - Index of the group answered
   * - [12:9]
     - response code
     - Section 3.5
   * - [32:13]
     - PASID
     - PASID of the group answered
   * - [63:33]
     - unused
     - Ignored

A response matches a group when index bit 8 is 0, index bits 7:0 equal the
group's index, the PASID equals the group's PASID and the group is open
(allocated and not yet answered). Any other response is unexpected. It is
counted in COUNTS[15:0], which saturates at 65,535, it sets STATUS[4], and it
is dropped. A repeated or stale response is unexpected unless a new open group
has taken its index and PASID (section 7).

3.5 Response codes
------------------

The response codes are those of the PCI Express Base Specification. The table
below gives how the block treats them.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Code
     - Name
     - Outcome
   * - 0
     - Success
     - Descriptors replayed with error 0
   * - 1
     - Invalid Request
     - Descriptors replayed with error 1
   * - 15
     - Response Failure
     - Descriptors replayed with error 1
   * - other
     - Reserved
     - Treated as a failure, descriptors replayed with error 1

4 Operation
===========

4.1 Faults and groups
---------------------

A fault that is not parked asks for a translation of {PASID, page}. When an
open group has that key, the fault joins it. When no group has the key, the
block allocates a group and a PRG index and sends one Page Request. Faults
with one key in the same cycle, on any ports, form one group, and faults with
one key that are accepted in consecutive cycles also land in one group. Faults
with one PASID and page but a different access type join the same group.

A Page Request asks for the access types of the faults that open its group.
These are the fault that allocates the group, every fault on its key that is
accepted on any port in the same cycle as that fault or in the next cycle,
and every fault
on its key accepted earlier that is still waiting at the allocation. For a
fault on the key accepted two or more cycles after the allocating fault the
choice is free. A later descriptor that needs another access type can fault
again after its replay.

A fault on the key of a group that has been answered, but whose entry has not
yet been freed, joins that group and is released at once with its code.

A parked descriptor asks for no translation and sends no Page Request. It is
stored behind the earlier descriptors of its stream and is replayed with the
run it joins.

4.2 Responses and release
-------------------------

A PRG Response that matches a group answers it. Every descriptor of the group
is released with the response code, whether it joined before or in the cycle
of the response. A failure returns the descriptors with error 1. They are
replayed and are never dropped.

The host must send exactly one PRG Response for each Page Request. A repeat
in the cycle after the first response is dropped as unexpected. A later
repeat is dropped as long as no new open group has its index and PASID, and
otherwise it answers that group (section 7).

4.3 Replay order
----------------

The descriptors of one stream are replayed in the order in which they were
accepted, provided the engines keep the rules of section 5. A descriptor is
held by its stream until it has been read from its replay SRAM, and up to
four descriptors of a cluster can wait for the replay port after that. A
stream holds at most two runs. A descriptor starts a new run unless it is
parked behind descriptors still held for its stream, or its group is not yet
answered and the stream's last run belongs to the same group and is not yet
released. A fault that would start a third run in its stream waits until the
stream's first run has been read from its SRAM, and the fault port of its
cluster waits with it.
The replay of a stream starts when the run at its head has been released. The
order of replays between streams, between engines, and between the two
engine pairs of a cluster is free.

4.4 Enable
----------

The fault ports accept faults only while CTRL.enable has reached the core
(STATUS[0] = 1). Clearing the enable stops acceptance. Faults already accepted
are resolved and replayed as usual. Responses and replays continue whether or
not the core is enabled.

5 Engine port rules
===================

The engines of a cluster must keep the rules below. The block relies on them
to avoid deadlock and to keep each stream in order.

#. An engine has at most 120 descriptors that are stored in the block or have
   been replayed and not yet executed. A descriptor that is returned on the
   fault port after a second fault counts once. The two engines of a pair
   then need at most the 240 slots of their SRAM, and a returned descriptor
   always finds a slot.
#. After a replayed descriptor of a stream faults again, the engine sends no
   new descriptor of that stream until every descriptor of the stream that it
   sent earlier has been replayed and, where it faulted again or had to wait
   behind the new fault, has been returned on the fault port.
#. A descriptor is sent as parked only behind an outstanding fault of its
   stream or behind descriptors of its stream that are stored in the block.
#. An engine does not hold rpl{c}_ready at 0 while it waits for flt{c}_ready.
   Rule 1 lets it take every replay while a returned descriptor waits, and a
   replay port held for the fault port can stop the replay that the fault
   port is waiting for.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide at the offsets below. Unmapped offsets read 0
and ignore writes. Reserved bits read 0. Writes to read-only registers are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 18 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5052_4931
     - [31:0] block identifier ("PRI1" in ASCII)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x008
     - STATUS
     - RO
     - section 6.2
     - [5:0] status flags
   * - 0x00C
     - COUNTS
     - RO
     - 0
     - [15:0] unexpected responses, [21:16] open groups
   * - 0x010
     - CLEAR
     - WO
     -
     - [0] write 1 to clear STATUS[3]. Reads 0.
   * - 0x020
     - PRG_INDEX
     - RW
     - 0
     - [7:0] PRG table index
   * - 0x024
     - PRG_STAT
     - RO
     - 0
     - [0] done, [1] error
   * - 0x028
     - PRG_DATA0
     - RO
     - 0
     - PRG table entry [31:0]
   * - 0x02C
     - PRG_DATA1
     - RO
     - 0
     - PRG table entry [63:32]

6.2 Fields
----------

The table below gives the fields of STATUS. Mirrored fields are snapshots of
clk registers and follow them within 20 hclk cycles. They read 0 while
STATUS[1] is 1, and after a reset of either domain they read 0 until the
first snapshot arrives, within 20 hclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 46

   * - Bit
     - Name
     - Reset
     - Meaning
   * - [0]
     - core enabled
     - mirror
     - The enable as held in the core
   * - [1]
     - core in reset
     - synchronized
     - 1 while the clk logic is in reset, within 3 hclk cycles
   * - [2]
     - write pending
     - 0
     - 1 from a CTRL write until the clk side has acknowledged or refused
       it, or until it is cancelled before it is sent
   * - [3]
     - write cancelled
     - 0
     - Sticky. Set when a CTRL write is cancelled by a clk reset
       (section 8.1). A cancelled write has no effect on the core.
   * - [4]
     - unexpected response
     - mirror
     - Sticky in clk. Set by an unexpected PRG Response, cleared only by a
       clk reset.
   * - [5]
     - read busy
     - 0
     - 1 from a PRG_INDEX write until its indirect read is done

COUNTS[15:0] mirrors the count of unexpected responses, which saturates at
65,535 and is cleared only by a clk reset. COUNTS[21:16] mirrors the number of
open groups, which have been allocated and not yet answered.

The PRG table entry returned in PRG_DATA1 and PRG_DATA0 has the layout below.
The engine mask bit of engine e of cluster c is 4c + e.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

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
     - Engines of the faults in the group
   * - [27:22]
     - page count
     - Faults in the group, each counted once, saturating at 63
   * - [63:28]
     - page
     - Page number

An entry is written when its group is allocated and again after its
response. The allocation write has state open, code 0, and its engine mask and page
count cover the faults that open the group (section 4.1). An indirect read
of an open group returns these. The response write has state success or
failed, the code, and the engine mask and page count of every fault that
joined up to and including the cycle in which the response was matched.
Faults that join later are not recorded. The table is not cleared by any
reset, and an entry that has not been written since power-up reads undefined
data.

6.3 Register access
-------------------

A read returns the register file's state at the hclk edge that ends its
address phase, after all earlier writes, so a read in the transfer that
follows a write to the same register returns the written value. The hclk
bounds of sections 6.2 and 8.1 count to that edge.

A write to CTRL starts a handshake to the clk side and sets STATUS[2]. CTRL
reads back the last value written in hclk, which can differ from the core's
enable after a clk reset or a cancelled write. STATUS[0] gives the core's
value. It changes within 20 hclk cycles after STATUS[2] falls. A write to
CTRL while STATUS[2] is 1 is queued. CTRL takes the new value at once, and
the core receives the last value written once the handshake in progress has
finished.

A write to PRG_INDEX starts an indirect read of that table entry. It clears
PRG_STAT and sets STATUS[5]. When the read completes, PRG_DATA0 and
PRG_DATA1 hold the entry, PRG_STAT[0] is set and STATUS[5] falls. The read
waits for a cycle in which the table port has no write, so sustained traffic
can delay it. A write to PRG_INDEX while STATUS[5] is 1 is queued. The read
in progress is dropped without changing PRG_STAT, PRG_DATA0 or PRG_DATA1, and
the new read starts once its handshake has finished. A read requested while
STATUS[1] is 1, or refused by the clk side because the core entered reset,
completes with PRG_STAT[0] and PRG_STAT[1] set, and PRG_DATA0 and PRG_DATA1
keep their earlier value.

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free. A key is the pair
{PASID, page}.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Faults with one key in one cycle on several ports
     - One group and one Page Request, which carries the OR of their access
       bits. Among the ports that can take a new run, the lowest-numbered
       one allocates.
   * - Faults with one key accepted in consecutive cycles, on one port or
       on several
     - One group and one Page Request, also when a port is held between
       acceptance and resolve.
   * - Faults that need new groups, on several ports at once
     - The lowest-numbered port whose fault can take a new run allocates.
       At most one group is allocated every other cycle, and the other
       faults wait.
   * - Fault with the key of an open group, in any later cycle
     - Joins the group.
   * - Fault that joins a group in the cycle in which the group's response
       is matched
     - Joins and is released by that response, with its code, like a fault
       that joined earlier.
   * - Fault with the key of an answered group, accepted two or more cycles
       after the group's last member
     - Free. It joins the group and is released at once with its code, or it
       opens a new group with its own Page Request. Both are correct.
   * - Fault compared with its key's group in the cycle in which that
       group's entry is freed
     - The fault is taken as a miss. It never joins a freed group or one
       that reuses its entry, and opens or joins a group for its own key.
   * - Release of a stream's run in the cycle in which a new descriptor of
       that stream is stored
     - The descriptor is replayed after every earlier descriptor of its
       stream. It is released with the run only when it belongs to the run's
       group.
   * - Descriptor of an answered group whose stream's last run carries the
       group's index
     - The descriptor starts a new run, released at once, behind that run.
   * - SRAM write and read in the same cycle
     - The write is made and the read waits. This is seen at the ports only
       as replay timing.
   * - PRG table port
     - The response write is made first, then the allocation write, then the
       indirect read. An allocation write still waiting when its index gets
       a response write is dropped, and the entry keeps the response write.
       An indirect read returns the entry as it was at some cycle between
       the PRG_INDEX write and PRG_STAT[0].
   * - PRG index reuse
     - An index is given to a new group only after the earlier group with
       that index has been answered and its coalescing entry freed.
       Descriptors of the earlier group still stored keep their code and
       page and are never released or joined by the new group. Indices are
       given in turn (round robin), starting after the last index
       allocated, and every index that is still held is skipped. The next
       index is looked for right after each allocation, so an index freed
       after the search has passed it waits for the next lap. An index is
       given again only after at least 87 other allocations. Bit 8 is
       always 0.
   * - Two responses for one group
     - The first answers the group. The second is unexpected when it follows
       in the next cycle, or later while no new open group has its index
       and PASID. The host sends one response for each Page Request
       (section 4.2).
   * - Response with index bit 8 set, another PASID, or no open group
     - Unexpected. This covers stale responses from before a clk reset.
   * - Repeated or stale response whose index and PASID match a new open
       group
     - Taken as that group's response. The host rule of section 4.2 and the
       software rule of section 8.1 prevent this case.
   * - Fault that would start a third run in its stream
     - Waits, and holds the fault port of its cluster, until the stream's
       head run has been read from its SRAM. Nothing is lost and the order
       is kept.
   * - No free coalescing entry, no free PRG index, or the request FIFO full
     - A fault that needs a new group waits and holds its port. Other ports
       go on with faults that join or are parked. The wait ends once enough
       groups have been answered, because faults still waiting in the block
       hold at most 16 answered groups.
   * - SRAM with no free slot after the writes in flight
     - The fault for that SRAM waits and holds its port. The 240 free slots
       of an SRAM can all be used.
   * - rpl{c}_ready at 0
     - Reads for that cluster stop. Faults are still stored.
   * - pcie_req_ready at 0
     - Requests queue. When the queue is full, new groups wait.
   * - Release and the creation of a run with the released tag in one cycle
     - The new run is released.
   * - CLEAR write in the same hclk cycle as a new cancellation
     - STATUS[3] stays set.
   * - CTRL write while STATUS[2] is 1
     - Queued. The core receives the last value written.
   * - PRG_INDEX write while STATUS[5] is 1
     - Queued. The read in progress is dropped and only the last index is
       read.
   * - CTRL write or PRG_INDEX write while STATUS[1] is 1
     - The CTRL write is cancelled and sets STATUS[3]. The indirect read
       completes with PRG_STAT[0] and PRG_STAT[1] set.
   * - CTRL write or PRG_INDEX write in the first cycles after hrst_n rises
     - Taken and queued, with STATUS[2] or STATUS[5] at 1. Its handshake
       starts once the hclk side has settled (section 8.2).

8 Resets
========

No port accepts a transfer while the logic behind it is in reset. rst_n and
hrst_n can be asserted independently. rst_n must stay low for at least 6
cycles of a running clk. The clk logic is then in reset for at least 5
cycles, which an hclk edge always samples.

8.1 Reset of clk alone
----------------------

rst_n is asynchronous and passes a two-stage synchronizer. The edges below
are rising edges of clk, counted from the first edge at which the
synchronizer's first stage takes the new level of rst_n. That is the first
edge after rst_n changes, or the second when rst_n changes within the setup
or hold window of the first. The table below gives the edges after a fall
and after a rise of rst_n.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - rst_n
     - Edge
     - Event
   * - fall
     - 1
     - The first synchronizer stage takes 0.
   * - fall
     - 2
     - The second stage takes 0 and the port reset is asserted.
   * - fall
     - 3
     - flt{c}_ready, rpl{c}_valid, pcie_req_valid and pcie_rsp_ready are
       cleared. A transfer can still complete at this edge. The core reset is
       asserted.
   * - fall
     - 4
     - The clk logic is reset at this edge and at every later edge until
       edge 3 after the rise.
   * - rise
     - 1
     - The first synchronizer stage takes 1.
   * - rise
     - 2
     - The second stage takes 1 and the port reset is removed.
   * - rise
     - 3
     - The clk logic and the port registers are reset for the last time.
       The core reset is removed.
   * - rise
     - 4
     - The clk logic runs. pcie_rsp_ready becomes 1.
   * - rise
     - 5
     - First edge at which a transfer can complete.

The ready and valid outputs are therefore 0 at every edge at which the clk
logic is in reset, and no transfer completes into it. A fault or response
taken at edge 3 after the fall or earlier is dropped with the rest of the
state. STATUS[1] is 1 within 3 hclk cycles after edge 4 after the fall.

The reset drops every stored descriptor, open group, queued Page Request and
queued replay. It clears the core enable, the unexpected count and flag, and
the last outcome of every stream. It does not clear the PRG table. The hclk
domain is not reset, and shows the reset as STATUS[1].

The register file's handshakes are safe against the reset. The clk side
refuses every request that it sees in reset, or before it has seen the
request low after the reset, and the hclk side ends a request that it has
sent only on an acknowledge or a refusal. A CTRL write is therefore either
acknowledged or cancelled. It is cancelled when it has not been sent by the
time STATUS[1] rises, when it is written while STATUS[1] is 1, or when the
clk side refuses it, and the cancellation sets STATUS[3]. After the reset the
core is enabled only by a write that the clk side has acknowledged after the
reset. An indirect read refused by the clk side, or requested while
STATUS[1] is 1, completes with PRG_STAT[0] and PRG_STAT[1] set.

A response offered at the rise of rst_n completes at edge 5 and is
unexpected, as is every response until new groups exist. The fault ports stay
not ready until software sets CTRL.enable. rpl{c}_valid and pcie_req_valid
stay 0 until new faults arrive.

Software sets CTRL.enable only once every response to a Page Request sent
before the reset has arrived. The allocator restarts at index 0 after the
reset, and a response still on its way could otherwise answer a new group
with the same index and PASID. Each old response that the host transfers
after pcie_rsp_ready has returned to 1 counts as unexpected, so software
waits until COUNTS[15:0], which the reset cleared, has risen by the number
of those responses, and until the host reports that it has discarded the
others. A response transferred at the first three edges after the fall
completes its handshake but is dropped uncounted, so software does not count
it.

8.2 Reset of hclk alone
-----------------------

hrst_n is synchronous to hclk. The hclk logic is in reset at every hclk edge
at which hrst_n is 0, and a transfer whose address phase falls at such an edge
is ignored. ahb_hreadyout stays 1 and ahb_hresp stays OKAY. A transfer in the
first cycle after hrst_n rises is taken.

The core does not change. Its enable, groups, stored descriptors and counts
stay as they are. CTRL, PRG_INDEX, PRG_STAT, PRG_DATA0, PRG_DATA1 and
STATUS[2], STATUS[3] and STATUS[5] read 0. A CTRL write in progress at the
reset either reaches the core or is lost, and STATUS[0] shows which. An
indirect read in progress is abandoned.

No handshake with the clk side starts until seven hclk cycles after hrst_n
rises. The clk side may be answering a request that the reset dropped, and
its answer has left the synchronizers by then, so it cannot complete a new
configuration write, status mirror or indirect read. A CTRL or PRG_INDEX
write from the first cycle after hrst_n rises is taken and queued, with
STATUS[2] or STATUS[5] at 1, and its handshake starts once the seven cycles
have passed. The mirrored fields read 0 until the first snapshot arrives.

9 Figures
=========

9.1 Latency
-----------

A latency is the number of rising edges of clk from the edge at which the
input transfer takes place to the first edge at which the output's valid is
seen at 1. Both figures are measured by the bench run test=latency without
contention. The table below gives them. The measured figures are given in
the Waddington-PRI Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Figure
     - From, to
     - Design
     - Limit
   * - Fault to Page Request
     - Fault transfer on flt{c}, pcie_req_valid with the group's Page Request
     - 5 cycles
     - 6 cycles
   * - PRG Response to first replay
     - Response transfer, rpl{c}_valid with the group's first descriptor
     - 7 cycles
     - 8 cycles

For the first figure the core is enabled, the pipeline and request queue are
empty, pcie_req_ready is 1, a coalescing entry, a PRG index and an SRAM slot
are free, and the stream has fewer than two runs. For the second the group's
first descriptor is at the head of its stream, no other stream of the cluster
is being replayed, the cluster has no fault traffic and rpl{c}_ready is 1.

9.2 Throughput
--------------

The throughput figure is the replay rate under sustained traffic. The bench
run test=workload offers a word on every fault port in every cycle that the
rules of section 5 allow. A stream that holds nothing gets a fault on one of
12 keys, and a stream that holds descriptors gets parked words. The host
answers each Page Request 60 to 120 cycles after it, with a failure code in
10% of the responses, and every rpl{c}_ready stays at 1. For each cluster c
the run counts the descriptors D(c) replayed in a window of W = 40,000
cycles after 3,000 cycles of warm-up. The figure is

   replay_mdesc_per_s = sum over c of D(c) / W x 1000 / period_ns

in M descriptors/s, and the limit is 3,500 at 875 MHz. The run measures two
phases and gives the lower figure: the traffic spread over the four engines
of every cluster, and the traffic on engines 0 and 1 of every cluster.

Each replayed descriptor costs one write and one read of its engine pair's
single-port SRAM, and a write goes first (section 7). An engine pair
therefore replays at most one descriptor every two cycles under sustained
traffic, and a cluster replays one a cycle only when its two pairs share the
traffic exactly (Waddington-PRI Design Review, OP-4). The measured figures
are given in the Waddington-PRI Specification, section 9. Before the
sustained phases the run also measures the drain rate, at which queues
filled while the responses were held back are replayed with no fault
traffic, as replay_drain_mdesc_per_s. A cluster drains one descriptor in
every cycle. The run gives the activity for the power analysis.
