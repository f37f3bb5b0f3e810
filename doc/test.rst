.. ----------------------------------------------------------------------------
.. test.rst : scan, TAP and memory BIST for production test
.. ----------------------------------------------------------------------------

==================================
Ontario-LSU Test Description
==================================

.. sectnum::
   :suffix: .

Design
======

Every flip-flop of Ontario-LSU is a scan flip-flop, on one of 32 scan
chains that run through a partition and then through a segment of the
top. The 25 memory macros are tested by the block's own memory BIST, an
at-speed march on the core clock that runs in five groups and is
controlled and read through an IEEE 1149.1 TAP. The TAP has no boundary
register, because the chip's master TAP reaches it.

The figures of this document are read from the final databases and
netlists of make-signoff-2, the second full make signoff run (commit
933399c's flow, RTL of commit f46329c), unless a row names another run.
The ports and registers are specified in the Ontario-LSU Interface
Specification, and the chip-level hookup in the Ontario-LSU Integration
Notes.

Test ports
==========

The ports that test uses are listed in the following table. All are on
the east edge except clk_core, which is on the south edge.

============  ====  =====  ==============================================================
Port          Dir   Width  Use in test
============  ====  =====  ==============================================================
scan_in       in    32     Scan chain inputs, chain i at scan_in[i]
scan_out      out   32     Scan chain outputs, low whenever scan_en is 0
scan_en       in    1      Shift enable, and the test enable of every clock gate
test_mode     in    1      1 in shift and capture, selects the reset pins directly
clk_core      in    1      Core clock, and the shift clock in shift
clk_fabric    in    1      Fabric clock, and the shift clock in shift
tck           in    1      TAP clock, and the shift clock in shift
rst_core_n    in    1      Core reset
rst_fabric_n  in    1      Fabric reset
trst_n        in    1      TAP reset, asynchronous
tms           in    1      TAP mode select
tdi           in    1      TAP data in
tdo           out   1      TAP data out
============  ====  =====  ==============================================================

Scan
====

Modes
-----

The pin settings of each test mode are given in the following table.
Shift, capture and BIST are the sign-off modes of the same names, and
each is timed in sign-off at the periods given here.

=========  =========  =======  ===========================================  ========================
Mode       test_mode  scan_en  Clocks                                       Resets
=========  =========  =======  ===========================================  ========================
Shift      1          1        One 10 ns (100 MHz) clock on all three       All three held high
                               clock pins, in phase
Capture    1          0        clk_core 0.892 ns, clk_fabric 1.666 ns and   Reset pins act as data,
                               tck 20 ns, each at speed                     trst_n held high
BIST       0          0        As in functional operation                   Released
=========  =========  =======  ===========================================  ========================

In shift the scan inputs are applied after the falling edge of the shift
clock and the scan outputs change after its rising edge. Both are timed
with 4 ns (40% of the period) outside the block. The clock trees of
clk_fabric and tck are delayed at their roots to the mean arrival of the
clk_core tree, so that one tester clock shifts across the domains.
scan_en has about 11,000 loads at the top, and it is timed in shift as an
input with the same 4 ns.

Chains
------

Chain i runs from scan_in[i] through chain i mod 8 of partition i div 8,
and then through a segment of the top that ends on a clk_core flip-flop
beside scan_out[i]. Each partition chain ends in a lockup latch of its
own. Chains 26 to 30 cross from clk_core to tck or clk_fabric and back in
their top segments. The chains are given in the following table, where
the length is the number of shift cycles from scan_in to scan_out and
every scan flip-flop inverts, since its only output is QN. A chain with an
odd count of inversions gives out the complement of what it was given.

=====  ===================  ======  ==========  ============================================
Chain  Partition chain      Length  Inversions  Top segment of 353 rising-edge flip-flops
=====  ===================  ======  ==========  ============================================
0      u_part0 chain 0      1,947   1,947       clk_core
1      u_part0 chain 1      1,948   1,948       clk_core
2      u_part0 chain 2      1,948   1,948       clk_core
3      u_part0 chain 3      1,948   1,948       clk_core
4      u_part0 chain 4      1,947   1,947       clk_core
5      u_part0 chain 5      1,948   1,948       clk_core
6      u_part0 chain 6      1,948   1,948       clk_core
7      u_part0 chain 7      1,948   1,948       clk_core
8      u_part1 chain 0      1,947   1,947       clk_core
9      u_part1 chain 1      1,948   1,948       clk_core
10     u_part1 chain 2      1,948   1,948       clk_core
11     u_part1 chain 3      1,948   1,948       clk_core
12     u_part1 chain 4      1,947   1,947       clk_core
13     u_part1 chain 5      1,948   1,948       clk_core
14     u_part1 chain 6      1,948   1,948       clk_core
15     u_part1 chain 7      1,948   1,948       clk_core
16     u_part2 chain 0      1,947   1,947       clk_core
17     u_part2 chain 1      1,948   1,948       clk_core
18     u_part2 chain 2      1,948   1,948       clk_core
19     u_part2 chain 3      1,948   1,948       clk_core
20     u_part2 chain 4      1,947   1,947       clk_core
21     u_part2 chain 5      1,948   1,948       clk_core
22     u_part2 chain 6      1,948   1,948       clk_core
23     u_part2 chain 7      1,948   1,948       clk_core
24     u_part3 chain 0      1,947   1,947       clk_core
25     u_part3 chain 1      1,948   1,948       clk_core
26     u_part3 chain 2      1,948   1,949       290 clk_core, 62 tck, then 1 clk_core, and
                                                the falling-edge TDO flip-flop on tck
27     u_part3 chain 3      1,948   1,948       329 clk_core, 23 tck, then 1 clk_core
28     u_part3 chain 4      1,947   1,947       337 clk_core, 15 clk_fabric, then 1 clk_core
29     u_part3 chain 5      1,948   1,948       283 clk_core, 69 clk_fabric, then 1 clk_core
30     u_part3 chain 6      1,948   1,948       286 clk_core, 66 clk_fabric, then 1 clk_core
31     u_part3 chain 7      1,948   1,948       clk_core
=====  ===================  ======  ==========  ============================================

Each partition chain holds 1,594 or 1,595 flip-flops (12,758 in a
partition) and each top segment 353, so the chains lie within 0.04% of
their mean length of 1,947.75 cycles against the specification's 5%. The
TAP's TDO flip-flop captures at the falling edge of tck and stands
between two rising-edge tck flip-flops of chain 26. It takes its
predecessor's bit half a period later and holds it, so it adds an
inversion but no shift cycle. The 62,329 flip-flops of the block are
therefore loaded in 62,328 shift positions.

Lockup latches
--------------

A lockup latch holds a chain's bit for half a period wherever the chain
leaves a partition or changes clock. Each is a DLLx1 or DLLx2 cell, which
is transparent while its clock is low. The 42 latches are listed in the
following table, with positions as defined in section Chain description.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Latches
     - Clock
     - Position
     - Place
   * - scan_lockup_0 to scan_lockup_7 of each partition
     - clk_core
     - 1,594 or 1,595, that of the partition's last flip-flop
     - End of each partition chain, one in each of the 32 chains
   * - scan_lockup_26_0, 27_0, 28_0, 29_0 and 30_0
     - clk_core
     - 1,885, 1,924, 1,931, 1,878 and 1,881
     - From the segment's last clk_core flip-flop to tck or clk_fabric
   * - scan_lockup_26_1 and 27_1
     - tck
     - 1,947
     - From the last tck flip-flop back to the final clk_core flip-flop
   * - scan_lockup_28_1, 29_1 and 30_1
     - clk_fabric
     - 1,946, 1,947 and 1,947
     - From the last clk_fabric flip-flop back to the final clk_core
       flip-flop

No latch stands between a partition chain and the top segment that
follows it, because the partition's own latch already holds the bit until
the top's first rising edge.

Capture
-------

In capture the functional paths run at speed with test_mode at 1 and
scan_en at 0. The following rules apply:

* Clock gates are ICG cells whose test enable is scan_en. In shift every
  gated clock runs. In capture each gate follows its functional enable,
  which is computed from scanned flip-flops, so a capture pulse reaches a
  gated flip-flop only when the loaded state opens its gate.
* With test_mode at 1 the reset pins rst_core_n and rst_fabric_n reach
  the logic directly instead of through their synchronizers, and the
  flip-flops behind them reset synchronously, so both pins can be
  controlled as data. The core reset reaches the top's units through one
  register stage, so they reset one capture cycle after the pin. The
  partitions reset two capture cycles after it, through the top's
  part_rst_n and the partition's own reset register. The flip-flops of the
  register handshakes in both domains (the core and fabric ends of the
  snapshot, invalidation and counter handshakes) take rst_core_n and
  rst_fabric_n directly.
* The three clock domains are asynchronous in capture as in functional
  operation, and only the paths within one domain are timed as synchronous
  paths. A pattern must pulse the clocks of one domain in a capture cycle,
  or mask every flip-flop that takes data from another domain. These are
  the first stages of the two-flop synchronizers (lsu_sync and
  lsu_reset_sync instances), the registers that take held data across
  the handshakes of the register port, the core's registers of the BIST
  mask and select, and the TAP's data register when it captures
  BIST_STATUS.
* The TAP's 30 flip-flops (state, instruction, BIST control and TDO) have
  an asynchronous reset or set from trst_n and a scan multiplexer in front
  of D. trst_n must stay high in shift and capture. The TDO flip-flop
  captures at the falling edge of tck.
* The memory macros are not scanned, and their read data is unknown in a
  capture unless the pattern writes the address it reads. Their clock gates
  run in shift, so the macros are clocked, and may be written, on every
  shift cycle.
* The scan outputs are gated low by scan_en, so they carry nothing in
  capture.

What is not scanned
-------------------

Every flip-flop of both levels lies on a chain, which the chain trace
(flow/scripts/scan_trace.tcl) checks on each final database. Not scanned
are the arrays of the 25 memory macros, which the memory BIST covers, the
latches inside the clock-gating cells and the lockup latches themselves.

Chain description
-----------------

make scan-cells traces each level's chains again on its final database
and lists every element in shift order (scripts/scan_cells.tcl). It
writes build/testdoc/scan_cells_lsu_part.txt for the partition and
build/testdoc/scan_cells_lsu_top.txt for the block, in which each
partition chain is written out in place of the partition instance. The
target fails when a chain is broken or ends at another scan_in, when a
flip-flop lies on no chain, and when the chain lengths and inversions
differ from the flow's own chain report, which the balance and shift
checks read. FLOW_WORK, or SCAN_CELLS_ODB_lsu_part and
SCAN_CELLS_ODB_lsu_top, name the databases. Nothing that the target
writes is committed.

Each chain starts with a line ``chain INDEX LENGTH INVERSIONS`` and ends
with ``end INDEX``. Between them each element from scan_in to scan_out
has one line of the fields in the following table.

===========  ========================================================================
Field        Content
===========  ========================================================================
POSITION     Shift cycle at which the element holds a bit that was at scan_in
             before the first cycle. Elements ahead of the first flip-flop have 0
PARITY       Inversions from scan_in to the element's data input, modulo 2
KIND         flop, latch (a lockup latch), buffer (also the AND gate at scan_out)
             or inverter
EDGE         rise or fall, the edge at which a flip-flop captures or a latch opens
CLOCK        Clock pin that the element's clock comes from
MASTER       Library cell
INSTANCE     Instance name as in the final netlist, with the partition instance
             and a slash ahead of a partition's cells
===========  ========================================================================

After a load of LENGTH cycles, the flip-flop at position p holds the bit
applied to scan_in before cycle LENGTH - p + 1, inverted when its parity
is 1. Its bit reaches scan_out after LENGTH - p further cycles, inverted
once more for each inversion behind it. A falling-edge flip-flop takes
the bit of the flip-flop ahead of it at the next falling edge, so it
shares that flip-flop's position. Three lines of chain 26 show the TDO
flip-flop as an example:

::

   1931 0 flop      rise tck        DFFASRHQNx1_ASAP7_75t_L  u_tap/state[5]$_DFF_PN0_
   1931 1 flop      fall tck        DFFASRHQNx1_ASAP7_75t_L  u_tap/tdo$_DFF_NN0_
   1932 0 flop      rise tck        SDFHx1_ASAP7_75t_L       u_tap/dr_shift[32]$_DFFE_PP_

Results
-------

The scan checks on the final netlists are listed in the following table.

======================================  ==========================================  ====================
Check                                   Result                                      Run
======================================  ==========================================  ====================
Chain trace and balance, partition      8 chains of 1,594 to 1,595, 0.05% from      make-signoff-2
                                        the mean
Chain trace and balance, top            32 chains of 1,947 to 1,948, 0.04% from     make-signoff-2
                                        the mean
Shift simulation, partition             SCAN SHIFT PASS, 8 chains                   make-signoff-2
Shift simulation, top                   SCAN SHIFT PASS, 32 chains                  make-signoff-2, and
                                                                                    make-signoff-1 by
                                                                                    hand
======================================  ==========================================  ====================

The shift simulation (make scan-shift) shifts a pattern through every
chain of the final netlists in Icarus, with the lengths and inversions of
the chain report, and no delays beyond 10 ps on each flip-flop and latch.
No capture has been simulated, and no ATPG patterns have been made.

TAP
===

Instructions
------------

The instruction register is 4 bits long, captures 0001b and selects
IDCODE after a TAP reset. Every register shifts bit 0 out first on tdo,
and tdi enters at its highest bit. The instructions are given in the
following table.

======  ===========  ======  ==============================================================
Code    Instruction  Length  Data register
======  ===========  ======  ==============================================================
1h      IDCODE       32      Captures 14C531E3h
8h      BIST_CTRL    9       Captures the control register, which Update-DR loads
9h      BIST_STATUS  52      Captures the status of the selected group
Fh      BYPASS       1       Captures 0
other   BYPASS       1       Captures 0
======  ===========  ======  ==============================================================

IDCODE 14C531E3h holds version 1h, part number 4C53h and manufacturer
identity 0F1h, with bit 0 at 1. Every instance in the chip gives the same
value.

Registers
---------

The BIST_CTRL register is in the TCK domain, and trst_n clears it. Its
fields are given in the following table.

======  ======  ===================================================================
Bits    Field   Description
======  ======  ===================================================================
4:0     mask    Groups to run, bit g for group g
5       start   A rising edge, once synchronized to clk_core, starts a run
8:6     select  Group whose status BIST_STATUS captures, 0 to 4, and 5 to 7 read 0
======  ======  ===================================================================

The core samples mask and select only at a rising edge of the
synchronized start. A rising edge with an empty mask runs nothing and
only takes the new select, and a falling start never stops a run. The
BIST_STATUS register is given in the following table, for macro m = 0 to
4 of the selected group.

===========  ==========================================================================
Bits         Field
===========  ==========================================================================
10m+9        Done, the macro's march has ended
10m+8        Pass, no read of the macro has mismatched
10m+7:10m    First failing address, valid when pass is 0 and done is 1, zero-extended
50           The selected group has finished since it was last started
51           Running, from the synchronized start until the last group of the mask ends
===========  ==========================================================================

Resets
------

trst_n puts the TAP in Test-Logic-Reset with IDCODE selected and clears
BIST_CTRL, with or without tck. Five TCK cycles with tms high do the same,
except that BIST_CTRL keeps its value. A running BIST finishes after a TAP
reset and its results stay readable. rst_core_n stops a run and clears
every BIST result, and a start bit left high across a core reset does not
start another run. tdo is 0 while trst_n is low and outside Shift-IR and
Shift-DR.

Sequences
---------

Every scan starts and ends in Run-Test/Idle, as the following table
gives, with tms and tdi applied before each rising edge of tck and tdo
read at it. The instruction stays in force until the next Update-IR or
TAP reset, so a scan of the same register again needs no IR scan.

=========  =========  ==================================  =========================================
Scan       Cycles     tms                                 tdi and tdo
=========  =========  ==================================  =========================================
IR 4 bits  10         1 1 0 0, then 0 0 0 1, then 1 0     Instruction bits 0 to 3 in cycles 5 to 8,
                                                          where tdo gives 1, 0, 0 and 0
DR n bits  n + 5      1 0 0, then n - 1 zeros and a 1,    Data bits 0 to n - 1 in cycles 4 to n + 3,
                      then 1 0                            where tdo gives the captured bits
=========  =========  ==================================  =========================================

A run of the groups in mask M, with the status of each read, takes the
steps of the following table. The values are the 9 bits shifted into
BIST_CTRL, as mask + 20h x start + 40h x select.

====  ==========================================  ==================  ==========
Step  Action                                      BIST_CTRL value     Cycles
====  ==========================================  ==================  ==========
1     IR 8h, DR BIST_CTRL with mask M, start 0    M                   24
2     IR 8h, DR BIST_CTRL with mask M, start 1,   M + 20h + 40h x g   24
      select g, the first group to read
3     IR 9h, DR BIST_STATUS, repeated until bit   None                67 each
      51 reads 0
4     For each further group g: IR 8h, DR         40h x g, then       115 each
      BIST_CTRL with start 0 and select g, IR     40h x g + 20h
      8h, DR with start 1, IR 9h, DR BIST_STATUS
====  ==========================================  ==================  ==========

Bit 51 rises within a few core cycles of step 2, long before the TAP
can reach Capture-DR again, so step 3 never sees a run that has not
begun. A full run (M = 1Fh) ended within 8.30 us of the start's update
in the final-netlist run (section Run time), 415 TCK cycles, so at the
specified clocks a tester can also wait that long in Run-Test/Idle and
then read the status once.

Memory BIST
===========

March
-----

Each macro sits in a collar that holds the functional and BIST
multiplexers, a comparator and its status. The engine of each level
broadcasts one march to every collar of the running group, at speed on
clk_core. The march is the one of "Insertion and Improvement of
Testability Mechanisms on a Specialized Multimedia IP Core", section 3.2,
preceded by an initial write of 55h, with the 55h and AAh background and
then the 00h and FFh background. Each pattern byte is replicated over the
macro's word. The elements are listed in the following table, in the
order in which they run.

=======  ==========  ================
Element  Order       Operations
=======  ==========  ================
0        ascending   w55
1        ascending   r55, wAA
2        ascending   rAA, w55
3        descending  r55, wAA
4        descending  rAA, w55
5        ascending   r55
6        ascending   w00
7        ascending   r00, wFF
8        descending  rFF, w00
9        ascending   r00
=======  ==========  ================

That is 16 operations for each address, one a cycle, and every read is
compared. The collars of the descriptor cache and the store buffer macros
compare in two stages, a cycle later than the partition's, and the end of
their march is delayed to match. A macro shallower than the march's
address range ignores the addresses beyond its depth.

Groups
------

The groups run one after another in ascending order, for every group set
in the mask, so at most five macros are active at a time. The groups are
listed in the following table.

=====  ======================================================================  ====================
Group  Macros m0 to m4                                                         Words x bits
=====  ======================================================================  ====================
0      u_desc/u_ram/u_macro, then u_sbuf/g_macro[0] to [3].u_mem/u_macro       256 x 128, 128 x 64
1      u_part0: g_staging[0] to [3].u_staging/u_macro, then u_pending/u_macro  64 x 64
2      u_part1, as group 1                                                     64 x 64
3      u_part2, as group 1                                                     64 x 64
4      u_part3, as group 1                                                     64 x 64
=====  ======================================================================  ====================

Before a run the core holds opi_ready low for the first beat of the next
operation, lets an operation already begun take the rest of its train,
waits until the top and all four partitions are idle, clears every
descriptor valid bit. Issue resumes when the run ends. The march overwrites every
macro of the groups in the mask, so no content survives a run.

Run time
--------

A group's march takes 16 cycles for each address of its engine, which
marches 256 addresses at the top and 64 in a partition. The engine adds a
clear cycle, a compare cycle and an end cycle, and the schedule adds the
start synchronizer, at least 16 cycles of drain and the partition
boundary registers. The times at the 0.892 ns period are given in the
following table.

===============  =========  ==============  ==============  ===========================================
Group            Addresses  March cycles    March time      Measured
===============  =========  ==============  ==============  ===========================================
0                256        4,096           3.654 us        3,675.9 ns (4,121 cycles), alone
1 to 4, each     64         1,024           0.913 us        938.4 ns (1,052 cycles), group 1 alone
Mask 1Fh         All        8,192           7.307 us        6.96 to 8.30 us from the start's update
===============  =========  ==============  ==============  ===========================================

The single-group figures are the BIST windows of the top-level
testbench's bist_power run in make-signoff-2's partition sign-off, from
opi_ready falling to its rise, so they include the drain and the clear of
the descriptor cache. The full run is bounded by the last BIST_STATUS
capture that read bit 51 high and the first that read it low in the
final-netlist run of section Vector listing.

Power and IR drop
-----------------

The power of each group and its static IR drop are given in the
following table, from the power runs of make-signoff-2 at the typical
corner (make power-runs and make ir-budget in its lanes). The restated
drop is the drop scaled to 1.25 times the run's logic power plus 3 mW for
each active two-port macro and 6 mW for the descriptor cache, against the
level's share of the 3% budget.

==============  ===========================  ==========================  ==========================
Group           Power                        Drop in sign-off            Restated drop
==============  ===========================  ==========================  ==========================
0               102.07 mW for the block,     0.758% at the top, limit    1.001% of the top's 2.0%
                each idle partition counted  1.6%
                at 20.39 mW
1               34.43 mW for the partition   0.749% in the partition,    0.925% of the partition's
                that marches, 15.43 mW of    limit 0.8%                  1.0%, and 0.966% of the
                it in its macros                                         top's 2.0%
2 to 4          No run                       No run                      As group 1
==============  ===========================  ==========================  ==========================

The table's top figures rest on an earlier bump pattern at twice the
specified density. Fed from the shared 50 um array, make-signoff-4 read
0.910% for group 0 at the top (restated 1.199% of its 2.0%), and the
partition's BIST run of make-signoff-3 read 35.914 mW and 0.682% (restated
0.842% of the partition's 1.0% and 1.161% of the top's); the top's power
in that run was not kept. With the 6 um M8 and M9 mesh, the top's final
database (make-signoff-5b's routed top after its threshold-voltage round,
runs/top_vt1.rst) reads 0.802% for group 0 (restated 1.057%) and
106.730 mW.

Every figure of the table is an estimate. The macros' power comes from
their typical-only abstract Liberty views, and the activity from a
simulation without cell delays. No top run marches a partition group, so
the top's restated drop for groups 1 to 4 scales the current map of its
group 0 run, whose macros stand at the east end and not under a
partition. Groups 2 to 4 run the same partition netlist at other places
on the top's grid, and no run measures them.

Status
------

Each collar sets pass and clears done at the start of its group. At the
first read that mismatches, it clears pass and keeps that read's address,
and the march goes on without a host action, so every macro of the group
finishes and sets done. The address is that of the first failure in march
order, which in a descending element is not the lowest failing address.
Neither a later failing address nor the failing bit is kept. The address
fields are 8 bits for the descriptor cache, 7 for a store buffer macro and
6 for a partition macro, zero-extended to 8. A run clears bit 50 of the
groups in its mask at its start, and each macro's done, pass and address
when its group starts. The other groups' results stay readable. In the
clean run each group's status reads 700C0300C0300h.

Vector listing
==============

Generation
----------

make bist-netlist runs every BIST group through the TAP on the final
netlists in Verilator, clean, with one stuck bit and with one stuck bit in
every group (scripts/bist_netlist.py). A module bound into its testbench
records tms, tdi, tdo, the resets and the static test pins at every rising
edge of tck in each run, and the clock edge counts at its end. make
bist-tap-listing then writes the clean run's record as a vector listing,
build/testdoc/bist_tap_vectors.txt (scripts/tap_listing.py). BIST_LISTING_RUN
names the run folder, by default build/scripts/bist_netlist.

The listing is written only when the folder's verdict is BIST NETLIST
PASS, the clean run's log passes the run's own judgement again, and the
record agrees with the log: the IDCODE and every Capture-IR value, the
running bit of every poll and the five group statuses. It fails on a
missing verdict, log or record, a record without its closing line, a line
it does not understand, TCK edges that are not 20 ns apart, resets that
are not released once for good, and test_mode or scan_en other than 0.
The listing is not committed.

The listing described here was made from a run of make bist-netlist at
commit 8574411 on the final netlists of make-signoff-2, which gave BIST
NETLIST PASS in all three runs with the same clean log as make-signoff-2's
own step. It holds 1,151 TCK cycles, 500 of them with tdo compared.

Format
------

The header gives the run folder, the netlists, the TCK period, the clock
periods, the cycle from which the resets are released, and the static pin
values. Before each scan a comment line names the instruction or the
register, the BIST_CTRL fields shifted in, and the expected value of a
compared register. Each TCK cycle then has one line of the fields in the
following table.

======  =====================================================================
Field   Content
======  =====================================================================
CYCLE   TCK cycle, counted from 0 at the first rising edge (10 ns)
TRST_N  trst_n during the cycle
TMS     tms at the cycle's rising edge
TDI     tdi at the cycle's rising edge
TDO     tdo at the cycle's rising edge, as the simulation gave it
MASK    1 where tdo must equal TDO, 0 where it is not compared
STATE   TAP controller state during the cycle, from the standard's state
        diagram and the tms sequence
======  =====================================================================

tdo is compared in every Shift-IR and Shift-DR cycle except those of the
BIST_STATUS polls, whose bits depend on how far the march has got when
Capture-DR samples them. A tester applies tms and tdi after the falling
edge of tck (the testbench changes them 1 ns after it) and strobes tdo
before the next rising edge. clk_core runs at 892 ps and clk_fabric at
1,666 ps throughout. The listing holds seven polls, and the seventh reads
the run's end only because the core runs at that period. With a slower
core clock the group reads at the end of the listing would see bit 51
high and fail, so a tester at another clock must add polls or
Run-Test/Idle cycles ahead of them.

The listing does not hold the stuck-bit runs, a TAP reset or a core reset
during a run, or a run under functional traffic. The top-level
testbench's +test=bist run resets the TAP in the middle of a group 0 run
on the RTL.

Open items
==========

The following items have not been run or rest on estimates:

* No capture pattern has been simulated and no ATPG has been run, so the
  capture rules of section Capture are derived from the design and its
  constraints and have not been exercised.
* The power of BIST groups 2 to 4 is not measured, and every power and
  drop figure is an estimate on typical-only macro models.
* The power of the macros clocked during shift is not measured.
* The vector listing is a zero-delay simulation of the final netlists.
  Timing rests on the sign-off of the capture and BIST modes, which is
  met for the partition and not yet for the top.
