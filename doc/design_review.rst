.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their cover
.. ----------------------------------------------------------------------------

=============================
Ontario-LSU Design Review
=============================

.. sectnum::
   :suffix: .

Scope
=====

The plan was reviewed before any design work, on the block's requirements
and the plan alone, by reviewers who had no part in writing it. They worked
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards. Only faults that a case could show
were reported. A second review of the plan, on the same two inputs and without
running anything, added five cases. Every fault below has been fixed in the
Ontario-LSU Specification and the Ontario-LSU Interface Specification, and
each row names the test or run that covers it. Tests are runs of the
top-level testbench, named by their +test argument, and runs are recorded
under runs/ with their results. Later work that changes the architecture gets
the same review, and its findings are added here.

The review also worked the pin counts of both levels against their edge
lengths and layer pitches, and the longest boundary paths (about 350 um of
wire, and a derated macro clock-to-output with its wire) against the core
period at SS with OCV, and found no fault there.

First review
============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - With a component-major walk, an aligned unit-stride 128-bit load at
       two slots walks the x components of lanes 0 to 7 through sectors s to
       s+3 and then starts again at s for y. Sector s no longer matches the
       last sector and is requested again, so a partition makes 16 requests
       and a wave 64, taking 64 cycles against 16. A 64-bit load takes 16
       cycles against 8.
     - Lanes are walked in groups of NUM_SLOTS, every dword of a group
       before the next group, and each slot unpacks every component of its
       dword in one cycle. Beat assembly keeps up to four beats open.
     - +test=workload, figures load_b64_cycles_per_wave and
       load_b128_cycles_per_wave, and its check that an aligned wave makes
       exactly 4, 8 and 16 L1 requests.
   * - R2
     - High
     - The ten-cycle load path held only for 32-bit elements. An RGBA8 load
       has eight lanes of four components in one sector, which is 16 rows in
       component-major order, so its last beat left at edge 21. The second
       component of a 64-bit load left at edge 13.
     - The walk of R1. The bound is defined on the first writeback beat
       that carries a sector's data, transferred within ten cycles of the
       sector when that sector is the last one the beat needs, nothing else
       is being extracted and the port is ready. The sector's other beats
       follow on consecutive cycles.
     - +test=latency, 32-bit, 64-bit, 128-bit and RGBA8 loads without
       contention, the worst case printed as load_latency_cycles, and its
       check that a sector's beats leave without gaps.
   * - R3
     - High
     - A 2-bit operation tag and a four-entry command queue allowed four
       operations in flight against a round trip of about 60 cycles. A
       32-bit operation is four rows, so about 15 must be in flight. With
       four the wave rate fell to about one per 15 cycles.
     - An operation-context FIFO of 16 entries per partition and a 4-bit
       operation tag in every pending-element row, 60 bits at four slots.
     - +test=workload against an L1 model with a latency of 45 cycles, and
       its 17 back-to-back loads to distinct registers.
   * - R4
     - Medium
     - A 32-bit load at a stride of 32 bytes puts lane 0 at byte 0 of entry
       A and lane 1 at byte 0 of entry A+1, both in staging macro 0, which
       has one read port. Four slots on an aligned 128-bit load conflict on
       every row.
     - Extraction finds the conflict from the row's entries and offsets and
       takes a second cycle for the row. The check stays out of the
       one-cycle split stage.
     - +test=gather, strides of 32 and 36 bytes and random gathers, with
       the data of every lane checked. The assertion single_read_entry in
       lsu_part_extract, evaluated in every bench run, requires that each
       slot a pass serves takes its bytes of a staging macro from the one
       entry that the macro reads. With the conflict check taken out of the
       pass plan it fails +test=gather and four other runs. The build with
       NUM_SLOTS = 4 is open (Open cover).
   * - R5
     - Medium
     - Load, store and load of one sector on the same lanes. The second
       load merged into the first load's entry, made no request and returned
       the data from before the store.
     - Merging is limited to one operation, and all merge state is cleared
       at each operation boundary.
     - +test=stores, load, store and load on one address back to back, with
       the second load's request and data checked. The partition staging
       model run by make model.
   * - R6
     - Medium
     - A toggle handshake reset on one side lost or replayed transfers.
       After two register writes the fabric toggle is back at 0, so
       rst_fabric_n alone sends nothing and the core keeps the old MODE while
       the register port reads the reset value. trst_n in mid-BIST flipped
       the TCK-side toggle and restarted or stopped the run.
     - Both ends of each handshake are reset by both domains' resets, each
       synchronized into its own domain. The fabric side sends a snapshot of
       every core-visible register after a reset of either side, and the
       core applies it between lookups. BIST control is a level that the core
       samples, and the run state and results are in the core domain.
     - +test=resets, the core and the fabric reset each after an odd and an
       even number of writes, followed by a descriptor miss with its L1
       address checked and a MODE read. +test=bist, trst_n in the middle of a
       group 0 run followed by a BIST_STATUS read.
   * - R7
     - Medium
     - Two-flop reset synchronizers dropped the first AHB and TAP access.
       A write in the first cycle after HRESETn rises reached a slave still
       in reset for two more cycles, which dropped it with HREADYOUT high.
       With TCK stopped during trst_n a TAP reset through TCK flip-flops
       never happened, and with TCK running its first two edges were lost.
     - The register port inserts wait states for an access that starts
       before its synchronized reset releases. The TAP's state and
       instruction register are reset asynchronously by trst_n, in
       flip-flops with an asynchronous reset and a scan multiplexer, and
       trst_n is constrained as its own crossing with its reason.
     - +test=resets, an AHB write and read in the first cycle after
       rst_fabric_n rises, and trst_n with TCK stopped followed by an IR scan
       from the first TCK edge and an IDCODE read. +test=regs, the wait
       states of the first access after a fabric reset.
   * - R8
     - High
     - About 1,290 to 1,450 nets cross the middle of the die, because every
       operand and return bit reaches both halves and every request and
       writeback bit has a source in each. A 52 um band with the store
       buffer macros blocking M1 to M4 gave about 1,114 usable tracks.
     - The band is sized from its crossing count on M4 and M6 (51 um at
       three-quarter use) to at least 75 um, and no macro stands in the band
       beneath the partitions. The store buffer macros moved to the east end
       of the band.
     - The top trial floorplan run under runs/ (partitions as blockages,
       pins in the shader core's order, global routing with overflow per
       layer), and the floorplan check in CI of band height and macro
       positions.
   * - R9
     - High
     - With two rows of partitions, P0's north edge and P2's south edge
       stood 52 um apart across the band, against a limit of 12 um between
       partitions.
     - One row of four partitions 12 um apart, each with its ports on its
       south edge, facing a full-width band along the south edge. The wide
       pins enter the band directly.
     - The floorplan check in CI, which measures the facing gap of every
       pair of partition outlines and fails above 12 um, and the top
       placement run under runs/.
   * - R10
     - Medium
     - Sign-off takes macro power from the Liberty views, about 3 mW for each
       toggling clock pin, so a free-running two-port macro counts 6 mW and
       the descriptor cache 3 mW. A partition's BIST group (five macros) is
       in no functional workload, so its drop was never computed.
     - Macro clocks are gated in the wrappers. Each level's power window is
       the higher of the store stream and a BIST group. A script restates
       the load with 3 mW per active two-port macro and 6 mW for the
       descriptor cache, multiplies it by 1.25 and scales the sign-off drop
       against the 2.0% and 1.0% shares.
     - The power and IR runs of both windows at both levels under runs/,
       and the IR scaling script, seen to fail once on a bad input.

Second review
=============

The cases of the second review are listed in the following table. Each held
for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - High
     - Address beats and store data shared one partition link. With the L1
       stalled, a partition holds store S0 in its request queue and store S1
       in pack without its data, and the loads behind S1 fill the address
       beat buffer. The top then presents the next address beat, which must
       stay on the link while ready is low. When S0 leaves, S1 asks for its
       data, which has to come on the same link behind the blocked beat, and
       the loads cannot drain before S1. The partition hangs. Short tests
       pass.
     - The top sends an address beat only against a credit for a free entry
       of the partition's 8-entry address beat buffer, and the partition asks
       for store data only with room to take it. The link never stalls.
     - +test=stores, the L1 stalled with two stores in flight and twelve
       loads queued behind them, more than the address beat buffer holds. A
       hang ends the run at its watchdog. +test=stall, back-pressure on every
       link. Two assertions in lsu_part_intake are evaluated in every bench
       run: beat_link_ready (no beat is offered while beat_ready is low) and
       beat_buffer_credit (no address beat arrives while the address beat
       buffer is full). The first fails six runs, +test=workload among
       them, when beat_ready follows cmd_ready, and the second fails the same
       six when the top starts with nine credits.
   * - S2
     - High
     - With DESC_BASE set to a nonzero table, rst_core_n alone is pulsed. The
       core leaves reset and can accept an operation several cycles before
       the fabric side's snapshot arrives. An operation issued at once
       fetches its descriptor from the reset value of DESC_BASE, a store
       writes to a wrong address, and the wrong descriptor stays installed
       after the snapshot arrives.
     - After a core reset opi_ready stays low until the first snapshot has
       been applied, and that snapshot clears every valid bit.
     - +test=resets, a core reset with a nonzero DESC_BASE and an operation
       offered in the first cycle after release, with the fill address
       checked.
   * - S3
     - High
     - A MODE write, a DESC_BASE write and an invalidate-all, back to back.
       The DESC_BASE snapshot waits behind the MODE snapshot, and the idle
       invalidation handshake overtakes it. An operation on descriptor 7
       then fetches from the old table and installs it,
       and it keeps hitting after the new DESC_BASE arrives. A fabric reset
       during traffic likewise leaves entries from the reset base valid after
       software restores DESC_BASE.
     - Applying a changed DESC_BASE, or the first snapshot after a reset of
       either domain, clears every valid bit in the same cycle and keeps
       an outstanding fill from being installed. An INVAL write waits until a pending snapshot has been
       applied, and a MODE or DESC_BASE write waits until a pending
       invalidation has been performed.
     - +test=races, a MODE write, a new DESC_BASE and an invalidate-all back
       to back, with every fill address checked against the programmed
       table. +test=resets, the restore of DESC_BASE after a fabric reset
       drops the entries installed from the reset base. +test=regs, a MODE
       write right behind an INVAL write and an INVAL write right behind a
       DESC_BASE write, each with wait states and with the earlier
       handshake's STATUS bit at 0 in the read that follows. The descriptor
       cache model run by make model.
   * - S4
     - High
     - Merging only with the previous sector. At two slots a 128-bit load at
       a stride of 32 bytes has lane 0 in sector S0 and lane 1 in S1. Dword 0
       requests both, dword 1 goes back to S0, which does not match the last
       sector, and requests both again. A group makes 8 requests instead of
       2 and a wave 128 instead of 32. At four slots even an aligned
       unit-stride 128-bit wave makes 64 requests against 16.
     - Each slot keeps its last sector and entry through its lane group,
       next to the earlier slots of the row and the previous row's last
       sector. Entries are freed only when no later row can refer to them,
       and a straddle whose entries are not adjacent gets a new adjacent
       pair.
     - +test=workload, the exact request count of aligned waves at two
       slots, and +test=gather, 128-bit loads at a stride of 32 bytes with
       exactly 32 requests and 32 cycles a wave. The build with
       NUM_SLOTS = 4 is open (Open cover).
   * - S5
     - High
     - Descriptor 5 is cached and valid. BIST group 0 overwrites the
       descriptor macro with march patterns, and the valid bits in
       flip-flops stay set. The next store through descriptor 5 hits, takes
       a pattern as its base and stride, and writes to a wrong address.
       Operations were not stopped during the run either. A core reset does
       not clear the start level held in the TAP, so a start still at 1
       reran BIST under live traffic after the reset.
     - Before a run the core holds opi_ready low for the next operation's
       first beat, lets an operation already begun take the rest of its
       train, waits until the top and the partitions are idle, clears every valid bit. Issue stays blocked until the run ends. A run starts only on a
       rising edge of the synchronized start, and the core's previous-start
       register resets to 1.
     - +test=bist, cached descriptors fetched again after a run, a run
       started under traffic that waits for the drain and then blocks issue,
       and a start held high across a core reset that runs nothing.

Later changes
=============

Implementation changed the plan in the places listed in the following
table. Each change was worked through the same way, with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - High
     - Chains ran from the top segment into the partition and left from the
       partition's falling-edge lockup latch straight to scan_out on the east
       edge. At speed that output launched at the falling edge and crossed
       up to 600 um of die, missing the 40% port budget by about 890 ps in
       the first top placement.
     - The top segment comes last in each chain, so a top flip-flop near the
       east edge drives every scan output. The RTL ties the top's scan_out
       low until the chains are stitched.
     - Top placement run 1 and the top placement after the fix (run table).
   * - L2
     - Medium
     - The partition's scan outputs carried the 65% boundary budget in the
       at-speed modes. A lockup latch that launches on the falling edge
       cannot meet it (-356.9 ps), although at speed the output only feeds the
       scan input of the top segment's first flip-flop, which samples it in
       shift alone.
     - At speed the partition's scan outputs keep 10% of the period outside
       the partition, and in shift the scan pins keep the 40% budget.
     - Partition placement run 2 (run table).
   * - L3
     - Medium
     - Trial synthesis gave 69,727 cells a partition at two slots against
       the estimate of 26,000, so the outline of 81 x 118 um could not hold
       it at 53%.
     - NUM_SLOTS stays at 2, the count nearest the estimate. The outlines are
       sized from the scanned netlist: partition 124.0 x 178.7 um, die
       612.9 x 306.7 um, which keeps the 2:1 die, the 12 um channels and a
       band above 75 um.
     - Partition sizing record and the CI floorplan check.
   * - L4
     - Medium
     - Unit-stride 128-bit loads in a stream. Each partition completes its
       four beats in the last four rows of a wave, and the next wave's
       fourth row needs the previous wave's fourth beat out of the
       partition. With two writeback merge entries for each partition that
       beat waited for a grant, every partition lost one row a wave and the
       writeback port idled one cycle (17 cycles a wave against 16).
     - The writeback merge keeps three entries for each partition, with
       ready still registered and the head still written straight from the
       partition, so the load path keeps its ten cycles.
     - +test=workload (load_b128_cycles_per_wave) and +test=latency
       (load_latency_cycles).
   * - L5
     - Medium
     - The partition's ready inputs reached clock gate enables. After the
       first partition clock tree, wb_ready missed the writeback output
       register's gate copies by 95.6 ps and req_ready the request output
       register's by 81.0 ps, because the ICG's setup and its early clock
       take about 90 ps of the 312 ps that the port budget leaves.
     - Those gates open on registered state (a row or a complete beat
       waiting, a picked request), and the ready inputs select the load at
       the flip-flops. Cycle behaviour is unchanged.
     - The bench's ten runs with unchanged figures, and the partition clock
       tree run that follows the change.
   * - L6
     - Medium
     - The top's port registers had the fault of L5. After the top's tree,
       opi_valid missed the intake's gate copies by 109.6 ps, l1r_tag the
       return registers' by 80.7 ps, and l1q_ready and wb_ready the port
       gates of the arbiter and the writeback merge.
     - Those gates open on registered state (opi_ready and the skid state,
       l1r_ready, a registered pick, the merge's move and skid state), and
       the inputs select the load at the flip-flops. Cycle behaviour is
       unchanged. The return registers are now clocked whenever l1r_ready
       is high.
     - The bench's eleven runs with unchanged figures, and the mutant and
       coverage checks of the top. No top tree has been built with it yet.
   * - L7
     - Medium
     - The descriptor cache's BIST collar compared the macro's 128-bit read
       data in the cycle it arrived and updated its status in the same
       cycle. After the top's tree of run top-route-1 that path missed by
       84.4 ps (rd_out to bist_fail_addr), since the macro's clock-to-output
       leaves little of the cycle.
     - The collar takes COMPARE_STAGES = 2 for this macro: one mismatch bit
       a byte is registered, the status is updated a cycle later, and the
       end of the march is delayed with it, so done still rises after the
       last compare. The partition's register files keep the one-stage
       compare, whose logic is unchanged.
     - The top's bench at commit 1f9583b, 16 of 16 items, with the BIST
       runs' injected faults reported at their addresses; the top's tree
       and route of run top-route-2.
   * - L8
     - Medium
     - The store beat buffer's four BIST collars had the fault of L7. They
       compared the macros' read data in the cycle it arrived and updated
       their status in the same cycle, and after the top's tree of run
       top-route-2 that path missed by 79.6 ps.
     - The store beat buffer's macro wrapper sets COMPARE_STAGES = 2 on its
       collars, as L7 does for the descriptor cache. The collar's logic is
       unchanged, and the partition's register files keep the one-stage
       compare.
     - The top's bench (+test=bist runs group 0, which holds the four
       macros), and the top's tree of the next top run, top-route-3, which
       has not been built yet.
   * - L9
     - Medium
     - The L1 return pins arrive 450 ps into the 892 ps cycle, spread
       along the south edge, and l1r_valid and l1r_tag selected the load of
       about 1,300 return registers across the band in that cycle. After the
       top's tree of run top-route-2, l1r_tag missed the return registers
       of partition 0 by 82.5 ps (914 endpoints). With the global routes'
       parasitics the top stood at -366.5 ps over 3,446 endpoints, and the
       run's record names a register stage at the return pins ahead of any
       further repair.
     - An input stage of 267 flip-flops beside the pins takes every return
       (valid, tag, error and data). Its valid register loads every cycle,
       and the others sit behind a gate opened by the registered l1r_ready
       and load on every open cycle with no select. A cycle later the return
       register of each partition and the descriptor fill register load from
       the stage, each behind its own gate, which opens on the stage's
       registered valid and tag. The unit's idle also waits for the stage.
       The load path takes one more cycle: wb_valid rises at edge 10 and the
       beat is transferred at edge 11. This supersedes the bound of R2 and
       the ten cycles of L4, which now count to the beat's presentation
       with wb_valid high rather than to its transfer, and the last
       sentence of L6: the input stage, not the return registers, is now
       clocked whenever l1r_ready is high.
     - +test=latency (load_latency_cycles 10 against the specification's
       limit of 10), and the top's tree and global route of run
       top-route-3, which have not been built yet.
   * - L10
     - Medium
     - The writeback merge's spare and tail entries had the fault of L5:
       their gates opened on the partition's wb_valid, which arrives late
       in the cycle. After the top's tree of run top-route-3b, wb_valid
       missed the spare gate's copies by 46.3 ps and the tail gate's by
       25.4 ps.
     - Those two gates open on registered state alone, whenever their entry
       may load: with a grant, the spare entry when the tail or the spare
       holds a beat and the tail entry when the tail holds one; without,
       the spare entry when the head alone holds a beat and the tail entry
       when the spare holds one and the tail is empty. When no beat comes
       from the partition in such a cycle, that entry is empty in the next
       cycle, so what it takes is never read. Both stay shut while the
       partition's queue is empty. The head gate is unchanged. Cycle
       behaviour is unchanged.
     - The top's bench with unchanged figures, and the top's tree of the
       next top run.
   * - L11
     - Medium
     - bist_active leaves the BIST engine beside the scheduler and steered
       the descriptor memory's access multiplexers (enable, write, address
       and 128 bits of write data) at the far end of the band. After the
       top's tree of run top-route-3b that path missed the macro's write
       data by 45.0 ps.
     - The memory wrapper keeps a copy of bist_active beside the macro,
       which steers those multiplexers. The copy is set by the engine's
       start while clear and cleared by bist_end while set, which is the
       engine's own next-state function of bist_active, and it resets with
       the same core reset copies, so the two are equal in every cycle.
       The scheduler brings the engine's start (bist_start) to the
       descriptor cache.
     - The top's +test=bist and +test=bist_power runs, which failed (group
       0 macro 0 at address 0) while the copy's start input was left
       unconnected, and the top's tree of the next top run.

Open cover
==========

The following check named above is not yet in the testbench, and stays
open until it is:

* A build of the testbench with NUM_SLOTS = 4, running aligned 128-bit loads
  with their conflict cycles and a count of 16 requests per wave (R4, S4).

The assertions of R4 and S1 are in the RTL (single_read_entry in
lsu_part_extract, beat_link_ready and beat_buffer_credit in
lsu_part_intake) and run in the sign-off bench. The S1 check holds that no
beat is offered while beat_ready is low, not that beat_ready stays high in
every cycle out of reset, and the R4 check compares each served slot's
entry with the entry chosen for its macro, not with a registered copy of
the macro's read address.

The power and IR runs of both windows (R10) are recorded with the full
make signoff runs (runs/make_signoff2.rst), the top trial floorplan (R8)
and the top placement (R9) in the first top placement record.
