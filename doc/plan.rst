.. ----------------------------------------------------------------------------
.. plan.rst : Ontario-LSU specification, floorplan and clocking
.. ----------------------------------------------------------------------------

=============================
Ontario-LSU Specification
=============================

.. sectnum::
   :suffix: .

Design
======

Ontario-LSU is the typed-buffer load-store unit of a shader core compute
unit. It sits between the operand collector and the L1 data cache, and the
shader core holds 64 copies of it. It takes 32-lane buffer loads and stores,
turns each lane's index or byte offset into a byte address through a 128-bit
buffer descriptor, moves 32-byte sectors over one L1 port and writes formatted
lane data back to the register file. Stores are converted, packed and written
to the L1 with a byte mask.

The block is built in ASAP7 for a core clock of 1.12 GHz at the SS corner
(0.63 V, 100 C). It has two levels. The top level holds the four wide
interfaces, the descriptor cache, the store beat buffer, the L1 request
arbiter, the AHB-Lite register port, the TAP, the BIST schedule and the reset
synchronizers. The partition serves eight lanes. It is hardened once and
placed four times, and partition p serves lanes 8p to 8p+7. The levels are
summarized in the following table, with the first cell estimate and the
standard cells placed in make-signoff-2, the last full build.

=========  ==========  ===================  ==========  ==========================================  ============  ============
Level      Module      Instances            Lanes       Macros                                      Estimate      Placed
=========  ==========  ===================  ==========  ==========================================  ============  ============
Top        lsu_top     1                    0 to 31     1 fakeram_256x128, 4 fakeregfile_128x64     16,000        51,347
Partition  lsu_part    u_part0 to u_part3   8p to 8p+7  5 fakeregfile_64x64                         26,000 each   78,085 each
=========  ==========  ===================  ==========  ==========================================  ============  ============

Each partition contains address generation with the record bound check, the
split of elements that straddle two sectors, sector staging and byte
extraction, unpack of packed and normalized formats with swizzle, byte-masked
packing for stores, and the BIST engine of its five macros. The block has 25
macros. It was first estimated at about 120,000 placed cells and is built
with 363,687, not counting tap and fill cells (section Cells and address
slots).

The ports, registers, encodings and the outcome of every request that can
meet another are given in the Ontario-LSU Interface Specification. This
document refers to it as the interface specification.

Operation
=========

Operations and beats
--------------------

An operation arrives on the operand issue link as a train of 256-bit beats,
at most one beat per cycle. The first beat carries the header (descriptor
index, first destination register, lane mask, immediate offset). Address beat
k holds the 32-bit index or offset of lanes 8k to 8k+7 and goes to partition
k. A store then sends one data beat for each component and partition. The
beat and sector counts of the operations that the throughput targets name
are given in the following table.

=================================================  =============  ==========  ===============  ==========
Operation (unit stride, aligned)                   Address beats  Data beats  Writeback beats  L1 sectors
=================================================  =============  ==========  ===============  ==========
Load, 32-bit element                               4              0           4                4
Load, 64-bit element                               4              0           8                8
Load, 128-bit element                              4              0           16               16
Load, RGBA8 UNORM to four FP32                     4              0           16               4
Store, four FP32 to RGBA8 UNORM                    4              16          0                4
=================================================  =============  ==========  ===============  ==========

The L1 port moves one sector per cycle, so a unit-stride wave of 32-bit,
64-bit and 128-bit elements issues every 4, 8 and 16 cycles. The operand link
and the writeback port each move one beat per cycle and keep that rate.

Descriptors
-----------

The header names its descriptor by an 8-bit index. The descriptor cache keeps
256 descriptors in one 256x128 single-port macro with a valid bit per entry
in flip-flops. A miss reads the sector at DESC_BASE + 16 x index through the
L1 port and installs only that descriptor when it returns. Operations pass the
lookup one at a time and in order, so an operation behind a miss waits for
the fill and then finds the entry installed. The decoded fields travel with
the command to the partitions. The descriptor layout and its codes are given
in the interface specification (section Descriptors).

An invalidation through the register port clears one valid bit or all of
them. A fill that was requested before an invalidation still serves the
operation that waits for it, but it is not installed. The core applies the
register values (MODE, DESC_BASE) from a snapshot that the fabric domain
sends. It applies a snapshot in the cycle it arrives, and only the start of
the next lookup waits for it. Neither a miss waiting for its fill nor an
operation waiting for the L1 port or the partitions holds a snapshot back.
Each operation keeps the MODE and DESC_BASE in force at its own lookup,
BOUND_EN included. Whenever an applied snapshot changes DESC_BASE or sets
DCACHE_EN to 0, and for the first snapshot after a reset of either domain,
the core clears every valid bit in the same cycle. A fill outstanding at an
invalidation or at such a snapshot is marked stale and is not installed, and
neither is a fill whose lookup was made with DCACHE_EN at 0. A fill across a
change of BOUND_EN alone is installed. With MODE.DCACHE_EN at 0 every
operation fetches its descriptor and nothing is installed.

A fill returned with an L1 error is not installed, and the operation waiting
for it is treated as having an invalid data format.

Number formats and conversions
------------------------------

A descriptor gives a data format (element size, component count and
component width) and a number format. Component c of an element with
components of W bits occupies bits cW to cW+W-1 of the little-endian element.
A load converts every component to a 32-bit lane value as the following
table states. Rounding is to nearest, ties to even, applied to the exact
result.

==========  ======================================================================  =========
Format      8-bit and 16-bit components                                             32-bit
==========  ======================================================================  =========
UNORM       u / (2^W - 1) as FP32                                                   unchanged
SNORM       max(s / (2^(W-1) - 1), -1.0) as FP32, s in two's complement             unchanged
UINT        zero-extended                                                           unchanged
SINT        sign-extended                                                           unchanged
FLOAT       FP16 to FP32 for 16-bit, exact, and as UINT for 8-bit                   unchanged
5 to 7      as UINT                                                                 unchanged
==========  ======================================================================  =========

The FP16 to FP32 conversion keeps denormals and infinities. A NaN keeps its
sign and its payload shifted left by 13 bits, and its quiet bit (bit 22) is
set.

A load writes back one beat for each component of the format. Output
component j goes to register opi_dst + j (modulo 256) and takes the value
that its destination select (dst_sel) names. The selects X, Y, Z and W take
source component 0 to 3, and a source component that the format does not
have reads as zero. ZERO gives 0. ONE gives 3F800000h (1.0) for UNORM, SNORM
and FLOAT, and 1 for UINT, SINT and the codes treated as UINT.

A store ignores the destination selects. Data component c of each lane
becomes component c of the stored element, converted as the following table
states.

==========  =================================================================================  =========
Format      8-bit and 16-bit fields                                                            32-bit
==========  =================================================================================  =========
UNORM       NaN to 0, clamp to [0, 1], times 2^W - 1, rounded                                  unchanged
SNORM       NaN to 0, clamp to [-1, 1], times 2^(W-1) - 1, rounded, two's complement           unchanged
UINT        low W bits of the integer                                                          unchanged
SINT        low W bits of the integer                                                          unchanged
FLOAT       FP32 to FP16 for 16-bit, rounded, overflow to infinity, every NaN to 7E00h.        unchanged
            As UINT for 8-bit
5 to 7      as UINT                                                                            unchanged
==========  =================================================================================  =========

Rounding is to nearest, ties to even. Infinities clamp like any other value
beyond the range. FP32 denormals are converted like other finite values.

Addressing and bounds
---------------------

Each active lane forms one element address from its 32-bit lane value v,
the descriptor's base, stride and record count and the header's immediate
offset, modulo 2^48:

* with opi_idxen = 1 the lane value is a record index, and the address is
  base + v x stride + offset,
* with opi_idxen = 0 the lane value is a byte offset, and the address is
  base + v + offset.

An element is cut into dwords. Dword d covers element bytes 4d to
min(4d+4, size)-1, so a 1-byte or 2-byte element is one short dword and a
12-byte element is three dwords. The bound check is made per dword when
MODE.BOUND_EN is 1, on sums that do not wrap:

* with opi_idxen = 1, every dword of the element is out of bounds when
  v >= num_records,
* with opi_idxen = 0, dword d is out of bounds when
  v + offset + min(4d+4, size) > num_records.

With BOUND_EN at 0 no dword is out of bounds. An invalid data format counts
as one dword for each active lane, out of bounds whatever BOUND_EN says.

An out-of-bounds dword sends no request. A load returns zero for every
component that it carries. When dword 0 of a lane is out of bounds, every
output component of that lane is zero, ONE included. Otherwise the selects
work as usual on the zeroed components. A store drops the dword. Every
out-of-bounds dword of an active lane is counted in ERR_OOB. A load with an
invalid data format writes back no beat.

A lane that is not in the execution mask makes no request and is never
counted. A load writes zero in every component of that lane, and a store
writes nothing for it.

Partition pipeline
------------------

A partition moves its lanes through NUM_SLOTS address slots. NUM_SLOTS is a
parameter with a default of 2 and a range of 1 to 4. The stages are listed in
the following table.

=====  ==================  ============================================================================
Stage  Unit                Work
=====  ==================  ============================================================================
1      Input               Port registers, command queue, address beat buffer
2      Address generation  Element address in NUM_SLOTS multiplier pipelines, record bound check,
                           sector numbers s and s+1 and the 5-bit offset of every dword registered
3      Split               Straddle decision, merge, staging entry allocation, pending-element row write
4      Request             Request queue to the top, reads tagged with their staging entry,
                           writes with data and byte mask
5      Staging write       Returned sector written to its entry, present bit set
6      Extract             Pending-element rows read in order, entry A or A+1 read from each macro,
                           merge and byte rotate
7      Unpack              Field extraction and conversion to 32 bits, component select
8      Beat assembly       Up to four open beats, each one output component of eight lanes
6s     Pack                Conversion to the stored format, byte placement, byte mask, one write per
                           sector
=====  ==================  ============================================================================

The split decision is the critical path. Back-to-back slots depend on it,
because the entry that slot k allocates depends on slots 0 to k-1 and on the
merge state of the previous row. Address generation therefore registers each
dword's sector numbers s and s+1 together with its byte offset. The split
stage needs only the 5-bit straddle sum, equality compares against the
earlier slots and the merge state, and a small prefix count, so it closes in
one cycle from registered values. The macro conflict of extraction is
detected in the extract stage and never in the split stage.

Walk order
----------

A partition walks its eight lanes in lane groups of NUM_SLOTS lanes, and the
last group holds whatever lanes remain. Within a group it moves the element's
dwords in address order, one dword of every slot per cycle, and it finishes
every dword of a group before it starts the next group. Each slot unpacks
every component that its dword carries in the same cycle (one component of a
32-bit format, two of 16_16, four of 8_8_8_8). A lane outside the execution
mask keeps its slot with the valid bit clear. A partition therefore takes
ceil(8 / NUM_SLOTS) x ceil(size / 4) rows for each operation.

Merge rule
----------

A dword merges into an entry that was requested earlier in the same
operation, and never into an entry of another operation. It may merge into:

* an entry allocated by an earlier slot of the same row,
* the last sector of the same slot within the current lane group,
* the last sector of the previous row.

All merge state is cleared at each operation boundary, so a load after a
store to the same address always makes its own request. A straddling dword
needs two adjacent entries A and A+1, and its row stores only A. When the
entry that holds the first sector is not directly followed by the entry of
the second sector, a new adjacent pair is allocated and the first sector is
requested again. Entries are allocated in request order and freed in the same
order, once no later row can refer to them. The split stage stalls while
fewer entries are free than its row needs.

With this rule a unit-stride aligned wave makes exactly one request per
sector (4, 8 and 16 requests for 32-bit, 64-bit and 128-bit elements), and a
128-bit load at a stride of 32 bytes makes 32 requests per wave.

Staging buffer and pending-element table
----------------------------------------

The staging buffer holds 64 entries of one sector in four 64x64 two-port
macros side by side. Macro m holds bytes 8m to 8m+7 of every entry. A present
bit per entry, in flip-flops, is set by the staging write and cleared when the
entry is freed. A dword is at most four bytes and a straddle splits it at the
sector boundary, so its bytes in entry A (bytes 28 to 31 at most) and in
entry A+1 (bytes 0 to 2 at most) lie in different macros, and one cycle
reads both.

The pending-element table is a fifth 64x64 two-port macro. Each row holds one
split-stage cycle in the fields of the following table. Lane and dword
numbers are not stored, because both ends walk them in the same order.

==================  ============  ==========================================================
Field               Bits          Content
==================  ============  ==========================================================
Entry               6 per slot    Staging entry A of the dword's first byte
Offset              5 per slot    Byte offset of the dword in entry A
Straddle            1 per slot    The dword continues at byte 0 of entry A+1
Valid               1 per slot    The slot holds an active lane's dword
Out of bounds       1 per slot    The dword is out of bounds and reads as zero
Operation tag       4             Entry of the operation-context FIFO
==================  ============  ==========================================================

A row is 14 x NUM_SLOTS + 4 bits, which is 32 bits at the default and 60 bits
at NUM_SLOTS = 4, within the macro's 64 bits. An operation-context FIFO of 16
entries in flip-flops holds each operation's format, destination selects and
destination register from the split stage to extraction's merge stage, which
copies them into the extracted row; an entry is freed once the load's last
row has merged, so that a context does not wait out the rows' later stages.

Extraction reads the rows in order. A row waits until every entry that it
names is present. The first row that waits for a returning sector is served
from the partition's return register by bypass, in the same cycle as the
staging write.

Extract conflict
----------------

Two slots of one row can need two different entries of one staging macro,
for example lanes at a stride of 32 bytes, or NUM_SLOTS = 4 on 128-bit
elements. A macro has one read port, so extraction takes a second cycle for
such a row. The conflict is found from the row's entries and offsets in the
extract stage. No staging macro ever receives two read addresses in one
cycle.

Load path
---------

A sector that enters the south edge reaches the writeback port as lane data
within ten core cycles when nothing contends. The bound is defined as
follows. The first writeback beat that carries a sector's data is presented
on the writeback port (wb_valid high) at most ten cycles after the sector is
transferred on the L1 return port, and it is transferred on the next edge.
This holds when that sector is the last one the beat needs, no other
sector's rows are in the partition's extract stage and wb_ready is high. A
sector that feeds several beats (RGBA8, or two components of a 64-bit
element) sends the rest on the following cycles without gaps, because the
port carries one beat per cycle. The budget for NUM_SLOTS = 2 is given in the
following table, where edge 0 is the clock edge at which the sector is
transferred on the L1 return port.

======  ======================================================================================
Edge    Event
======  ======================================================================================
0       Sector captured at the top's input stage beside the L1 return pins
1       Captured at the top's return register for the partition
2       Captured at the partition's return register, driven directly by the top's register
3       Staging write, first waiting row extracted from the return register by bypass
4 to 6  Remaining rows of the lane groups extracted from the staging buffer
7 to 8  Unpack, results written into the open beats, which are the partition's output registers
9       Top writeback merge register
10      Writeback output register at the south edge, wb_valid high
======  ======================================================================================

The beat is transferred at edge 11, when the shader core samples wb_valid and
wb_ready high. The top-level testbench counts from edge 0 to the edge before
the transfer, edge 10, and reports that count as load_latency_cycles: 10 in
its +test=latency run, against the specification's limit of ten cycles.

The input stage holds 267 flip-flops: the return valid, the tag (9 bits),
the error bit and the data (256 bits). The valid register loads every cycle
whether a return is transferred (l1r_valid and l1r_ready). The others sit
behind a clock gate opened by the registered l1r_ready and load on every
open cycle with no select. A cycle later the top's return register of each
partition and the descriptor fill register load from the stage, each behind
its own clock gate, which opens on the stage's registered valid and tag. The
return pins arrive 450 ps into the cycle (section Clocks) and spread along
the south edge. Without the stage, l1r_valid and l1r_tag selected the load
of about 1,300 return registers across the band in the cycle they arrived,
which missed setup by 82.5 ps after the top's clock tree of run top-route-2
(l1r_tag into the return registers of partition 0, 914 endpoints). The
stage costs one cycle of load latency, which brings the path to the
specification's limit.

Stores
------

The top writes store data beats into the store beat buffer, four 128x64
two-port macros that hold 128 beats. A store's data beats take consecutive
buffer entries from its base entry (cmd_sbase), and the partitions fetch
their beats by operation and component. The pack stage of partition p asks
for component c on its store data request port, and the top answers with
buffer entry (sbase + 4c + p) modulo 128 on the partition's beat link.
Address beats and store data share that link. The partition requests a data
beat only when it has room to take the answer, and the top sends an address
beat only against a credit for a free entry of the partition's address beat
buffer. The link therefore never stalls, and an address beat can never block
store data. The credit rule is stated in the interface specification.

Pack converts each component, places its bytes by address offset and
gathers the parts (a dword, or the second piece of a straddling dword) into
open writes, each holding one sector with its byte mask. It keeps
NUM_SLOTS + 1 open writes at one and two slots and NUM_SLOTS + 2 at three
and four. In each cycle the first pending part of the row, with every other
part of the row in the same sector, merges into the open write of that
sector or opens a new one. A later part's bytes overwrite an earlier one's.
A new write takes a free place, else the place of a sector that neither the
rest of the row, nor a later dword of a lane in the group, nor the group's
last active lane uses. Every open write is sent at the end of the
operation, before any request of the next.

For every constant lane stride, base offset and format, a store therefore
makes exactly one write for each sector that its active components touch in
each partition, and a straddling element gives two writes, one in each
sector. The FP32-to-RGBA8 stream issues one write for each sector that eight
lanes cover. A gather with irregular offsets can need more open writes than
there are. It then sends one early and can write a sector more than once,
but it never makes more writes than it has parts. Writes are posted, and
the L1 sends no return for them.

Order
-----

A lane is always served by the same partition, each partition issues its
requests in program order, no operation merges into the request of another,
and the top's arbiter keeps each partition's order. Every lane therefore
sees its own accesses in program order on the L1 port, given that the L1
performs the requests to one sector in the order it accepts them. Between
partitions the order is free. Writeback beats of different partitions may
interleave, since each beat carries its register and lane group. Each
partition sends its beats in operation order, and the order of the beats
within one operation is free.

Protocol models
---------------

Two Murphi models check the protocols before their RTL, at the smallest size
at which requests collide. make model runs them outside CI, and their results
are recorded under runs/. They are summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - Model
     - Content and size
     - Left out
     - Checks
   * - Descriptor cache
     - Lookup, miss fill over the L1 port, invalidation of one entry and of
       all, the stale mark of a fill outstanding at an invalidation or a
       clearing snapshot (a two-valued fill epoch in the model), the
       snapshot and invalidation handshakes, and a reset of either domain.
       Two indices and two table bases.
     - MODE and its effects, the ERR_OOB and ERR_L1 read handshake, AHB
       responses and wait-state timing, the TAP domain and the partitions.
     - No operation uses a descriptor from another table or older than its
       invalidation, no handshake sees an unexpected message, the core's
       DESC_BASE converges, every state can drain.
   * - Partition staging
     - Split allocation with the merge rule, staging entries with present
       bits, pending-element rows, the operation-context FIFO, in-order
       extraction with the bypass and the macro-conflict cycle, cycle by
       cycle. Two slots, four entries, four rows, two contexts.
     - Address generation, bounds and masked lanes, stores and pack, unpack
       and writeback back-pressure, the request queue and L1 back-pressure,
       L1 errors and reset. A sector has four dword positions in two macros.
     - Every row reads the sector of its own operation, no entry is freed
       while a later row needs it or before its sector returns, the FIFO
       stays in order, every state can drain.

Clocks, resets and modes
========================

Clocks
------

The following table gives the clocks. The three functional clocks are
asynchronous to each other. Setup uncertainty is 3% of the period and hold
uncertainty 8 ps. No clock is divided inside the block.

============  ===============================  ==========  =================  ================
Clock         Port                             Period      Setup uncertainty  Hold uncertainty
============  ===============================  ==========  =================  ================
Core          clk_core                         0.892 ns    27 ps              8 ps
Fabric        clk_fabric                       1.666 ns    50 ps              8 ps
TAP           tck                              20 ns       600 ps             8 ps
Shift         all three clock pins, in phase   10 ns       300 ps             8 ps
============  ===============================  ==========  =================  ================

The input and output delays of the top's ports are given in the following
table. Each is measured from the mean clock arrival at the port registers.

=================  ============  ===============================
Interface          Ports         Input and output delay
=================  ============  ===============================
Operand issue      opi\_         360 ps
L1 return          l1r\_         450 ps
L1 request         l1q\_         400 ps
Writeback          wb\_          360 ps
Register port      ahb\_         800 ps of the fabric clock
TAP                tms tdi tdo   40% of the TCK period (8 ns)
Scan               scan\_        40% of the shift period (4 ns)
=================  ============  ===============================

Clock domain crossings
----------------------

Each crossing carries either a level through a wrapped two-flop synchronizer
or data that is held stable while the other side samples it. The crossings
are listed in the following table.

=======  =======  ===============================  =========================================================
From     To       Content                          Method
=======  =======  ===============================  =========================================================
Fabric   Core     MODE and DESC_BASE snapshot      Request and acknowledge, data held
Fabric   Core     Invalidation (INVAL)             Request and acknowledge, data held
Fabric   Core     ERR_OOB and ERR_L1 read          Request and acknowledge, count held by the core
Core     Fabric   Core domain in reset             Level through a two-flop synchronizer (STATUS.CORE_RESET)
TCK      Core     BIST_CTRL start                  Level through a two-flop synchronizer
TCK      Core     BIST_CTRL mask and select        Sampled at the rising edge of the synchronized start
Core     TCK      BIST_STATUS                      Registered in the core, sampled at Capture-DR
Pin      Core     rst_core_n                       Two-flop reset synchronizer
Pin      Fabric   rst_fabric_n                     Two-flop reset synchronizer
Pin      TCK      trst_n                           Asynchronous reset, released while tms is high
=======  =======  ===============================  =========================================================

The fabric domain sends the core a snapshot of every core-visible register
after each write and again after a reset of either side. Both ends of each
handshake are reset by both domains' resets, each synchronized into its own
domain, so a reset of one side neither loses nor replays a transfer. The
held MODE and DESC_BASE keep their values while the fabric side's reset is
asserted and take their reset values in the first fabric cycle after its
release, with the snapshot request a cycle later, so a request from before
the reset is applied with its own data at any clock ratio. An
invalidation write waits until any pending snapshot has been acknowledged,
and a MODE or DESC_BASE write waits until any pending invalidation has been
acknowledged, so the core applies them in the order software wrote them.
The held data paths are bounded in the constraints to one period of the
faster clock rather than cut, because the data must settle before the other
side samples it.

BIST control from the TAP is a set of levels that the core samples. A run
starts on a rising edge of the synchronized start bit. The mask and the
status select are written by the same update as start and are sampled only
at that rising edge, when they have long settled. The run state and results
live in the core domain.

Resets
------

rst_core_n and rst_fabric_n are asynchronous active-low pins. Each is sampled
by a two-flop synchronizer in its own domain, and the flip-flops behind it
reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. The partitions receive the top's synchronized core reset on their
rst_core_n. The TAP follows IEEE 1149.1, so trst_n resets its state machine,
instruction register and BIST control register asynchronously, with or
without TCK, in flip-flops that have an asynchronous reset and a scan
multiplexer. In shift and capture modes test_mode selects the reset pins
directly in place of the synchronizer outputs.

The effect of a reset of one domain alone, and the first access after it, are
given in the interface specification (section Resets). No port accepts a
transfer while the logic behind it is in reset.

Modes
-----

Both levels close timing in the four modes of the following table.

=========  ===========================  ======================================================
Mode       Clocks                       Case analysis
=========  ===========================  ======================================================
func       core, fabric, TCK            test_mode = 0, scan_en = 0
shift      all three at 10 ns           test_mode = 1, scan_en timed as an input
capture    core, fabric, TCK at speed   test_mode = 1, scan_en = 0
bist       core, fabric, TCK            test_mode = 0, scan_en = 0, BIST active
=========  ===========================  ======================================================

Test
====

Scan chains
-----------

Every flip-flop is a scan flip-flop. There are 32 chains. Chain i runs from
scan_in[i] through chain i mod 8 of partition i div 8, then through a top
segment that holds one 32nd of the top's flip-flops, to scan_out[i]. The top
segment comes last, so that a top flip-flop near the east edge drives every
scan output and the partition's falling-edge lockup latch drives only the
segment's first scan input, which samples it in shift alone. Each
partition therefore has eight chains of equal length, and every chain must
lie within 5% of the mean length. Chains are stitched by placement and
ordered by clock domain. A lockup latch (DLLx1) is placed wherever a chain
changes clock and wherever it leaves a partition, where the partition's
own chain ends in one. The TAP's falling-edge TDO flip-flop is placed
between two rising-edge TCK flip-flops of one segment. It takes its
predecessor's bit half a period later and holds it, so it adds an inversion
but no shift cycle. Next to a lockup latch it would race with the latch, so
it never stands there. trst_n
must be held high while chains shift, because it resets the TAP's
flip-flops asynchronously.

Each top scan output leaves through an AND gate with scan_en beside its
pin, in place of a port buffer, so it is low outside shift. A segment's last
flip-flop may have no reset, and the output would otherwise be unknown
after reset. The partition's scan ports have port buffers at their pins.

In shift the tester drives all three clock pins with one clock, so the
crossings between the domains are timed as synchronous paths. After the
top's tree, buffers at the roots of clk_fabric and tck bring each tree's
mean register arrival to that of clk_core. In the functional modes those
crossings are asynchronous and the port budgets follow each tree's own
mean arrival, so the delay changes nothing there. scan_en reaches about
11,000 loads at the top. Its branch is split after placement into a grid of
8 by 4 regions, each driven by a buffer at the centre of its loads, because
repair would otherwise buffer it as one chain along the whole die.

Clock gates are ICG cells behind a wrapper, with the test enable on scan_en,
so every gated flip-flop shifts. A gate's enable comes from registered state
only. The ready inputs of the partition (req_ready, wb_ready, sdq_ready)
arrive with 35% of the period left, and an ICG's setup and its place one
level above the flip-flops take about 90 ps of that, so those inputs select
the load at the flip-flops instead. The first partition clock tree showed
the miss (wb_ready to the writeback output register's gate copies, -95.6 ps
after repair). The top's port registers follow the same rule for
opi_valid, l1q_ready and wb_ready. l1r_valid and l1r_tag select no load at
all: the top's input stage beside the return pins captures them, and the
return registers load from that stage a cycle later (section Load path).

Memory BIST
-----------

Memory BIST is the block's own RTL. Every macro sits in a collar that holds
the functional and BIST multiplexers, a comparator and its status (pass,
done and first failing address). The engine of each level broadcasts one
march to every collar of the running group, at speed on the core clock. The
march is the one of "Insertion and Improvement of Testability Mechanisms on a
Specialized Multimedia IP Core", section 3.2, preceded by an initial write of
55h. The pattern byte is replicated over the word. The march elements are
listed in the following table, in the order in which they run.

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

That is 16 operations for each address. Every read is compared. The
collars of the descriptor cache and of the four store beat buffer macros
compare in two stages (COMPARE_STAGES = 2): they register one mismatch bit a
byte and update the status a cycle later, because at the top the macros'
clock-to-output leaves no room for the compare and the status update in the
read cycle. The end of their march is delayed with it, so done still rises
after the last compare. At the first
mismatch the collar keeps the address and clears pass, and the march goes on
without a host action, so every macro finishes. A macro shallower than the
engine's address range (the store beat buffer macros under the top's
256-address march) ignores the addresses beyond its depth.

Before a run the core holds opi_ready low for the first beat of the next
operation, lets an operation already begun take the rest of its train,
waits until the top and all four partitions are idle, clears every
descriptor valid bit. Issue stays blocked until the run ends. The march overwrites the
descriptor cache, so no descriptor survives a run.

BIST groups
-----------

The groups run one after another, in ascending order, for every group set in
the mask. Each group stays within the limit of nine macros at a time. The
groups are listed in the following table.

=====  ====================================================================  ======
Group  Macros (m0 to m4)                                                     Count
=====  ====================================================================  ======
0      Descriptor cache, store beat buffer macros 0 to 3                     5
1      Partition 0, staging macros 0 to 3, pending-element table             5
2      Partition 1, staging macros 0 to 3, pending-element table             5
3      Partition 2, staging macros 0 to 3, pending-element table             5
4      Partition 3, staging macros 0 to 3, pending-element table             5
=====  ====================================================================  ======

At one operation per cycle group 0 takes 256 x 16 = 4,096 cycles and each
partition group 64 x 16 = 1,024 cycles, about 7.3 us for a full run of
8,192 cycles. These are estimates from the march length, and the engine's
pipeline adds a few cycles per element.

TAP
---

An IEEE 1149.1 TAP with a 4-bit instruction register carries IDCODE, BYPASS
and two user instructions. BIST_CTRL loads the group mask, the start bit and
the status group select. BIST_STATUS reads the status of the selected group.
The chip's master TAP reaches this one, so there is no boundary register.
The instructions, data registers and the sequence of a run are given in the
interface specification (section TAP).

Final-netlist simulation
------------------------

Two project scripts simulate the final netlists of both levels together.
The top's netlist is read with the partition's netlist under each of its four
instances, the macros are the behavioural models of tb/macros, and the
standard cells are the ASAP7 platform's Verilog models, tap, fill and decap
cells and clock gates included. The netlists are those that
NETLIST_lsu_top and NETLIST_lsu_part name in scripts/scripts.mk, by default
each level's 6_final.v. Neither script reads delays, so both are functional
checks and timing rests on sign-off and flat timing. The scripts are listed
in the following table.

===================  ==========================  =========================================================================
Target               Simulator                   Run and failure
===================  ==========================  =========================================================================
make bist-netlist    Verilator, two states       After reset, IDCODE is read and BIST_CTRL starts every group (mask
                                                 11111b). BIST_STATUS is polled until bit 51 falls, and the status of each
                                                 group is read by the interface specification's sequence. The run is made
                                                 three times from one build: clean, with bit 3 of address 37 of partition
                                                 1's staging macro 1 stuck at 0, and with one stuck bit in every group
                                                 (table below). It fails when a macro is not done or fails in the clean
                                                 run, when a faulty macro passes or reports another address, or when any
                                                 other macro fails.
make xcheck-netlist  Icarus, four states         The bench of make xcheck with every input idle. It fails on an X or Z on
                                                 opi_ready, l1q_valid, l1q_write, l1r_ready, wb_valid, wb_error,
                                                 ahb_hreadyout, ahb_hresp, tdo or scan_out in eight samples after the
                                                 three resets end.
===================  ==========================  =========================================================================

The stuck bits of the third run are given in the following table. Each
macro position is faulty in one group, so that a failing macro's status
path is seen in every group.

=====  =====  ====================================  =======  ===  =====
Group  Macro  Instance                              Address  Bit  Value
=====  =====  ====================================  =======  ===  =====
0      0      Descriptor cache                      200      100  1
1      4      Partition 0, pending-element table    63       0    1
2      1      Partition 1, staging macro 1          37       3    0
3      3      Partition 2, staging macro 3          0        63   0
4      2      Partition 3, staging macro 2          18       31   1
=====  =====  ====================================  =======  ===  =====

Both fail on a missing file or tool, a build error, a time-out and a run
that ends without its verdict. The BIST run also fails on a BIST line of the
log that it does not understand, an unknown status bit, an IDCODE other than
14C531E3h, a Capture-IR other than 0001b and opi_ready low after reset.

Verilator takes no UDP tables, so scripts/kit_cells.py --two-state keeps
each sequential cell's gates as the kit wrote them and replaces its state
table with a clocked process, in which reset wins over set as in the kit's
table. make bist-netlist first runs make two-state-check, which simulates
every sequential cell of the kit in both forms side by side in Icarus for
4,000 random clock cycles and fails on any output that differs where the
kit's model is known. The BIST run itself can show no unknown value. State
without a reset starts from random values of a fixed seed instead, so a
result that depends on a zero start fails. In the four-state run, flip-flops
and latches get a 10 ps clock-to-output delay, because the netlist's clock
buffers have none.

The scripts leave out the following:

* the BIST cases of the RTL bench other than a full clean run and a single
  stuck bit (TAP reset in mid-run, a run under traffic or behind a partition
  that waits for returns, the descriptor fetch after a run),
* status routing under a failure for the 20 macros that are never faulty,
  which are seen passing only,
* shift and capture modes (make scan-shift simulates shift),
* unknown values in the BIST run, where an undriven net also reads as a
  known value, and every output other than the listed control outputs in
  the four-state run.

Floorplan
=========

Arrangement
-----------

The die is a 2:1 rectangle with its long side south. The partitions stand in
one row along the north side, P0 to P3 from west to east, 11.656 um apart,
all in orientation R0 with their ports on their south edges. A band of top
logic runs along the whole south edge beneath them, so the wide pins enter the
band directly. A macro column east of P3 holds the descriptor cache at its
north end and the four store beat buffer macros, two by two, at the east end
of the band. The register port, the TAP, the BIST schedule and the reset
synchronizers also sit at the east end of the band, with the AHB, TAP, scan,
reset and test pins and the fabric and TAP clocks on the east edge. No macro
stands in the band beneath the partitions.

::

    north  +-----------+-----------+-----------+-----------+------+
           |    P0     |    P1     |    P2     |    P3     |  DC  |
           |           |           |           |           |      |
           |  127.0 x  |           |           |           |      |
           |  183.1    |           |           |           |      |
           |   ports   |   ports   |   ports   |   ports   |      |
           +-----------+-----------+-----------+-----------+------+
           |  band, 109.4 um high, with port registers,    |  SB  |
           |  trunks, steering, arbiter, writeback         | AHB  |
           |  merge and the clock root                     | TAP  |
    south  +-----------------------------------------------+------+
             byte lanes 0 to 15, control and clk_core, byte lanes 16 to 31

Inside each partition the four staging macros stand near the north edge in
byte order from west to east, which matches the port order, with the
pending-element macro beside them. Their lower edges lie at y = 152.496 um,
the staging macros at x = 9.504, 33.264, 57.024 and 80.784 um and the
pending-element macro at x = 99.792 um. The macros have their pins on the
west edge on M4, and each keeps a routing channel on that side.

Every macro has its lower left corner, and every partition its west edge, on
a multiple of 0.432 um from the die's origin. That step is a whole number of
M3 (0.036 um), M4 and M5 (0.048 um) track pitches and of the site width
(0.054 um), so an M4 track runs through the middle of each 0.024 um macro
pin, M3 and M5 tracks cross each pin column, and a partition's south-edge
pins fall on the top's tracks. The partitions' south edges lie on a row
boundary instead, because their pins are on the vertical layers M3 and M5,
whose tracks depend on x alone. Off that grid, detailed routing found no way
into the pins of a staging macro (DRT-0255), and global routing found no
access point on a partition's pins (DRT-0073). Each port's buffer is placed
at its pin after global placement, so that the outside driver sees only the
pin's stub.

Die and partition outlines
--------------------------

The partition is sized from its scanned netlist at the specification's 53%
utilization. Synthesis in make-signoff-3 gives 77,415 cells, and with every
flip-flop swapped to a scan flip-flop the standard cells and the five
macros (1,170.4 um2) take 12,197.6 um2, which needs a core of 23,003 um2 at
53%. The core keeps the aspect ratio of the first estimate, 1.457 (118 by
81 um), which makes it 125.7 x 183.1 um, and a margin of 2.16 um on each
side brings the outline to 130.001 x 187.437 um.

The top's width follows from the partition row and the macro column, and its
height from the 2:1 ratio:

* W = 2 x 2.16 um (margins) + 4 x 130.001 um (partitions) + 4 x 12 um (three
  channels and the gap to the column) + 28.72 um (column) = 601.044 um, which
  is 601.074 um on the site grid. The column holds two store buffer macros
  side by side, 8.36 um wide with a 6 um pin channel each, which is wider
  than the descriptor cache (16.72 um) with its channel.
* H = W / 2, rounded up to a pair of rows (0.54 um), which is 300.780 um.

The band takes the height that the partitions leave, H - 2 x 2.16 um -
187.437 um = 109.0 um. That is above its minimum of 75 um (section Band), so
the 2:1 ratio and not the band sets the height. The partitions stand at the
north edge of the core with their south edges on a row boundary at
y = 110.970 um, which leaves 108.81 um of band above the core margin. Their
west edges are snapped down to the 0.432 um grid, which makes the channels
11.695 um wide, within the specification's 12 um.

The outlines are given in the following table, read from make-signoff-3's
placed top database with lower left corners from the die's origin.

=========================  ====================  ===============================================
Item                       Size (um)             Lower left corner (um)
=========================  ====================  ===============================================
Die                        601.074 x 300.780     0, 0
Core                       596.754 x 296.460     2.160, 2.160
Partitions P0 to P3        130.001 x 187.437     x = 2.160, 143.856, 285.552, 427.248,
                                                 y = 110.970
Channels                   11.695 x 187.437      x = 132.161, 273.857, 415.553, and 557.249
                                                 to the macro column
Band                       601.074 x 110.970     0, 0
Descriptor cache           16.720 x 84.000       568.944, 214.272
Store buffer macros 0, 1   8.360 x 33.600        x = 576.288, 590.544, y = 65.232
Store buffer macros 2, 3   8.360 x 33.600        x = 576.288, 590.544, y = 25.920
=========================  ====================  ===============================================

The die areas, 24,367 um2 for the partition and 180,791 um2 for the top,
exceed the goals set at the RTL freeze (23,400 and 174,500 um2) by 4.1% and
3.6%. The pack stage's open writes, which a store needs to make one write
per sector, added 3,575 cells and about 1,110 um2 to the partition's
outline, and the top's width follows the partition's. Both misses stand in
signoff/pending. The outlines of make-signoff-2, before that change, were
127.016 x 183.088 um and 589.140 x 294.840 um (23,255 and 173,702 um2). The
macro footprints are those of the platform's abstract memories, so every
outline that includes them is an estimate for the final memories.

The utilization of both levels is given in the following table. It counts
the standard cells with tap cells and without fill, and the macros and
partitions, over the core area, as sign-off counts it. The floorplan column
is the floorplan's own figure, taken before the tap cells are inserted.

=========  ============  =========  ======  ===============================================
Level      Core (um2)    Floorplan  Placed  Source
=========  ============  =========  ======  ===============================================
Partition  23,003        53.0%      56.0%   make-signoff-3, floorplan log and final database
Top        176,914       60.2%      61.6%   make-signoff-3 floorplan log; placed figure of
                                            make-signoff-2
=========  ============  =========  ======  ===============================================

Tap cells, repair, hold cells and the clock tree raise the partition from
53% to 56.0% (12,886 um2 of cells and macros). The top's figures count its
partitions and macros. Its standard cells (9,065 um2 in make-signoff-2) take
12.2% of the core area outside them, because the band is sized by the 2:1 ratio and by its wires, not by
its cells.

Band
----

Every operand and return bit reaches all four partitions, and every request
and writeback bit has a source in each. The four wide interfaces have 1,210
signal pins, and the decoded command broadcast to the partitions adds about
150 bits more, so about 1,400 nets cross any vertical cut through the band.
They run east to west on the horizontal layers M4 (48 nm pitch, 20.8 tracks
per um) and M6 (64 nm pitch, 15.6 tracks per um), 36.4 tracks per um in all.
At three quarters use that is 27.3 tracks per um, and the crossing alone
needs 1,400 / 27.3 = 51 um. The band also carries the power via stacks, its
own register-to-register wiring and the fan-in to 1,371 ports on each
partition, which sets its minimum at 75 um.

As built the band is 109.35 um high and holds 2,278 M4 and 1,709 M6 tracks
(make-signoff-2's top database). The power grid blocks 0.6% of the M4 track
length there and 13.9% of the M6 track length (section Layers and power
grid). That leaves about 3,740 tracks, of which the crossing takes about
37%.

The channels between partitions, 11.656 um wide, carry routing only. Above
the band a channel offers no horizontal layer to the next one, since the
partitions block M2 to M6 and M7 runs north to south, so a cell placed in a
channel can reach a cell in another channel only by a detour through the
band. The channels have no rows and a hard placement blockage over the
partitions' height. In run top-route-5 the placer had filled them with port
registers and buffers, and global routing took 25 extra iterations to clear
8,700 such crossings.

Pins
----

The top has 1,211 pins on its south edge, the signal pins of the four wide
interfaces and clk_core, in the shader core's pin order, which the interface
specification gives. Over the 584.8 um core edge of the as-built die that is
one pin every 483 nm (FLW-0943). Byte lanes 0 to 15 take the west 257 um and
lanes 16 to 31 the east 257 um, and the 154 control pins lie between them
with clk_core at the middle of the edge, 294.5 um from the west corner. The
remaining 160 pins are on the east edge.

The top's south pins alternate between M5 and M7. On each layer they stand
0.960 to 1.024 um apart, which is 20 or 21 M5 tracks and 15 or 16 M7 tracks
(make-signoff-2's top database).

A partition has 1,371 ports, every one on its south edge. On
make-signoff-2's 127.016 um edge they were spread evenly between the core
margins, one every 89.5 nm over 122.7 um, and alternate between M3 (36 nm pitch) and M5 (48 nm pitch), so
each layer holds a pin every 179 nm. Snapped to their tracks, the pins of one
layer stand 4 or 5 M3 tracks or 3 or 4 M5 tracks apart, which leaves free
tracks between them for the routes to escape. The pins as built are given in
the following table (make-signoff-2's partition database).

=====  =====  ================  ======================
Layer  Pins   Spacing (um)      Tracks from pin to pin
=====  =====  ================  ======================
M3     686    0.144 to 0.180    4 or 5
M5     685    0.144 to 0.192    3 or 4
=====  =====  ================  ======================

The partition's pin order follows the same pattern. Byte lane b = 0 to 31,
from west to east, holds bits 8b to 8b+7 of beat_data, ret_data, req_wdata
and wb_data and then req_wmask[b]. clk_core sits between lanes 15 and 16,
and the narrow ports follow lane 31, grouped by interface.

Layers and power grid
---------------------

The partitions route on M2 to M6 and the top on M2 to M7. M8 and M9 carry
power only. The power grid of each level is given in the following table,
with each strap row a VDD and VSS pair and the strap counts of the top's
floorplan (both rails together).

=========  ======  ===========  ==========  ===============  ================================================
Level      Layer   Direction    Width (um)  Pair pitch (um)  Role
=========  ======  ===========  ==========  ===============  ================================================
Partition  M1, M2  East-west    0.018       0.54             Rails along the rows
Partition  M5      North-south  0.120       5.4              Mesh, joins the macros' M4 rails
Partition  M6      East-west    0.288       5.4              Mesh, supply pins for the top
Top        M1, M2  East-west    0.018       0.54             Rails along the rows
Top        M5      North-south  0.120       5.4              Band mesh, joins the macros' M4 rails
Top        M6      East-west    0.288       5.4              Band mesh
Top        M7      North-south  0.544       10.8             112 straps, cross the partitions' M6 supply pins
Top        M8      East-west    1.8         6.0              98 straps
Top        M9      North-south  1.8         6.0              198 straps, fed from the bumps
=========  ======  ===========  ==========  ===============  ================================================

The top is fed from one bump array at a 50 um pitch that VDD and VSS share,
each site carrying one rail. A bump is a 16 um pad that feeds every M9 strap
of its rail beneath it. make top-bumps centres an array of 12 columns at
x = 25.54 + 50i um and 6 rows at y = 25.39 + 50j um on the die, with VDD
where i + j is even and VSS where it is odd. Each rail has 36 bumps, each
over two or three straps of its rail, which gives 96 strap feeds a rail. Neighbouring
bumps stand 50 um apart, and bumps of one rail 70.7 um apart on the
diagonal.

The M8 and M9 straps stood a pair every 50 um until commit 0716bd0, and the
top's static drop in the store window read 7.97% in make-signoff-1. At a pair
every 8 um it read 1.312% in make-signoff-2 (both estimates, section IR
drop). Both runs fed the grid from an earlier bump pattern with a full
50 um array for each rail, twice the specified density. From the shared
array it read 1.519% in make-signoff-4, restated 2.153%, beyond the top's
2.0% share. The straps are now 1.8 um wide, a pair every 6 um. On the top's
floorplan with only the partitions and memory macros as loads,
scripts/ir_probe.tcl read 1.33% with the 8 um mesh and 1.11% with this one,
and sign-off of make-signoff-5b's routed top read 1.111%, restated 1.574%.
M8 and M9 carry no signal, so the denser straps cost signal routing only through their vias. Their only
vias below M8 are the 5,488 arrays (M7 to M8, 4,088 with the 8 um mesh) where they cross the M7
straps, and every one of them lies within the width of its M7 strap. The
denser straps therefore block no M7 track beyond those of the M7 straps, and
no track below M7.

The share of the track length that the grid blocks on each routing layer is
given in the following table, counted on make-signoff-2's databases. A track
is blocked where a minimum-width wire on it would come closer than the
layer's minimum spacing to a supply wire or via. At the top, M2 to M6 are
counted in the band, since the partitions block them above it, and M7 over
the whole die. Wide-metal spacing rules were not applied, so the shares are
lower bounds.

=====  =========================================  =========  ======
Layer  Blocked by                                 Partition  Top
=====  =========================================  =========  ======
M2     Rails                                      12.3%      13.3%
M3     Via stacks from the M2 rails to M5         0.3%       0.3%
M4     Via stacks from the M2 rails to M5         0.6%       0.6%
M5     Straps                                     5.8%       6.0%
M6     Straps                                     13.6%      13.9%
M7     Straps, 10 tracks each                     --         11.8%
=====  =========================================  =========  ======

At the top the M7 straps block 1,090 of the 9,205 M7 tracks over their whole
length. M7 is the only layer on which the top can route over the partitions.

Budgets
=======

Throughput
----------

The rate of each operation is set by its busiest resource. For NUM_SLOTS = 2
the partition rows, the L1 sectors and the beats of the operand and
writeback links per wave are given in the following table.

=================================  ==================  ==========  ==========  =========  ==================
Operation (unit stride, aligned)   Rows per partition  L1 sectors  Link beats  Writeback  Cycles per wave
=================================  ==================  ==========  ==========  =========  ==================
Load, 32-bit                       4                   4           4           4          4
Load, 64-bit                       8                   8           4           8          8
Load, 128-bit                      16                  16          4           16         16
Load, RGBA8 to four FP32           4                   4           4           16         16
Store, four FP32 to RGBA8          4                   4           20          0          35 (section below)
=================================  ==================  ==========  ==========  =========  ==================

Two slots therefore match the L1 port's rate for 32-bit, 64-bit and 128-bit
elements exactly. One slot doubles the partition rows and halves the load
rate, so NUM_SLOTS is 2 to 4 in practice. The workload run of the top-level
testbench reports load_b32_cycles_per_wave, load_b64_cycles_per_wave and
load_b128_cycles_per_wave, against targets of 4, 8 and 16.

The 128-bit load leaves no spare cycle at the partition rows, the L1 port or
the writeback port, and it also sets the writeback merge's depth. Every
partition completes its four beats in the last four rows of a wave, all four
partitions at once, and the merge then takes 16 cycles to send the 16 beats.
A partition holds four open beats, and row j of the next wave can open its
beat j only after beat j of the previous wave has left the partition. The
writeback merge therefore keeps a queue of three beats for each partition.
With two entries a partition held its fourth beat until the merge had
granted it once, each partition lost one row a wave and the rate was 17
cycles.

Store stream
------------

The FP32-to-RGBA8 store stream takes 35 cycles a wave, not the 20 of the
throughput table, which counts only the operand link. Two more resources
serve each wave, one after the other in every partition. The store beat
buffer has a single read port for the four partitions, so the 16 data beats
of a wave leave it at one a cycle and reach each partition four cycles
apart. The pack stage then converts one component for each slot and cycle,
which is four cycles for each of its four RGBA8 rows, 16 in all. Pack holds
the data beats of one store only and asks for the next store's beats once it
has released them, so the two phases add.

The steps of one wave are given in the following table, counted from the
cycle in which pack takes the store. They were read from pack's request, beat
and select signals of partition 0 in the steady state of the workload run of
the top-level testbench on commit ef2ed76. The other partitions run the same
steps up to three cycles later.

=============  =============================================================
Cycle          Event in pack
=============  =============================================================
0              The store is taken from the store queue
2, 4, 8, 12    Data beat requests accepted (sdq_valid and sdq_ready high)
6, 10, 14, 18  Data beats arrive on the beat link
19 to 34       Conversion, four rows of four components
34             The store is released
35             The next store is taken
=============  =============================================================

Meanwhile the operand link fills the store beat buffer, whose 32 entries for
each partition hold eight waves, and opi_ready holds the rest back. The
workload run reports store_cycles_per_wave 35.6, which is 48 waves of 35
cycles and about 29 cycles to fill and drain the pipeline. The specification
sets no store rate, and the power window measures the stream at this rate.
By the same count, a second set of four data beat registers in pack would
let the next store's fetch overlap the current conversion and bring the
stream near the link's 20 cycles. That has not been built or simulated.

Round trip
----------

A partition keeps one pending-element row per split cycle. A row lives from
its split to its extraction. That is about 16 cycles of fixed stages and
queueing (request queue, partition and top port registers, arbiter, L1
request register, the top's input stage at the return pins, return
registers, staging write) plus the L1 latency. At an L1 latency of about 45
cycles the round trip is about 61 cycles, so 64 rows keep one row per cycle
going. The shortest operation is four rows (a 32-bit load at two slots), so
61 cycles hold 15 operations, within the 16 entries of the
operation-context FIFO. Above an L1 latency of about 48 cycles the table
fills and the 32-bit rate falls below one wave per four cycles.

Port timing
-----------

Every partition port is registered on both sides. The partition takes 35% of
the core period between its pin and its register and the top takes 65%,
because the top's side carries the wires across the band. The split is given
in the following table.

=============  =========  =========================================================
Side           Budget     Path
=============  =========  =========================================================
Partition      312 ps     Partition pin to its port register, or register to pin
Top            580 ps     Top register across the band to the partition pin, or back
=============  =========  =========================================================

The longest top-side path runs from a port of P0 to a south-edge register at
the east end of the byte lanes. Byte lane 31's return pins lie at x = 96.7 um
on P0 and at x = 575.1 um on the south edge, so that path has about 480 um
of wire along the band and 109 um across it (make-signoff-2's top). The
partition's clock insertion delay is fixed after its first clock tree, and
the top's tree delivers the partition clock pins that much earlier than its
own registers, so that both ends of a boundary path see the same clock edge.

The partition builds one tree for its registers and macros. Its 56 clock
gates are copied into 641 more of at most 12 flip-flops each, which the tree
builder takes as ordinary sinks, and port registers more than 20 ps before
the mean arrival are delayed on their leaf (146 buffers at the tree stage of
make-signoff-2). The partition's insertion delay is its registers' mean clock
arrival on its routed database with its extraction, as the following table
gives it. The top's configuration names both corners' figures
(PART_CLOCK_INSERTION). The macros' figures are estimates, because their
clock pins are modelled at the typical corner only.

======  ========  ========  ============  ==========================================================
Corner  Mean      Spread    Macros, mean  Source
======  ========  ========  ============  ==========================================================
SS      324.3 ps  73.3 ps   345.5 ps      make part-clock, runs part-vt-3 and make-signoff-2
FF      163.1 ps  36.6 ps   174.2 ps      make part-clock, runs part-vt-3 and make-signoff-2
======  ========  ========  ============  ==========================================================

The top's clock port clk_core sits at the middle of the south edge, at
x = 294.5 um. The four partition clock pins lie on the band's north edge at
x = 51.6, 190.3, 329.0 and 467.6 um, 144 to 352 um of Manhattan wire from
the port, and the wire alone to the farthest pin takes longer than the top
registers' mean arrival less the partition's insertion. When the pins were
tapped from the top's tree (runs top-route-2 to top-route-4), they arrived
30 to 160 ps after that aim, which the boundary paths took as hold buffers
on the top's side. The top's tree is therefore built as follows
(top_part_clock.tcl):

* The partition clock pins are taken off the clock net before the tree is
  built. Each is then fed from the port through a branch of its own, which
  buffers cut into segments of at most 60 um, so that its arrival at the
  tree stage holds once routed.
* The tree builder puts the clock gates and their copies on a tree of their
  own, as it does macros, and the ungated registers and register clusters on
  another. The two trees part at the root.
* The register tree is delayed at its root, one buffer at a time, until its
  mean arrival is no more than 10 ps short of the latest pin's arrival plus
  the partition's insertion. The earlier pins are then delayed at the pin
  until none is more than 10 ps before the aim, which is the registers' mean
  arrival less the partition's insertion.

In make-signoff-2 the gate tree had 912 sinks (45 gates and 867 copies) and
the register tree 1,358. The trees parted 241.8 ps after the edge at SS, and
each partition branch parts from them at the port (run top-clock-paths-1).
The tree stage's figures of that build are given in the following table,
with the routed database's figures from make top-clock on its extraction.

=====================================  ========  ========  =========================================
Figure                                 SS        FF        Source
=====================================  ========  ========  =========================================
Register mean arrival, tree alone      431.5 ps  230.6 ps  Tree stage (FLW-1008)
Register mean arrival, root delayed    637.3 ps  332.7 ps  Tree stage, 7 buffers at the root
                                                           (FLW-1043)
Pin aim, mean less insertion           313.0 ps  169.6 ps  Tree stage (FLW-1010)
Register mean arrival, routed          642.8 ps  333.7 ps  make top-clock on the routed database
Pin aim, routed                        318.5 ps  170.6 ps  Routed mean less insertion
=====================================  ========  ========  =========================================

The arrival of each partition clock pin is given in the following table.
The column "From the port" is the pin's arrival over its branch alone, before
it was padded (FLW-0965), and the tree stage's columns are those of FLW-1010.

=======  ==========  ========  ==========  ==========  ==========  ==========
Pin      From the    Buffers   Tree        Tree        Routed, SS  Routed, FF
         port, SS    at pin    stage, SS   stage, FF
=======  ==========  ========  ==========  ==========  ==========  ==========
u_part0  306.1 ps    0         303.7 ps    171.8 ps    285.1 ps    155.1 ps
u_part1  208.4 ps    4         311.9 ps    162.7 ps    308.4 ps    160.3 ps
u_part2  170.5 ps    6         325.9 ps    165.4 ps    325.7 ps    165.4 ps
u_part3  269.2 ps    2         323.2 ps    170.2 ps    318.3 ps    166.7 ps
=======  ==========  ========  ==========  ==========  ==========  ==========

At the tree stage the pins stood 9.3 ps early to 12.9 ps late against the aim
at SS, since the last buffer at a pin can overshoot it. Once routed, u_part0's
branch, the longest, reads 18.6 ps faster than at the tree stage, and the pin
arrives 33.4 ps before the routed aim at SS and 15.5 ps before it at FF. The
other pins lie within 10.3 ps of the aim. Note that an early partition clock
lets the partition's outputs race into the top's registers. In
make-signoff-2's sign-off the worst such hold path, from u_part1 into u_arb,
has +1.5 ps at FF (run top-clock-paths-1). The top's own misses of that
sign-off come from its gate tree, on which gated registers of one module
arrived 559 to 643 ps at SS, and from long wires across the band, not from
the partition branches.

Sign-off times the top with the partition's Liberty view, which leaves out
the paths inside the partition and the alignment of the two trees. Flat
timing (make flat-timing) covers both. OpenSTA links the top's final netlist
with the partition's final netlist under each of the four instances, reads
the top's extraction and the partition's once for each instance, and reads
the top's constraints with propagated clocks, one session for each mode at
the slow and the fast corner. A run fails on negative setup or hold slack,
an instance that does not link, a net without parasitics or a constraint
that matches nothing. The partition's register files keep their 10% derate,
which the top's constraints do not name. Note that the mean clock arrival
that sets the top's port budgets then counts the partition registers too,
so the top's port paths can be referenced to another register than in
sign-off.

Cells and address slots
-----------------------

The first synthesis set NUM_SLOTS (run sizing-1). Every slot count in the
specification's range synthesized to 2.3 to 3.3 times the estimate of 26,000
cells per partition, so NUM_SLOTS stays at 2, the value nearest it, since one
slot would halve the load rate. The operation-context FIFO and the four open
beats add about 1,800 flip-flops to each partition. The estimates and the
counts are given in the following table, where the block is four partitions
and the top. Placed counts leave out tap and fill cells.

=========  ========  ==========================  ===========  ========
Level      Estimate  First synthesis (sizing-1)  Synthesized  Placed
=========  ========  ==========================  ===========  ========
Partition  26,000    60,895                      73,840       78,085
Top        16,000    --                          37,632       51,347
Block      120,000   --                          332,992      363,687
=========  ========  ==========================  ===========  ========

The synthesized and placed counts are those of make-signoff-2, from its
synthesis reports and from the final databases (the partition's variant vt,
the top's base). The cells of each level are counted by class in the
following table. The clock tree is every buffer, inverter and clock gate
that is reached from a clock port through buffers, inverters and gate clock
pins, its dummy loads included. Hold cells are those that hold repair
inserted and the kit's delay cells.

==========================  ===========  ===========  ===========  ===========
Class                       Partition,   Partition,   Top,         Top,
                            synthesized  placed       synthesized  placed
==========================  ===========  ===========  ===========  ===========
Flip-flops and latches      12,759       12,766       11,267       11,307
Clock gates                 56           697          45           912
Clock tree buffers          --           1,408        --           762
Hold cells                  --           2,970        --           2,086
Other buffers               6,858        6,045        3,027        12,924
Inverters                   8,410        8,409        6,439        6,439
Logic and tie cells         45,757       45,790       16,854       16,917
Total                       73,840       78,085       37,632       51,347
Tap cells, not counted      --           3,556        --           7,985
Fill cells, not counted     --           92,922       --           229,011
==========================  ===========  ===========  ===========  ===========

The partition's synthesized count is 2.8 times the estimate, for the reasons
recorded in run sizing-1. The estimate took about a quarter of its 26,000
cells to be flip-flops, while the pipeline's storage alone held 11,729 in that
run: the address beat buffer 2,048, the store data beats 1,024, the open
writeback beats and their queue about 1,100, the request path about 1,300, the
return and bypass registers 768 and the operation-context FIFO 560. The
netlist of make-signoff-2 holds 12,759. Each store converter adds about 1,400
cells and each unpack unit about 1,850. The flow's synthesis maps without ABC
into smaller cells, and gave 69,727 cells at the first trial against ABC's
60,895. The RTL changes since, mostly timing fixes to the partition's
pipeline, raised that to 73,840.

At the top, 11,267 flip-flops are already 70% of its estimate. The writeback
merge holds 3,974 of them, the intake 1,875, the arbiter 1,849, the return
path 1,590 with the input stage at the return pins, and the descriptor cache
1,180 (make-signoff-2's synthesis report).

Implementation then adds cells that synthesis does not have: the clock
trees, the gate copies and the hold cells. The synthesis buffers are removed
ahead of placement, and repair puts buffers on long wires in their place. In
the partition that adds 4,245 cells, 5.7%. At the top it adds 13,715, 36%,
mostly on the wires across the 589 um band, where the repair after global
routing alone inserted 3,397 buffers (make-signoff-2). Nothing was padded or
cut to move the count.

IR drop
-------

Static drop must stay within 3% of each rail at 1.25 times the higher of the
FP32-to-RGBA8 store stream and the BIST schedule. The drops of the two levels
add, so the budget is shared. Sign-off computes drop at its workload's own
power, so its limits are the shares divided by 1.25. The shares are given in
the following table.

===========  ===========  ===============================
Level        Share        Sign-off limit (share / 1.25)
===========  ===========  ===============================
Top          2.0%         1.6%
Partition    1.0%         0.8%
===========  ===========  ===============================

The load counts 3 mW for each active two-port macro and 6 mW for the
descriptor cache. Each level's power window is whichever of the store stream
and a BIST group gives the higher power there. The macro power of each
window is given in the following table.

===========  =================================  ==================================  =========
Level        Window                             Active macros                       Macro power
===========  =================================  ==================================  =========
Top          Store stream                       Descriptor cache, 4 store buffer    18 mW
Top          BIST group 0                       Descriptor cache, 4 store buffer    18 mW
Partition    Store stream                       At most the pending-element table   3 mW
Partition    Own BIST group                     4 staging, pending-element table    15 mW
===========  =================================  ==================================  =========

In a partition the BIST group is the window that matters, because a store
stream leaves its staging macros idle. Sign-off takes macro power from the
macros' Liberty views, about 3 mW for each clock pin that toggles at 1.12 GHz,
so the macro clock gates decide it. The project's power script restates the
load with the figures above, multiplies it by 1.25 and scales the sign-off
drop to that load at each level. The macros' Liberty views are typical-only
abstract models, so every drop figure that rests on their power is an
estimate.

Sign-off runs power and IR at each level in two windows of the testbench.
Each window lies within one bench run and is bounded by two of its FIGURE
lines. The partition's power is that of u_part0 in the top's testbench, so
its BIST window is group 1. The windows are given in the following table.

===========  =============  ==========  ============================================  ======
Level        Window         Bench run   Bounds (FIGURE lines)                         Mode
===========  =============  ==========  ============================================  ======
Partition    Store stream   workload    store_window_start_ns, store_window_end_ns    func
Partition    BIST group 1   bist_power  bist_group1_start_ns, bist_group1_end_ns      bist
Top          Store stream   workload    store_window_start_ns, store_window_end_ns    func
Top          BIST group 0   bist_power  bist_group0_start_ns, bist_group0_end_ns      bist
===========  =============  ==========  ============================================  ======

The store window holds 48 waves of FP32-to-RGBA8 stores. The bist_power run
marches group 0 and then group 1, each alone on an idle unit and with no
fault injected. A BIST window opens when opi_ready is first seen low and
closes when opi_ready rises at the end of the run, so it holds the march
apart from its first few cycles. The sign-off configurations take the store
stream by default. make power-part and make power-top run either window with
POWER_WINDOW (store or bist) against the same limits, each in a folder of
its own, and make power-runs runs all four. Every top run counts each
partition copy at the power of the partition's store-stream run. Power is
taken at the typical corner. The partition is fed at its M6 supply pins and
the top at the bump points on its M9 straps given in section Layers and
power grid. Note that sign-off feeds the partition's M6 straps along their whole length, while
the top joins them only where its M7 straps cross, every 10.8 um, so the
drop along those segments is counted at neither level.

The power script (make ir-budget) reads the report of every run and fails on
a missing report, figure or check. For each window the logic power is the
run's power_mw less its macro_power_mw. At the top the logic of each
partition copy is added, from the partition's BIST run for the copy that
marches and from its store-stream run for the others, which errs high for
an idle copy. The top's logic for a partition group is that of its group 0
run, since no top run marches a partition's macros. The active macros are added
at the figures above and the sum is multiplied by 1.25. The run's drop
(ir_drop_pct) is scaled by this load over the run's power and must lie
within the level's share. The scaling keeps the run's current map, so a
window that draws its current in one region can drop more there than the
restated figure shows.

Threshold voltage
-----------------

At most 25% of the standard cells of each level are SLVT, for the chip's
leakage budget. The share is counted over the placed standard cells without
fillers and tap cells, after each stage that can change it.
