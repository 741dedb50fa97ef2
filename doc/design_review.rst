..
   ---------------------------------------------------------------------------
   design_review.rst   Plan review findings and their fixes
   ---------------------------------------------------------------------------

============================
Waddington-PRI Design Review
============================

1 Plan and specification
========================

The plan was reviewed before design work, from the requirements and the plan
alone. Findings OP-1 to OP-5 concern ordinary operation, LIM-1 to LIM-5 limits,
errors and mode changes, and BUD-1 to BUD-3 the budgets. A second review of
the plan gave cases R2-1 to R2-6. The specification written from the fixed
plan was then reviewed in the same way and gave cases S-1 to S-7, which led
to the present revision of the design. The protocol models gave cases M-1 to
M-3 (Waddington-PRI Specification, section 13), a simulation of hclk resets
gave case V-1, and a control mutant that the bench did not catch gave case
V-2. Each finding below held for the document or design examined and, except
OP-4, is fixed in the Waddington-PRI Specification and the Waddington-PRI
Interface.
Severity is high where the design would fail a requirement or sign-off, and
medium where it would lose rate or margin or return a wrong register value.

The table below gives each finding with the test or run that covers it. Bench
runs are named by their test, and the message model and pipeline model run
under make model. A case that no bench run reaches is said so in its row.

.. list-table::
   :header-rows: 1
   :widths: 7 31 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - A parked descriptor one cycle behind a new fault of its stream sees the
       stream before the fault has a tag, and is replayed first or with a
       stale tag. Two faults of one stream in consecutive cycles can both pass
       the two-run check.
     - high
     - Tags, run counts and the third-run check are decided at resolve. The
       core corrects the cluster's flags for its own resolve of the cycle
       before, and the cluster appends or starts a run from its exact state.
     - test=runs, pipeline model
   * - OP-2
     - A join whose SRAM write waits behind a long drain misses its group's
       release, or a walk reads the slot before it is written.
     - high
     - Writes have priority over reads. The stream context is updated with
       the write, and a walk stops at the run boundary.
     - test=responses
   * - OP-3
     - A walk reads the PRG table for its tail run's state in the cycles of
       that group's response, sees it open, and the broadcast passes the
       stream by.
     - high
     - The broadcast is compared with the unreleased head and tail runs of
       every context, and each run keeps its released flag and code. The
       table is never read for control.
     - test=responses, pipeline model
   * - OP-4
     - Every replayed descriptor costs a write and a read of a single-port
       SRAM, so a cluster with one streaming engine replays at most once
       every two cycles.
     - high
     - Not fixed. The figure is measured under sustained traffic, where
       the block misses 3,500 M descriptors/s. The miss is listed in the
       README and in signoff/pending. A cluster drains stored released
       descriptors at one a cycle.
     - test=workload (replay_mdesc_per_s, replay_drain_mdesc_per_s)
   * - OP-5
     - A walk sees a run's end only after reading past it, and a released
       tail run needs a table read, so short runs halve the rate.
     - medium
     - The context keeps the first slot of the tail run, and the walk stops
       there.
     - test=workload with one-descriptor runs
   * - LIM-1
     - A fault joins a group in the cycle its response is matched, and the
       one-time release misses it. The stream hangs.
     - high
     - Joins and closes are resolved in one stage. A later join is released
       at once, and the broadcast also compares the result of its own cycle.
       A parked descriptor for an empty stream is released at once with the
       last outcome.
     - test=coalesce, message model
   * - LIM-2
     - After a reset of clk alone the indices look free while the host still
       holds them, so an old response releases a new group.
     - high
     - The core stays disabled after a clk reset until software enables it,
       once the host holds no earlier Page Request. Responses must match
       index and PASID.
     - test=clk_reset
   * - LIM-3
     - The kit's macro models OR a write into the old word and drive X after
       an idle cycle, so a reused slot reads wrong.
     - high
     - Both macros are simulated with the project's own models, which have
       an ordinary write. The read register captures in the cycle after the
       read, and the output queue absorbs a falling rpl_ready.
     - own models in every simulation, slot reuse in test=workload
   * - LIM-4
     - An AHB transfer in the first cycle after hrst_n rises meets a
       synchronizer that still holds the slave in reset, and is lost.
     - high
     - hrst_n is timed as an hclk input and used directly as the synchronous
       reset of the hclk domain.
     - test=hclk_reset
   * - LIM-5
     - After a reset of one domain the register file shows a value that the
       core has lost, an hclk reset fakes a handshake toggle, and an indirect
       read during a clk reset hangs the bus.
     - high
     - The configuration lives only in clk registers, written by a four-phase
       handshake and shown through a status mirror. Indirect reads are posted
       and complete with an error while the core is in reset.
     - test=clk_reset, test=hclk_reset, test=registers
   * - BUD-1
     - Four macro pairs with 25 um channels take 233.8 um of a 234.6 um core
       and leave no room for 2 um halos.
     - high
     - Channels are 20 um. A pair is 53.44 um and the band about 214 um.
     - floorplan check script (CI)
   * - BUD-2
     - M7 is vertical only, so the trunk cannot run east on it, and a trunk
       ending at the core center lands in the SRAM band. A 100 ps trunk and a
       250 ps tree leave nothing for the ECO.
     - medium
     - The trunk runs east on M6 and north on M7 to a point under the band.
       The trunk is held to 100 ps and the tree to 220 ps, which keeps 30 ps.
     - clock insertion and skew script
   * - BUD-3
     - IR drop planned at the typical corner is 23% worse relative to the
       supply at SS, 0.63 V. In the worked case 2.74% became 3.39%.
     - medium
     - The drop is judged at SS with currents at 0.63 V, and the limits set
       the power corner to SS.
     - sign-off ir check
   * - R2-1
     - A fault's registered hit is on an entry that was freed one cycle
       before. The fault joins a group whose release has passed, or a group
       of another page, and its stream hangs.
     - high
     - Each fault is compared once, on entry to its port's resolve queue. A
       queued hit pins its entry, and an allocation converts the queued
       misses on its key in the next cycle. A hit recorded in the cycle in
       which its entry is freed is recorded as a miss.
     - test=coalesce
   * - R2-2
     - With a full replay queue a replayed descriptor faults again and must
       go back through a fault port that is blocked by descriptors waiting
       for slots. The engine stops taking replays and no slot is freed.
     - high
     - Port rule. Each engine has at most 120 descriptors stored or replayed
       and not yet executed, so a returned descriptor always finds a slot
       under the exact slot check of S-3.
     - test=limits
   * - R2-3
     - A replayed descriptor that faults again starts a new run, and later
       descriptors of its stream are appended around it out of their
       original order.
     - high
     - Port rule. After a replayed descriptor faults again, its engine sends
       no new descriptor of that stream until every earlier one has been
       replayed and, where needed, returned.
     - test=runs, message model
   * - R2-4
     - Runs that start after their broadcast read their page from the
       single-port PRG table, so one-descriptor runs in four clusters drain
       at about a quarter of the rate.
     - high
     - Each run's page is kept in the stream context (4,608 flops, added to
       the area estimate). The table is never read for control.
     - test=workload with one-descriptor runs
   * - R2-5
     - Faults on one page accepted in consecutive cycles resolve several
       cycles apart when a port is held. The answered entry is freed in
       between and the second fault sends a second Page Request.
     - high
     - A queued fault pins the entry it hit, or is converted by the
       allocation of its key and pins the new entry. An entry is freed only
       when no queued fault pins it.
     - test=coalesce
   * - R2-6
     - A CTRL write whose handshake request is high when rst_n falls
       completes after the reset and enables the core while old Page
       Requests are still with the host.
     - high
     - The clk side refuses a request that it sees in reset, or before it
       has seen the request low after the reset. The hclk side ends a sent
       request only on an acknowledge or a refusal, and a refused or unsent
       write is cancelled and sets STATUS[3].
     - test=clk_reset, test=registers
   * - S-1
     - The pending-counter free rule with a full table. Every entry is open,
       and 16 faults on new pages wait for an entry. Each answered entry
       loads its pending counters with these waiting faults, which resolve
       only after an entry is freed, so no entry is ever freed.
     - high
     - Pins replace the pending counters. Only queued faults that hit an
       entry keep it, so at most 16 entries are pinned, and with at least
       24 entries a waiting miss finds one once groups are answered.
     - test=limits (full coalescing table)
   * - S-2
     - Index reuse behind a released run. An index is reused while a stream
       still stores a released run with that tag, and a fault of the new
       group on that stream is appended to the old run and replayed with the
       old code before its page is mapped. Keeping the index busy instead
       lets one stream's released run hold it for as long as the host
       delays that stream's head run.
     - high
     - A descriptor appends only when it is parked behind stored
       descriptors, or when its group is not answered and the tail run is
       unreleased with the same tag. The broadcast matches only unreleased
       runs. Released runs are never matched again, so an index is reused
       as soon as its coalescing entry is freed.
     - test=runs, test=responses (index laps), test=random
   * - S-3
     - The slot check asks for two free slots. Two engines of a pair at 120
       descriptors need all 240 slots, and a returned descriptor that needs
       the last slot holds its port while the stored descriptors wait for
       its group.
     - high
     - The slot check is exact. A fault is held only when its SRAM has no
       free slot after the writes already in flight.
     - test=limits (full replay queues)
   * - S-4
     - A duplicate PRG Response one cycle after the first passes the R0
       compare while the first marks the entry answered. Both answer the
       group, the code is overwritten and the open-group count falls twice.
     - high
     - R1 takes a matched entry that is already answered as unexpected.
     - test=responses, test=random
   * - S-5
     - An allocation write waits in its buffer behind a burst of response
       writes, the response write for the same index is made first, and the
       allocation write then returns the entry to state open.
     - high
     - A response write for an index drops a buffered allocation write for
       that index, because the response write carries every field.
     - test=registers (table contents). No bench run delays an allocation
       write until its own response.
   * - S-6
     - The port handshake registers reset from the first synchronizer stage.
       That stage can be metastable, and its fan-out to the port registers
       breaks the synchronizer's structure.
     - high
     - The port handshake registers reset from the synchronizer's output,
       and the rest of the clk logic one register later. The stages feed
       nothing else.
     - test=clk_reset, sign-off crossings check
   * - S-7
     - After a clk reset shorter than the synchronizer delay to hclk, a CTRL
       write sent just before the hclk side sees the reset reaches the clk
       side after it has left reset, and the core takes it. The hclk side
       then cancels the write, and STATUS[3] reports a write that took
       effect.
     - high
     - Each handshake has a refusal from clk. The hclk side ends a sent
       request only on an acknowledge or a refusal, so a cancelled write
       was never taken.
     - test=clk_reset. No bench run makes a clk reset shorter than the
       synchronizer delay to hclk.
   * - M-1
     - Index reuse behind a released run, as found by the message model. A
       replayed descriptor faults again, its new group reuses the index of
       a released run still stored in its stream, and the fault is appended
       to that run and replayed with the old group's code.
     - high
     - The append rule of S-2. A released-at-once result always starts a
       new run, and the broadcast matches only unreleased runs, so an index
       is reused as soon as its entry is freed.
     - test=responses (index laps), message model
   * - M-2
     - Software enables the core after a clk reset as soon as the host holds
       no old Page Request. A response sent just before is still on its way,
       the restarted allocator gives its index and PASID to a new group, and
       the response releases that group.
     - high
     - Software enables the core only once every response to an old
       request has arrived. COUNTS[15:0] has then risen by the number of
       old requests answered, and the host has reported the others
       discarded.
     - test=clk_reset, message model
   * - M-3
     - The host repeats a PRG Response. A repeat in a later cycle matches a
       new group that reuses the index with the same PASID and releases it.
     - high
     - R1 checks again that the entry is still open, so a repeat in the
       next cycle is unexpected. The host sends exactly one response for
       each Page Request, and round robin allocation bounds how soon an
       index returns.
     - test=responses, test=random, pipeline model
   * - V-1
     - An hclk reset drops a request that the clk side is already
       answering. The answer is still in the synchronizers when the reset
       ends and completes the first new request, so the status mirror
       captures a stale snapshot. A sweep of 480 hclk resets gave 266 stale
       captures.
     - high
     - No handshake starts until seven hclk cycles after hrst_n rises. A
       CTRL or PRG_INDEX write in the first cycle after hrst_n is taken and
       queued. The same sweep gave no stale capture.
     - test=hclk_reset, test=registers. The 480-reset sweep is not one of
       the bench runs.
   * - V-2
     - The clk side takes an indirect read's request again while its
       acknowledge is high (control mutant 100, a stuck read acknowledge
       term in the register file). The table is read again every five
       cycles until the request falls, and the held read data changes
       while the hclk side may be taking it. The entry returned is a later
       one, which the window of the Waddington-PRI Interface, section 7,
       still allows, or in silicon a word taken while it changes.
     - medium
     - None in the design, which takes a request only while its
       acknowledge is low. The specification now states one table read for
       each indirect read, made within 9.7 ns of the end of the PRG_INDEX
       write (Waddington-PRI Specification, section 4.4).
     - test=registers (seven indirect reads raced by the response of their
       own group), which catches mutant 100. The number of table reads is
       not seen at the ports, and the bench does not look inside the
       design.

2 Kit-update ECO plan
=====================

The plan of the kit-update ECO was reviewed once, before its scripts were
written, from the requirements, the plan, the locked limits and the
sign-off command's documentation, with the same aim of finding failing
cases. Cases ECO-1 to ECO-6 below are fixed in the plan and in the
Waddington-PRI Specification, section 11. Severity follows section 1, and
low marks a case that a later step of the flow would catch. Checks of the
``pri_eco`` level are named as in its sign-off configuration, and the
project's own checks by their make target.

The table below gives each case with the test or run that covers it. The
runs are those of ``make signoff`` at commit 87c293a and the records in
runs/ (Kit-update ECO rounds on the frozen database).

.. list-table::
   :header-rows: 1
   :widths: 7 31 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - A banned cell with no permitted size (AOI31xp33, NAND4xp25,
       OAI211xp5, HAxp5) is rebuilt as an AO or OA cell of size x1 or more
       and an inverter. The frozen check on logic accepts only resized
       cells, buffers, inverter pairs, cloned gates and swapped pins, so a
       single rebuilt instance fails it.
     - high
     - The frozen table of ``pri_eco`` holds the ports, pins, pin order and
       outline only. The function, which the kit update leaves as it is,
       is proved by equivalence with the frozen synthesized netlist.
     - ``pri_eco`` sign-off, frozen and equiv checks, which pass in make
       signoff at 87c293a
   * - ECO-2
     - Timing was to be repaired after routing, and parasitics extracted
       before the database was written. The repair cells would then stay
       unlegalized, with unrouted nets and no supply connection, and an
       extraction in the ECO session misses the router's patches, so the
       placement, routing and grid checks fail.
     - high
     - The order is fixed: replace, repair, legalize with the unchanged
       cells locked, connect supplies, reroute the touched nets, refill,
       connect supplies again, write the database and DEF, and only then
       extract in a separate session. The round repeats on what remains.
     - ``pri_eco`` sign-off, placement, routing, grid and parasitics
       checks, which pass in make signoff at 87c293a
   * - ECO-3
     - The 33 SLVT sequential cells on the banned list are all x1 or
       larger, so a self-check that allows no banned cell of x1 or more
       rejects a correct list, and a check relaxed to pass lets SLVT flops
       through. A clock gate has a statetable and the clock-gating
       attribute, not a flip-flop or latch group, so a parser that looks
       for those groups misses all ten SLVT clock gates.
     - medium
     - An SLVT cell is banned as sequential when it has a flip-flop, bank,
       latch or statetable group or the clock-gating attribute, and the
       self-check compares the list exactly. A database with one SLVT
       clock gate must fail the zero-banned check.
     - Kit derivation self-check on a list without the SLVT clock gates
       (make kit-bad), and the zero-banned check on the frozen database
       (make eco-banned-bad), both of which fail as they must, in CI
   * - ECO-4
     - Besides the per-layer values, the flow's RC settings give one
       signal wire and one clock wire value. Scaling only the per-layer
       values leaves placement estimates at the old capacitance, and a
       self-check of per-layer ratios still passes.
     - medium
     - Every M1 to M7 capacitance in the RC settings is multiplied by 1.12,
       the wire values included, and the self-check compares every field
       with the installed file.
     - Kit derivation self-check on an unscaled copy (make kit-bad), which
       fails as it must, in CI
   * - ECO-5
     - Counted over the routed and filled database, the fill cells raise
       the 5% base to 7,800 instances or more, and the refill's new fill
       counts as added. A hold buffer (HB1 to HB4) swapped for one BUFx2
       loses 13 to 47 ps of fast-corner hold against a +4.0 ps margin, and
       repairing that takes up to 2% of the budget.
     - medium
     - Both counts take standard cells with logic only, and the extra cells
       of a rebuilt network count as added in the figure that is judged. A
       hold buffer becomes permitted buffers with at least its fast-corner
       delay at its load. Release 1.1 swaps it for one BUFx2 and leaves the
       lost delay to hold repair (section 3).
     - ECO change count on its bad input (make eco-changes-bad), which
       must fail, and the FF hold histogram before and after the ECO in
       the ECO's run record: no endpoint under 10 ps after the ECO, against
       78 before
   * - ECO-6
     - Banning FILLERxp5 with the other cells below x1 leaves one-site
       gaps that the refill cannot close.
     - low
     - Fill cells, taps and decaps have no drive strength and no Liberty
       entry, so they are not banned.
     - Statement in the Waddington-PRI Specification, section 11, and
       ``pri_eco`` sign-off drc check, which passes in make signoff at
       87c293a
   * - ECO-7
     - Found by the census of the frozen database, after the review. 13,771
       instances use one of the functions that have no permitted size, and
       each becomes two permitted cells. With 9,018 buffers that keep the
       hold buffers' delay, the replacement alone adds 21% of the logic
       instances against the limit of 5% added or resized.
     - high
     - None within the specification's replacement: the networks alone are
       12.2% of the base after 196 inverter pairs are dropped. The repair
       keeps to sizes and buffers on extracted parasitics (1.45% of the
       base), and the miss stands in signoff/pending with its figure.
     - make eco-changes in make signoff at 87c293a (21.74%), and the census
       and ECO round records in runs/
   * - ECO-8
     - Found by the views check on the final ECO database, after the
       review. The technology LEF gives the cut layers no resistance, so
       the layout flow's and the ECO's extraction leave every via at zero
       ohms. The ECO's worst setup slack at SS read 13.2 ps better there
       than at sign-off, which is why its second repair round aimed 35 ps
       past the limit.
     - medium
     - The hand-off views extract with the kit's via resistances on the cut
       layers, and their SPEF equals sign-off's. The layout flow's and the
       ECO's own extraction are unchanged, so that both databases rebuild
       exactly; a later ECO round should extract with the via resistances.
     - Views check of both levels against make signoff at 87c293a: every
       worst slack and SI-pin slack within 0.1 ps of sign-off's

3 Kit-update ECO revision (release 1.1)
=======================================

After release 1.0 the ECO added or resized 21.74% of the frozen database's
logic instances, 12.2 points of them the networks' second cells and 8.1 the
BUFx2 that rebuilt the hold buffers' delay. A trial with one BUFx2 for each
hold buffer had reached 15.47%. The revision proposed to count the
networks' second cells as part of the swap and to swap each hold buffer one
for one. It was reviewed from the requirements, the whole plan and these
figures. The first change was withdrawn, and the second was kept with the
fixes below. Severity follows section 1.

The table below gives each case with the test or run that covers it. "ECO
of release 1.1" and "Release 1.1" are the records of that name in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 31 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-9
     - OAI221xp5 U1 becomes OA221x2 and INVx1, so one frozen instance
       becomes two. The requirement exempts swaps and their legalization
       and counts every instance added, and nothing in it exempts a cell
       that did not exist before. Counting the second cells as the swap
       would take 12.2 points off the figure and change no cell.
     - high
     - Withdrawn. The binding figure keeps the networks' second cells and
       every repair buffer as added, and the figure without the second
       cells stands beside it. The miss stays listed with its best figure
       and its cause, the frozen netlist's 13,771 instances of functions
       that the updated kit offers at no permitted size.
     - ECO change count (make eco-changes) and its bad inputs
       (eco-changes-bad, eco-changes-hold-bad, in CI); the eco_changes row
       of signoff/pending with the best figure
   * - ECO-10
     - The proposal said that the old count treated the hold chains as
       part of the swap. The figures show 21.74 - 1.45 = 20.29 =
       (13,575 + 9,018) / 111,355 %, so the chain buffers were already
       counted as added.
     - medium
     - The sentence is removed with ECO-9, and the count's definition is
       unchanged.
     - This table, and the count's classes in ECO of release 1.1
   * - ECO-11
     - The trial closed at +11.7 ps of setup on the ECO's own extraction,
       which reads the worst path 13 to 16 ps better than sign-off, mostly
       because it leaves every via at zero ohms. The database handed back
       would fail sign-off by about 4 ps.
     - high
     - The ECO's extraction takes the kit's via resistances on the cut
       layers, as sign-off's does. The remaining difference is measured on
       the worst 100 endpoints at SS and FF, and each repair aim past the
       limit is set from it and recorded. Closure is judged by a whole
       sign-off run.
     - Whole sign-off of ``pri_eco`` in Release 1.1, and the table of the
       ECO's slacks against sign-off's in ECO of release 1.1
   * - ECO-12
     - Hold repair grew from 1,101 buffers in the first round to 2,340 in
       the second, because the second round's setup repair sped up short
       paths after hold had been fixed. A third round of that size adds
       2 points more.
     - medium
     - Each round repairs setup and then hold at FF with a stated margin,
       on extracted parasitics, so that the later round stays small. A
       round that does not converge is stopped and recorded.
     - Buffers and resizes of each round and the FF hold histogram before
       and after, in ECO of release 1.1
   * - ECO-13
     - With hold repair in the swap step and no cell restriction, the
       repair picks HB1xp67 again, and the zero-banned check fails.
     - medium
     - The swap step runs no repair, and every repair command runs with
       the banned list as dont_use.
     - Zero-banned check (make eco-banned) on the ECO database in
       Release 1.1, and its bad input in CI

4 Speed grade pri_1000
======================

The plan of a third level, ``pri_1000``, at 1000 MHz on the updated kit
(Waddington-PRI architecture, section 11) was reviewed once, after release
1.2, from the requirements, the whole plan, the draft limits and the release
1.2 records, and four cases were found. Severity follows section 1. "Grade
trial" and "Grade closure" are the records of that name in runs/.

The grade keeps ``rtl/`` as released: its trial left every planned risk
group positive at placement (section 14.2 of the specification), so no
register was added between the coalescing compare and the resolve, and the
cases G-1 and G-2, which arise only with that register, cannot arise. The
protocol model is therefore not given an added stage; the table says so for
each.

.. list-table::
   :header-rows: 1
   :widths: 7 31 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - With a register added between the coalescing compare and the
       resolve, ports 0 to 3 fault on page 3001 in cycles 0 to 3. Fault C
       compares in cycle 4, when A's entry is not yet written, F4 holds
       another allocation and the key one stage ahead (B) joins rather
       than allocates. A's allocation in F4 then converts misses only in
       the resolve queues, so C, in the added register, allocates a second
       entry: two Page Requests for one page.
     - high
     - Not needed: no register was added between compare and resolve,
       because the trial read the coalescing paths with margin at 1000 MHz
       (key broadcast +69.5 ps, into the slot tags +60.3 ps, resolve
       +75.5 ps at SS after placement). The grade's lookup is ``pri``'s,
       whose conversion rules the protocol model already checks. Had the
       split been made, the plan's three rules and the added stage in the
       model would have been required.
     - This table (no split). The locked bench's test=coalesce (faults on
       one page in consecutive cycles) passes on the grade at 1000 MHz in
       its whole sign-off (Grade closure); the pipeline protocol model is
       ``pri``'s and was not run again, since the grade's pipeline is
       ``pri``'s
   * - G-2
     - The intake FIFO keeps a fault until it is resolved and has 4
       entries. With resolve one cycle later a fault is held from E0 to
       E4, all 4 entries are full after each edge, ready falls every fifth
       cycle, and test=runs (32 faults back to back on one port, accepted
       one a cycle) fails at the fifth.
     - high
     - Not needed: with no added stage, a fault is held from E0 to E3 as
       in ``pri``, and the 4-entry intake and resolve queues keep one
       fault a cycle on each port.
     - This table (no split). The locked bench's test=runs and the
       workload pass on the grade at 1000 MHz (4,000 M descriptors/s,
       fault to Page Request 5 cycles, response to replay 7 cycles), in
       its whole sign-off (Grade closure)
   * - G-3
     - In ``pri``'s core of 47,034 um2, the grade's logic and macros
       would start at 59.2% against the specification's 52%, and at about
       64.6% after detailed placement.
     - medium
     - The grade has its own outline from its trial synthesis: 14,168.3
       um2 of cells and 11,938.1 um2 of macros at 52%, 1.4 to 1, rounded
       to 8 sites and 8 rows, gives a core of 265.248 by 190.080 um (die
       269.568 by 194.400 um, 52,404.0 um2) that starts at 51.8%. It was
       fixed at the grade's RTL freeze (f375062), and die_area_um2 at most
       52,405 is a goal of its locked sign-off limits. Pins keep ``pri``'s
       edges, order and layers.
     - Grade trial; the grade's floorplan check (make grade-floorplan,
       with its fixed-outline item and the bad inputs
       check-floorplan-bad and check-floorplan-bad-outline, in CI); the
       die_area_um2 goal in its whole sign-off; the order-only pin
       comparison with ``pri`` (make pin-order-compare-grade)
   * - G-4
     - cells = 210,000 is twice the estimate of 105,000, and the size check
       allows 1.5 times the setting, so synthesis may reach 315,000 cells
       before it fails.
     - low
     - None, as the review says: the setting is a ceiling against a
       runaway synthesis. The measured count is reported against the
       estimate.
     - Grade trial: 96,652 synthesized cells and the 9 macros (the
       size check counts 96,482 logic cells), against the estimate of
       about 105,000; README cells row
