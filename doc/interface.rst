.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and encodings of both levels
.. ----------------------------------------------------------------------------

=======================================
Ontario-LSU Interface Specification
=======================================

.. sectnum::
   :suffix: .

Top level
=========

The top level, lsu_top, has four wide interfaces on the core clock along the
south edge, an AHB-Lite register port on the fabric clock, a TAP and the scan
ports. Every valid and ready link transfers at a rising clock edge at which
both are high, and a source keeps its valid and payload steady until then.
Operation, timing and floorplan are given in the Ontario-LSU Specification,
which this document calls the specification.

Clocks, resets and test
-----------------------

The clock, reset and test ports are listed in the following table. All of
them are on the east edge except clk_core, which enters at the south edge.

============  ====  =====  ==========================================================
Port          Dir   Width  Description
============  ====  =====  ==========================================================
clk_core      in    1      Core clock, 1.12 GHz
clk_fabric    in    1      Fabric clock, 600 MHz, asynchronous to the core
tck           in    1      TAP clock, 50 MHz, asynchronous to both
rst_core_n    in    1      Core domain reset, asynchronous, active low
rst_fabric_n  in    1      Fabric domain reset, also the AHB-Lite HRESETn
trst_n        in    1      TAP reset, asynchronous, active low
tms           in    1      TAP mode select, sampled on the rising edge of tck
tdi           in    1      TAP data in, sampled on the rising edge of tck
tdo           out   1      TAP data out, changes on the falling edge of tck
scan_in       in    32     Scan chain inputs
scan_out      out   32     Scan chain outputs
scan_en       in    1      Scan shift enable, also the test enable of every clock gate
test_mode     in    1      Test mode, selects the reset pins directly in shift and capture
============  ====  =====  ==========================================================

Operand issue
-------------

The operand collector issues operations on the opi\_ ports, listed in the
following table. The header fields are read only on a beat with opi_first
high.

==========  ====  =====  =================================================================
Port        Dir   Width  Description
==========  ====  =====  =================================================================
opi_valid   in    1      Beat valid
opi_ready   out   1      Beat accepted
opi_first   in    1      First beat of an operation
opi_last    in    1      Last beat of an operation
opi_store   in    1      0 load, 1 store (header)
opi_desc    in    8      Descriptor index (header)
opi_dst     in    8      First destination register of a load (header)
opi_mask    in    32     Lane execution mask, bit l for lane l (header)
opi_idxen   in    1      1 when the lane value is a record index, 0 for a byte offset (header)
opi_offset  in    12     Immediate byte offset, unsigned (header)
opi_data    in    256    Lane values or store data, lane j of the beat in bits 32j+31 to 32j
==========  ====  =====  =================================================================

An operation is a train of beats, given in the following table. NCOMP is the
component count of the data format in the operation's descriptor.

====================  =========  ============================  ===============================================
Beat                  opi_first  opi_last                      opi_data
====================  =========  ============================  ===============================================
0                     1          0                             Lane values of lanes 0 to 7, for partition 0
1                     0          0                             Lane values of lanes 8 to 15, for partition 1
2                     0          0                             Lane values of lanes 16 to 23, for partition 2
3                     0          1 for a load                  Lane values of lanes 24 to 31, for partition 3
4 + 4c + p (stores)   0          1 on the last data beat       Data component c of lanes 8p to 8p+7
====================  =========  ============================  ===============================================

The following rules apply to the beat train:

* Every operation sends all four address beats, whatever its mask.
* A store sends 4 x NCOMP data beats, for c = 0 to NCOMP-1 and p = 0 to 3.
  A data component is FP32 for UNORM, SNORM and FLOAT formats and a 32-bit
  integer otherwise.
* The beats of one operation come in order, and no beat of another operation
  comes between them. Idle cycles between them are allowed.
* The top delimits each operation by opi_last.
* Lane values and store data of lanes outside opi_mask are ignored.

opi_ready is low while the core domain is in reset, after a core reset until
the first register snapshot has been applied, and whenever the intake, the
store beat buffer or the address beat credits of a partition are full. For a
BIST run it is low for the first beat of every operation from one core cycle
after the synchronized start until the run ends. An operation whose first
beat was accepted before then takes the rest of its train, idle cycles
included.

L1 request and return
---------------------

The top sends sector requests on the l1q\_ ports and takes returned sectors on
the l1r\_ ports, listed in the following table.

==========  ====  =====  ===========================================================================
Port        Dir   Width  Description
==========  ====  =====  ===========================================================================
l1q_valid   out   1      Request valid
l1q_ready   in    1      Request accepted
l1q_write   out   1      0 read, 1 posted write with byte mask
l1q_addr    out   43     Sector address, byte address bits 47 to 5
l1q_tag     out   9      Request tag
l1q_wdata   out   256    Write data, byte b of the sector in bits 8b+7 to 8b
l1q_wmask   out   32     Byte enables, bit b for byte b
l1r_valid   in    1      Return valid
l1r_ready   out   1      Return accepted, high whenever the core domain is out of reset
l1r_tag     in    9      Tag of the read request
l1r_error   in    1      The returned data is not valid
l1r_data    in    256    Sector data, byte b in bits 8b+7 to 8b
==========  ====  =====  ===========================================================================

The tag identifies the requester, as the following table gives.

=====================  ======  ==============================================
Request                tag[8]  tag[7:0]
=====================  ======  ==============================================
Descriptor fill        1       Descriptor index
Partition read         0       Partition in bits 7:6, staging entry in 5:0
Partition write        0       Partition in bits 7:6, zero in 5:0
=====================  ======  ==============================================

The following rules apply to the L1:

* The L1 answers every read exactly once with its tag, in any order, and
  never answers a write.
* Two partition reads that await an answer never carry the same tag.
* The L1 performs the requests to one sector in the order it accepts them.
* A read's l1q_wdata and l1q_wmask carry no defined value.
* On a write, the bytes of l1q_wdata outside l1q_wmask are zero.
* A fill for descriptor i reads sector (DESC_BASE >> 5) + (i >> 1).

Writeback
---------

The top writes lane data back to the register file on the wb\_ ports, listed
in the following table.

==========  ====  =====  =====================================================================
Port        Dir   Width  Description
==========  ====  =====  =====================================================================
wb_valid    out   1      Beat valid
wb_ready    in    1      Beat accepted
wb_reg      out   8      Destination register, opi_dst + j (modulo 256) for output component j
wb_group    out   2      Lane group g, which is lanes 8g to 8g+7 and partition g
wb_mask     out   8      Lanes written, the execution mask of the group
wb_error    out   1      A lane's dword behind the beat was read from a sector returned with l1r_error
wb_data     out   256    Lane j of the group in bits 32j+31 to 32j
==========  ====  =====  =====================================================================

A load writes NCOMP beats for each lane group. The following rules apply to
the beats:

* Lanes outside wb_mask carry zero.
* A beat has wb_error set when, for some lane, the dword that the beat's
  component is taken from was read from a sector returned with l1r_error,
  or from either of the two sectors of a dword that straddles them. For
  ZERO, ONE and a component that the format lacks, that is the element's
  dword in the component's position: dword j for 32-bit components, j / 2
  for 16-bit and dword 0 for 8-bit, for output component j. A component
  whose bytes come from such a sector carries no defined value. Every
  other component, ZERO and ONE included, is correct.
* A group whose execution mask is zero still sends its beats, with wb_mask
  at zero.
* Each group sends its beats in operation order. The order of the beats
  within one operation is free, and beats of different groups interleave
  freely.
* A load with an invalid data format writes back no beat.

Register port
-------------

The register port is an AHB-Lite slave on clk_fabric, with rst_fabric_n as
HRESETn. Its ports are listed in the following table.

=============  ====  =====  ===========================================
Port           Dir   Width  Description
=============  ====  =====  ===========================================
ahb_hsel       in    1      Slave select
ahb_haddr      in    12     Byte address
ahb_htrans     in    2      Transfer type
ahb_hwrite     in    1      1 write, 0 read
ahb_hsize      in    3      Transfer size, only 2 (32 bits) is supported
ahb_hwdata     in    32     Write data
ahb_hready     in    1      Previous transfer complete
ahb_hreadyout  out   1      This slave's transfer complete
ahb_hresp      out   1      0 OKAY, 1 ERROR
ahb_hrdata     out   32     Read data
=============  ====  =====  ===========================================

South edge pin order
--------------------

The south edge carries 1,211 pins, the signal pins of the four wide
interfaces and clk_core, in the shader core's pin order. The wide buses are
interleaved byte lane by byte lane from west to east, with the narrow
control ports and clk_core between byte lanes 15 and 16, so that clk_core
stands at the middle of the edge. Byte lane b (0 to 31) is a group of 33
pins, given from west to east in the following table.

=========  =====================
Position   Pin
=========  =====================
0 to 7     opi_data[8b+k]
8 to 15    l1r_data[8b+k-8]
16 to 23   l1q_wdata[8b+k-16]
24 to 31   wb_data[8b+k-24]
32         l1q_wmask[b]
=========  =====================

Here k is the position within the group. The groups of the edge are given
from west to east in the following table, with the index of each pin counted
from 0 at the west end.

===============  =======  ======================================================================
Pin index        Count    Pins
===============  =======  ======================================================================
0 to 527         16 x 33  Byte lanes 0 to 15, lane b from index 33b
528 to 604       77       opi_desc, opi_dst, opi_first, opi_idxen, opi_last, opi_mask,
                          opi_offset, opi_ready, opi_store, opi_valid, l1q_addr[0] to [10]
605              1        clk_core
606 to 682       77       l1q_addr[11] to [42], l1q_ready, l1q_tag, l1q_valid, l1q_write,
                          l1r_error, l1r_ready, l1r_tag, l1r_valid, wb_error, wb_group,
                          wb_mask, wb_ready, wb_reg, wb_valid
683 to 1,210     16 x 33  Byte lanes 16 to 31, lane b from index 33b + 155
===============  =======  ======================================================================

The control ports come in the order listed, the groups of one interface
(opi, l1q, l1r, wb) together and each group's ports in the dictionary order
of their names, and the bits of a bus from bit 0 in the west to the highest
bit in the east. The pins are spread at an even pitch along the edge.

Descriptors
===========

A descriptor is 128 bits. Descriptor i lies at byte address
DESC_BASE + 16 x i, little-endian, which is bytes 16 x (i & 1) to
16 x (i & 1) + 15 of sector (DESC_BASE >> 5) + (i >> 1). Its fields are
given in the following table.

=========  ==============  ===================================================
Bits       Field           Description
=========  ==============  ===================================================
47:0       base            Base byte address
61:48      stride          Record stride in bytes
63:62      reserved        Ignored
95:64      num_records     Record count (index mode) or byte size (offset mode)
99:96      dfmt            Data format
102:100    nfmt            Number format
103        reserved        Ignored
106:104    dst_sel_x       Select of output component 0
109:107    dst_sel_y       Select of output component 1
112:110    dst_sel_z       Select of output component 2
115:113    dst_sel_w       Select of output component 3
127:116    reserved        Ignored
=========  ==============  ===================================================

The data formats are given in the following table. Component c occupies bits
cW+W-1 to cW of the little-endian element, where W is the component width.

=====  ================  =============  ==========  ===============  ===================
dfmt   Name              Element bytes  Components  Component width  Dwords
=====  ================  =============  ==========  ===============  ===================
0      invalid           0              0           0                1, out of bounds
1      8                 1              1           8                1
2      16                2              1           16               1
3      8_8               2              2           8                1
4      32                4              1           32               1
5      16_16             4              2           16               1
6      8_8_8_8           4              4           8                1
7      32_32             8              2           32               2
8      16_16_16_16       8              4           16               2
9      32_32_32          12             3           32               3
10     32_32_32_32       16             4           32               4
11-15  invalid           0              0           0                1, out of bounds
=====  ================  =============  ==========  ===============  ===================

The number formats and destination selects are given in the following two
tables. Their conversions are stated in the specification (section Number
formats and conversions).

=====  ==========================
nfmt   Number format
=====  ==========================
0      UNORM
1      SNORM
2      UINT
3      SINT
4      FLOAT
5-7    treated as UINT
=====  ==========================

========  ==========================================================
dst_sel   Output
========  ==========================================================
0         ZERO
1         ONE, 3F800000h for UNORM, SNORM and FLOAT, 1 otherwise
2, 3      treated as ZERO
4         X, source component 0
5         Y, source component 1
6         Z, source component 2
7         W, source component 3
========  ==========================================================

Registers
=========

The registers are 32 bits wide at word addresses on the register port, and
bits 1 and 0 of ahb_haddr are ignored. The registers are listed in the
following table. Reserved bits read 0 and ignore writes.

======  ============  ======  ==============  ======================================================================
Offset  Name          Access  Reset           Fields
======  ============  ======  ==============  ======================================================================
000h    ID            RO      4C535501h       Block identifier
004h    MODE          RW      00000003h       [0] BOUND_EN, [1] DCACHE_EN
008h    DESC_BASE_LO  RW      00000000h       [31:5] descriptor table address bits 31 to 5, [4:0] read 0
00Ch    DESC_BASE_HI  RW      00000000h       [15:0] descriptor table address bits 47 to 32
010h    INVAL         WO      None            [31] ALL, [7:0] INDEX, reads 0
014h    STATUS        RO      Reflects state  [0] CORE_RESET, [1] SNAPSHOT_BUSY, [2] INVAL_BUSY
020h    ERR_OOB       RO      00000000h       Out-of-bounds dwords, saturating at FFFFFFFFh
024h    ERR_L1        RO      00000000h       Returned sectors with l1r_error, saturating at FFFFFFFFh
other   Unused        RO      00000000h       Reads 0, writes ignored, OKAY response
======  ============  ======  ==============  ======================================================================

The fields behave as follows:

* BOUND_EN enables the record bound check. DCACHE_EN at 0 makes every
  operation fetch its descriptor and installs nothing. A snapshot applied
  with DCACHE_EN at 0 also clears every valid bit. Other MODE changes keep
  them.
* A write to INVAL with ALL set clears every descriptor valid bit. With ALL
  clear it clears the valid bit of INDEX.
* CORE_RESET is 1 while the core domain is in reset. SNAPSHOT_BUSY is 1 from a
  MODE or DESC_BASE write, and from a reset of either domain, until the core
  has applied the snapshot and its handshake has returned to idle. INVAL_BUSY is 1 from an INVAL write until the core
  has performed it.
* ERR_OOB and ERR_L1 live in the core domain. rst_core_n clears them and
  rst_fabric_n does not. ERR_OOB counts out-of-bounds dwords and ERR_L1 counts
  returned sectors with l1r_error, partition sectors and descriptor fills
  alike.

The core uses a snapshot of MODE and DESC_BASE. It applies the snapshot in the
cycle it arrives, and only the start of the next lookup waits for it, so each
operation uses the values in force at its lookup. Neither a miss waiting for
its fill nor an operation waiting for the L1 port or the partitions holds a
snapshot back. When several writes come while a snapshot is in flight, the
core applies the last values and may skip the ones between. An operation
accepted after software has read SNAPSHOT_BUSY at 0 uses the new values.

The register port answers as follows. ahb_hreadyout, ahb_hresp and ahb_hrdata
are driven from flip-flops, which are loaded in the cycle before each
data-phase cycle.

* Accesses complete without wait states, except in the cases below.
* Wait states are inserted for an INVAL write while a snapshot is pending
  outside a core reset, for a MODE or DESC_BASE write while an invalidation is pending, for a MODE
  or DESC_BASE write while an earlier one's snapshot is in flight, for an
  INVAL write while an earlier invalidation is in flight, for an ERR_OOB or
  ERR_L1 read while the core answers, and for an access whose address phase
  comes before the fabric side's synchronized reset releases. At the rated
  clocks, with n transfers between the earlier write's data phase and the
  later write's address phase, a MODE or DESC_BASE write behind an earlier
  one waits 9 - n cycles for n from 1 to 8 and none otherwise, and an INVAL
  write behind an earlier INVAL waits 8 - n cycles for n from 0 to 7 and
  none otherwise.
* A two-cycle ERROR response is given for an ahb_hsize other than 2, and such
  a write is not performed. ERROR is also given for an ERR_OOB or ERR_L1 read
  while the core domain is in reset.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary register. Capture-IR loads 0001b. Test-Logic-Reset selects IDCODE.
Every data register shifts bit 0 out first on tdo, and tdi enters at its
highest bit. The instructions are listed in the following table.

======  ===========  ===========  ======  =========================================================
Code    Instruction  Register     Length  Function
======  ===========  ===========  ======  =========================================================
1h      IDCODE       IDCODE       32      Captures 14C531E3h
8h      BIST_CTRL    BIST_CTRL    9       Captures the control register, Update-DR loads it
9h      BIST_STATUS  BIST_STATUS  52      Captures the status of the selected group from the core
Fh      BYPASS       BYPASS       1       Captures 0
other   BYPASS       BYPASS       1       Captures 0
======  ===========  ===========  ======  =========================================================

The BIST_CTRL register is in the TCK domain and trst_n clears it. Its fields
are given in the following table.

======  ================  ================================================================
Bits    Field             Description
======  ================  ================================================================
4:0     mask              Groups to run, bit g for group g
5       start             A rising edge, after synchronization, starts a run
8:6     select            Group whose status BIST_STATUS reads, 0 to 4, and 5 to 7 read 0
======  ================  ================================================================

The core samples mask and select only at a rising edge of the synchronized
start. A run needs at least one bit in the mask. A rising edge with an empty
mask runs nothing and only takes the new select. A rising edge during a run
likewise starts nothing and only takes the new select, and the run goes on
with the mask it started with. A falling start never stops a run. The
BIST_STATUS register is given in the following table, for macro m = 0 to 4
of the selected group.

===========  ==========================================================================
Bits         Field
===========  ==========================================================================
10m+9        Done, the macro's march has ended
10m+8        Pass, no read of the macro has mismatched
10m+7:10m    First failing address, valid when pass is 0 and done is 1, zero-extended
50           The selected group has finished since it was last started
51           Running, from the synchronized start until the last group of the mask ends
===========  ==========================================================================

The macros of each group are, for group 0, m0 the descriptor cache and m1 to
m4 store beat buffer macros 0 to 3, and for group 1 to 4 (partition 0 to 3),
m0 to m3 staging macros 0 to 3 and m4 the pending-element table. Groups in
the mask run one after another in ascending order. A run clears bit 50 of
the groups in its mask at its start, and each macro's done, pass and
address when its group starts. A run of the groups in mask M, with status
read for each, takes these steps:

#. Shift BIST_CTRL with mask M, start 0 and any select.
#. Shift BIST_CTRL with mask M, start 1 and the first group to read.
#. Shift BIST_STATUS until bit 51 reads 0.
#. For each further group g, shift BIST_CTRL with an empty mask, start 0 and
   select g, then with start 1, and shift BIST_STATUS.

Bit 51 rises within a few core cycles of step 2, long before the TAP can
reach Capture-DR again, so step 3 never sees a run that has not begun.

Partition
=========

Ports
-----

The partition, lsu_part, runs on clk_core only. Every input and output is
registered at the partition boundary. Its ports are listed in the following
table, and all of them are on its south edge.

================  ====  =====  ===================================================================================
Port              Dir   Width  Description
================  ====  =====  ===================================================================================
clk_core          in    1      Core clock
rst_core_n        in    1      Core reset, already synchronized by the top, synchronous
cmd_valid         in    1      Decoded command, one per operation, in operation order
cmd_ready         out   1      Command accepted
cmd_store         in    1      0 load, 1 store
cmd_dfmt          in    4      Data format
cmd_nfmt          in    3      Number format
cmd_dst_sel       in    12     Destination selects {w, z, y, x}, 3 bits each, x in bits 2 to 0
cmd_base          in    48     Base byte address
cmd_stride        in    14     Stride in bytes
cmd_num_records   in    32     Record count
cmd_idxen         in    1      Lane value is a record index
cmd_offset        in    12     Immediate byte offset
cmd_dst           in    8      First destination register
cmd_mask          in    8      Execution mask of this partition's eight lanes
cmd_bound_en      in    1      MODE.BOUND_EN in force at the operation's descriptor lookup
cmd_sbase         in    7      Store beat buffer entry of a store's first data beat
beat_valid        in    1      Address beat or store data beat
beat_ready        out   1      High whenever the partition is out of reset
beat_store        in    1      0 address beat (eight lane values), 1 store data beat answering sdq\_
beat_data         in    256    Lane j in bits 32j+31 to 32j
beat_credit       out   1      One-cycle pulse, one address beat buffer entry was freed
sdq_valid         out   1      Request for one store data beat
sdq_ready         in    1      Request accepted
sdq_sbase         out   7      The store's cmd_sbase
sdq_comp          out   2      Component c
req_valid         out   1      Sector request, in program order
req_ready         in    1      Request accepted
req_write         out   1      0 read, 1 write
req_addr          out   43     Sector address
req_entry         out   6      Staging entry of a read, 0 for a write
req_wdata         out   256    Write data
req_wmask         out   32     Byte enables
ret_valid         in    1      Returned sector for this partition
ret_ready         out   1      High whenever the partition is out of reset
ret_entry         in    6      Staging entry of the read
ret_error         in    1      The returned data is not valid
ret_data          in    256    Sector data
wb_valid          out   1      Beat valid
wb_ready          in    1      Beat accepted
wb_reg            out   8      Destination register
wb_mask           out   8      Lanes written
wb_error          out   1      A lane's dword behind the beat was read from a sector returned with ret_error
wb_data           out   256    Lane data
err_oob           out   3      Out-of-bounds dwords found in this cycle
err_l1            out   1      Pulse for each returned sector with ret_error
bist_run          in    1      Level from the top's schedule, a rising edge starts the march
bist_idle         out   1      Nothing in flight or pending, registered, up to two cycles behind the ports
bist_done         out   1      The march of all five macros has ended, cleared by the next start and by rst_core_n
bist_status       out   40     For macro m, [8m+7] done, [8m+6] pass, [8m+5:8m] first failing address
scan_in           in    8      Scan chain inputs
scan_out          out   8      Scan chain outputs
scan_en           in    1      Scan shift enable
test_mode         in    1      Test mode
================  ====  =====  ===================================================================================

Macro m of bist_status is staging macro m for m = 0 to 3 and the
pending-element table for m = 4. The next start and rst_core_n clear
bist_status as they clear bist_done. bist_idle means that no operation is
in flight and no request, return or writeback is pending.

Commands and beats
------------------

The top sends every command to all four partitions, in operation order. A
partition pairs its commands with its address beats in order, and either can
arrive first. The partition's req\_, ret\_ and wb\_ ports follow the rules of
the top's L1 and writeback ports, with the partition number implied.

Address beats and store data beats share the beat\_ link, and the link never
stalls. The following credit rule keeps an address beat from blocking store
data:

* The partition keeps an address beat buffer of 8 entries. After reset the
  top holds 8 credits for each partition.
* The top sends an address beat only while it holds a credit for that
  partition, and takes one credit for each address beat sent.
* The partition pulses beat_credit when it removes an address beat from its
  buffer, and the top then gains one credit.
* The partition requests a store data beat on sdq\_ only when it has room to
  take the answer. The top answers each request with exactly one beat on
  beat\_ with beat_store high, holding buffer entry (sbase + 4c + p) modulo
  128 for partition p, and answers the requests in order.

beat_ready is therefore high whenever the partition is out of reset, and the
top never has to hold a beat.

Resets
======

A reset of one clock domain alone behaves as the following table states.
rst_core_n and rst_fabric_n must each be held low for at least four cycles of
the slower of clk_core and clk_fabric, with both clocks running, so that both
domains see the reset. After rst_core_n falls, the core-domain ports reach
the state that the table gives within five clk_core edges, the time that the
reset synchronizer and the port registers take. The shader core resets the
operand collector and the L1 with rst_core_n, so no return of a request
issued before a core reset arrives after it.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Reset
     - Effect
     - Ports while in reset
     - First access after release
   * - rst_core_n
     - Drops every operation in the top and the partitions. Clears the
       descriptor valid bits, the store beat buffer, the credits
       (back to 8), ERR_OOB, ERR_L1, the BIST run state and results, and the
       core's register snapshot. A pending invalidation is dropped, which
       loses nothing because every valid bit is clear. A BIST start left high
       does not start another run.
     - opi_ready and l1r_ready low, l1q_valid, wb_valid and wb_error low.
       STATUS.CORE_RESET reads 1. ERR_OOB and ERR_L1 reads get ERROR. Other register accesses
       complete normally.
     - l1r_ready rises once the core logic is out of reset. opi_ready stays
       low until the first snapshot has been applied, which clears every
       valid bit. The first operation then uses the
       DESC_BASE that software had written.
   * - rst_fabric_n
     - MODE and DESC_BASE keep their values during the reset and take
       their reset values in the first fabric cycle after its release, and
       a pending invalidation is dropped. The core keeps working with its
       last snapshot until the new one arrives after the release. The core applies that snapshot
       between two lookups, clearing every valid bit.
       Core-domain state, ERR_OOB and ERR_L1 are kept.
     - ahb_hreadyout high and ahb_hresp OKAY, as AHB-Lite requires. The
       operand, L1 and writeback ports keep working.
     - An access whose address phase comes before the synchronized reset
       releases gets wait states until it releases, and is then performed.
       Operations accepted before software restores DESC_BASE use the reset
       value.
   * - trst_n
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and clears the
       BIST_CTRL register, with or without tck. A running BIST finishes and
       its results stay readable. The core and fabric domains are not
       affected.
     - tdo is 0.
     - The TAP follows tms from the first rising edge of tck after release.

Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is
fixed, or the order is stated to be free, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two partitions on one sector
     - Each partition makes its own request. The order between partitions on
       the L1 port is free.
   * - Two lanes of one store on one byte
     - The byte holds the value of either lane, whether the lanes belong to
       one partition or to two. The order is free.
   * - Load after store to one address
     - Each operation makes its own requests. For lanes of one partition the
       load's read follows the store's write on the L1 port, and the load
       returns the stored data. For lanes of two partitions the order is
       free.
   * - Store after load to one address
     - For lanes of one partition the load's read precedes the store's write
       and returns the data from before the store. For lanes of two
       partitions the order is free.
   * - Two loads of one sector in successive operations
     - Each operation requests the sector itself. No operation merges into
       another's entry.
   * - Descriptor miss against an invalidation
     - A fill requested before an invalidation, of one entry or of all,
       still serves the operation that waits for it with the data it returns,
       but it is not installed. An operation that looks up after the
       invalidation misses and fetches again.
   * - Two operations on one descriptor index
     - Lookups are made one at a time in order. An operation behind a miss
       on the same index finds the entry installed when its turn comes,
       unless an invalidation or a changed DESC_BASE came between.
   * - DESC_BASE write followed by invalidate-all
     - The INVAL write waits until the DESC_BASE snapshot has been applied.
       Applying the changed DESC_BASE clears every valid bit and keeps an
       outstanding fill from being installed, and the invalidation then
       does the same. No entry read from the
       old table stays valid. A MODE or DESC_BASE write after an INVAL write
       likewise waits until the invalidation has been performed.
   * - Register write against operations in flight
     - An operation uses the MODE and DESC_BASE in force at its descriptor
       lookup, never a mix. An operation accepted after SNAPSHOT_BUSY reads 0
       uses the new values, and one accepted before uses either. DESC_BASE_LO
       and DESC_BASE_HI are separate writes, and each starts its own
       snapshot, so an operation looked up between them uses the new half
       with the old other half.
   * - AHB access during a core reset
     - ERR_OOB and ERR_L1 reads, including one already waiting for the core
       when the reset comes, get ERROR. A read that the core answered before
       STATUS.CORE_RESET reads 1 completes OKAY with the count from before the
       reset. An INVAL write completes and is dropped. MODE and DESC_BASE
       writes complete, and the snapshot after the reset carries them. Other
       accesses complete normally.
   * - AHB access during a fabric reset
     - No access is made while HRESETn is low. An access in the first cycles
       after its release gets wait states and is then performed.
   * - BIST against functional traffic
     - They never overlap. From the synchronized start opi_ready is low for
       the first beat of the next operation, and an operation already begun
       takes the rest of its train. Operations already accepted finish, with all their writes issued and
       beats written back, before the march begins. Every descriptor valid
       bit is then cleared, so no descriptor read
       before the run is used after it. Issue resumes when the run ends.
       Register accesses go on during the run.
   * - Core reset during a BIST run
     - The run stops and its results are cleared. A start left high starts no
       new run. A new run needs start to fall and rise again.
   * - TAP reset during a BIST run
     - The run finishes and its results stay readable through BIST_STATUS.
   * - Address beats against store data on one partition link
     - Neither blocks the other, by the credit rule. An address beat is sent
       only against a credit, and a store data beat is requested only with
       room to take it.
   * - Descriptor fills against partition requests on the L1 port
     - The arbiter keeps each partition's order. The order between
       partitions and fills is free, and no requester waits forever while
       l1q_ready keeps rising.
   * - Writeback beats of different partitions
     - They interleave freely. Each beat carries its register and lane group.
