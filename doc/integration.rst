.. ----------------------------------------------------------------------------
.. integration.rst : outline, pins, power and hookup for chip integration
.. ----------------------------------------------------------------------------

==================================
Ontario-LSU Integration Notes
==================================

.. sectnum::
   :suffix: .

Design
======

Ontario-LSU is placed 64 times in the chip, once for each shader core
compute unit. Each instance is the top level lsu_top, which holds four
copies of the hardened partition lsu_part (u_part0 to u_part3), the
descriptor cache (one fakeram_256x128) and the store beat buffer (four
fakeregfile_128x64). Each partition holds five fakeregfile_64x64. The 25
memories are the ASAP7 platform's abstract macros, which have no layout
and typical-only timing and power views.

Unless a row names another run, the figures of this document are read
from the final databases of make-signoff-2, the second full make signoff
run (commit 933399c's flow, RTL of commit f46329c): the partition's
threshold-voltage variant (vt) and the top's base variant; the top's
final database is now its threshold-voltage variant (vt). The top is not
signed off (section Open items and estimates). The ports, registers and
protocols are specified in the Ontario-LSU Interface Specification, and
the scan, TAP and BIST in the Ontario-LSU Test Description.

Outline and pins
================

Outline
-------

The die is a 2:1 rectangle with its long side south. The four partitions
stand in one row along the north side with their ports on their south
edges, above a band of top logic that runs along the whole south edge.
The descriptor cache stands in a column east of u_part3, and the store
buffer macros at the east end of the band. The sizes and places are given
in the following table, with lower left corners from the die's origin, as
make-signoff-3's top floorplan places them.

=========================  ====================  ===================================
Item                       Size (um)             Lower left corner (um)
=========================  ====================  ===================================
Die                        601.074 x 300.780     0, 0
u_part0 to u_part3         130.001 x 187.437     x = 2.160, 143.856, 285.552, 427.248
                                                 at y = 110.970, all in orientation N
Channels between them      11.695 wide
Band beneath them          110.970 high          0, 0
Descriptor cache           16.720 x 84.000       568.944, 214.272
Store buffer macros 0, 1   8.360 x 33.600        576.288 and 590.544, 65.232
Store buffer macros 2, 3   8.360 x 33.600        576.288 and 590.544, 25.920
=========================  ====================  ===================================

Pin sides
---------

Every signal pin is on the south or the east edge, spread at an even
pitch with a margin of 2.16 um at each end, and the north and west edges
have none. The supply pins are the M8 and M9 straps of the power grid
(section Power). The edges are given in the following table.

=====  ========  ============================================  ===========  ==========
Edge   Pins      Ports                                         Layers       Pitch (um)
=====  ========  ============================================  ===========  ==========
South  1,211     The four wide interfaces and clk_core         M5 and M7,   0.483
                                                               alternating
East   160       Register port, resets, clk_fabric, tck, TAP,  M4 and M6,   1.816
                 test_mode and the scan ports                  alternating
=====  ========  ============================================  ===========  ==========

South edge order
----------------

The south edge carries the shader core's pin order, in which the wide
buses are interleaved byte lane by byte lane. Byte lane b is a group of 33
pins, from west to east opi_data[8b] to opi_data[8b+7], l1r_data,
l1q_wdata and wb_data bits 8b to 8b+7 in the same way, then l1q_wmask[b].
The order as built is given in the following table, with pin index 0 at
the west end (flow/scripts/top_pins.tcl).

=============  =====  ======================================================================
Pin index      Count  Pins
=============  =====  ======================================================================
0 to 527       528    Byte lanes 0 to 15, lane b from index 33b
528 to 604     77     opi_desc, opi_dst, opi_first, opi_idxen, opi_last, opi_mask,
                      opi_offset, opi_ready, opi_store, opi_valid, l1q_addr[0] to [10]
605            1      clk_core, 294.544 um from the west corner
606 to 682     77     l1q_addr[11] to [42], l1q_ready, l1q_tag, l1q_valid, l1q_write,
                      l1r_error, l1r_ready, l1r_tag, l1r_valid, wb_error, wb_group,
                      wb_mask, wb_ready, wb_reg, wb_valid
683 to 1,210   528    Byte lanes 16 to 31, lane b from index 33b + 155
=============  =====  ======================================================================

Within a group the ports come in the order listed and the bits of a bus
from bit 0 in the west. This is the order of the interface
specification (section South edge pin order).

East edge order
---------------

The east edge pins are listed from south to north in the following
table. Buses run from bit 0 in the south.

=============  ======================================================================
Pins           Ports
=============  ======================================================================
0 to 2         rst_core_n, rst_fabric_n, clk_fabric
3 to 88        ahb_haddr, ahb_hrdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hsel,
               ahb_hsize, ahb_htrans, ahb_hwdata, ahb_hwrite
89 to 95       tck, trst_n, tms, tdi, tdo, test_mode
96 to 159      scan_en, scan_in[0] to [31], scan_out[0] to [31]
=============  ======================================================================

Layers
======

Signals route on M2 to M6 inside the partitions and on M2 to M7 at the
top. M8 and M9 carry power only. The grid of each level is given in the
following table.

=========  =========================================================================
Level      Power grid
=========  =========================================================================
Partition  Rails on M1 and M2 and straps on M5 and M6 every 5.4 um, with the
           supply pins on the M6 straps. The M5 straps join the macros' M4 rails.
Top        Rails on M1 and M2, straps on M5 and M6 every 5.4 um, and M7 straps
           every 10.8 um that cross the partitions' M6 straps. Above them an M8
           and M9 mesh of 1.8 um straps, a VDD and VSS pair every 6 um on each
           layer, covers the whole die.
=========  =========================================================================

The block therefore uses every layer from M1 to M9 over its whole
outline, and no chip signal can cross it.

Power
=====

Bumps and the chip grid
-----------------------

The block's static drop is computed with its supply fed at bumps on its
M9 straps, from one 50 um array that VDD and VSS share, each site carrying
one rail. A bump is a 16 um pad that feeds every M9 strap of its rail
beneath it. The pattern is given in the following table, as make top-bumps
places it on the top's grid (flow/scripts/top_bumps.tcl, which writes
signoff/lsu_top_bumps.toml).

=====  =====  ======================  ====================  ============  ============
Rail   Bumps  Columns, x (um)         Rows, y (um)          Sites         Strap feeds
=====  =====  ======================  ====================  ============  ============
VDD    36     12, at 25.54 + 50i      6, at 25.39 + 50j     i + j even    72
VSS    36     12, at 25.54 + 50i      6, at 25.39 + 50j     i + j odd     72
=====  =====  ======================  ====================  ============  ============

Neighbouring bumps stand 50 um apart and bumps of one rail 70.7 um apart.
The array is centred on the die, so the chip places the block with its
origin 25.54 um and 25.39 um off its bump grid, modulo 50 um. The chip must
deliver VDD and VSS at these points at the full rail voltage, because
sign-off takes every feed point as an ideal source. Any drop in the bumps,
the package and the chip's grid above M9 lies outside the block's budget.

IR drop shares
--------------

Static drop must stay within 3% of each rail from the bumps to every cell,
at 1.25 times the higher of the peak functional power (an FP32-to-RGBA8
store stream) and the BIST schedule. The drops of the top and the
partition add, so the 3% is shared as the following table gives.
Sign-off computes each drop at its run's own power, so its limit is the
share divided by 1.25, and make ir-budget restates each drop at the
specified load. The top's figures come from the power runs of the top's
final database, make-signoff-5b's routed top after its threshold-voltage
round (run top-vt-1; make power-top.store, power-top.bist and ir-budget,
runs/top_vt1.rst), fed from the shared 50 um bump array
through the 6 um M8 and M9 mesh, and the partition's from make-signoff-5's,
at the typical corner. Both levels meet their shares.

=========  =====  ==============  ==========================  =============================
Level      Share  Sign-off limit  Drop in sign-off, worse     Restated against the share
                                  rail
=========  =====  ==============  ==========================  =============================
Top        2.0%   1.6%            1.111% store stream,        1.574% store stream, 1.057%
                                  0.802% BIST group 0         group 0, 1.023% partition
                                                              group
Partition  1.0%   0.8%            0.412% store stream,        0.570% store stream, 0.841%
                                  0.682% BIST group 1         BIST group
=========  =====  ==============  ==========================  =============================

The top's worst point in the store stream is the store buffer macro
u_sbuf/g_macro[0] on VSS (g_macro[2] on VDD), at the east edge. The
partition's worst point is its pending-element table in its BIST group.

Power of the 64 instances
-------------------------

The power of one instance and of all 64 in each window is given in the
following table. Each top run counts every partition copy at the 20.39 mW
of the partition's store-stream run. The restated load is the one that
make ir-budget holds against the IR budget, 1.25 times the logic power with
3 mW for each active two-port macro and 6 mW for the descriptor cache.

=====================================  ==============  =============  ==============
Window (make-signoff-2, typical)       One instance    64 instances   Restated load,
                                                                      one instance
=====================================  ==============  =============  ==============
Store stream, 48 waves FP32 to RGBA8   112.19 mW       7.18 W         159.71 mW
BIST group 0 (top macros)              102.07 mW       6.53 W         134.75 mW
BIST group 1 to 4 (one partition)      Not run         Not run        130.06 mW
=====================================  ==============  =============  ==============

A partition's own BIST run gives 34.43 mW for the partition that marches
and 20.39 mW in the store stream. No run gives the power of one instance
while a partition group marches, so the restated load of that window
takes the top's logic from its group 0 run.

Clocks
======

The clocks are listed in the following table. The three functional clocks
are asynchronous to each other. Setup uncertainty is 3% of the period and
hold uncertainty 8 ps. In shift the tester drives all three pins with one
10 ns clock, in phase.

=============  ============  ==========  ================  ================
Clock          Pin (edge,    Period      Insertion at SS   Insertion at FF
               index)
=============  ============  ==========  ================  ================
clk_core       South, 605    0.892 ns    637.3 ps          332.7 ps
clk_fabric     East, 2       1.666 ns    633.0 ps          Not reported
tck            East, 89      20 ns       645.0 ps          Not reported
=============  ============  ==========  ================  ================

The insertion delay is the mean clock arrival at the level's registers,
measured from the clock pin. These figures are the tree stage's readings
on make-signoff-2's top (top_part_clock.tcl and clock_root_delay.tcl in
its clock tree log), on placement parasitics. The fabric and TCK trees are delayed at their roots
to the core tree's mean arrival, so that one tester clock can shift across
the domains. The partition clock pins arrive at 303.7 to 325.9 ps at SS
and 162.7 to 171.8 ps at FF, and the partition's own insertion delay of
324.3 and 163.1 ps (make part-clock on part-vt-3) brings its registers to
the top's mean. No figure has been read on the routed top with its
extraction (make top-clock has not run on it), so the chip's tree should
treat these as estimates.

Port budgets
============

The input and output delays of the ports are given in the following
table. Each is measured from the mean clock arrival at the block's port
registers, which lies the arrival of the previous table after the edge at
the clock pin. The chip's clock tree must deliver the clock to the block's
pin that much ahead of the logic on the other side of each interface, or
count the difference in its own timing.

=================  ================  ======================================
Interface          Ports             Input and output delay
=================  ================  ======================================
Operand issue      opi\_             360 ps of clk_core
L1 return          l1r\_             450 ps of clk_core
L1 request         l1q\_             400 ps of clk_core
Writeback          wb\_              360 ps of clk_core
Register port      ahb\_             800 ps of clk_fabric
TAP                tms, tdi, tdo     8 ns, 40% of the TCK period
Scan               scan\_            4 ns, 40% of the shift period
=================  ================  ======================================

Each port is driven in sign-off by a BUFx2_ASAP7_75t_R and each output
loaded with 10 fF. test_mode is static and untimed in every mode.

Resets
======

The resets are asynchronous and active low, as listed in the following
table. Inside the block each path from a reset pin is bounded to one core
period (892 ps).

============  ============  ====================================================
Reset         Domain        Behaviour
============  ============  ====================================================
rst_core_n    clk_core      Two-flop synchronizer, then synchronous resets
rst_fabric_n  clk_fabric    Two-flop synchronizer, also the AHB-Lite HRESETn
trst_n        tck           Resets the TAP asynchronously, with or without tck
============  ============  ====================================================

rst_core_n and rst_fabric_n must each be held low for at least four
cycles of the slower of clk_core and clk_fabric, with both clocks
running. No order is required between the three resets, because a reset
of each domain alone is specified. opi_ready rises only once both domains
are out of reset and the core has applied the first register snapshot,
which needs clk_fabric running. The shader core must reset the operand
collector and the L1 with rst_core_n, so that no return of a request
issued before a core reset arrives after it. trst_n must be low at power
up, or TMS held high for five TCK edges, and a TAP reset does not stop a
BIST run. With test_mode at 1 the reset pins reach the logic directly,
without the synchronizers.

TAP hookup
==========

The block's TAP follows IEEE 1149.1 without a boundary register and is
reached from the chip's master TAP through tck, tms, tdi, tdo and trst_n.
The following rules apply:

* The instruction register is 4 bits long and captures 0001b. IDCODE
  (14C531E3h) is selected after a TAP reset, so all 64 instances give the
  same IDCODE and the chip's network must tell them apart by position.
* tms and tdi are sampled at the rising edge of tck. tdo changes at the
  falling edge and is driven at all times, low outside Shift-IR and
  Shift-DR, so it is not a three-state output.
* The budgets are those of section Port budgets at 50 MHz. The TAP is
  asynchronous to the block's other clocks.
* trst_n resets the TAP's state, instruction and BIST control registers
  asynchronously, and must be high while the scan chains shift.

The instructions, registers and the sequence of a BIST run are given in
the Ontario-LSU Test Description.

Scan hookup
===========

The block has 32 scan chains, each from scan_in[i] to scan_out[i], of
1,947 or 1,948 shift cycles (62,329 scan flip-flops in all,
make-signoff-2).
The chip connects scan_in, scan_out, scan_en and test_mode of every
instance, 2,048 chains for 64 instances, and chooses how they are
concatenated or compressed. The following rules apply:

* Shift runs at 100 MHz with test_mode and scan_en at 1 and one clock on
  clk_core, clk_fabric and tck.
* Each scan_out leaves through an AND gate with scan_en beside its pin, so
  it is low outside shift.
* scan_en drives about 11,000 loads at the top through a tree of its own,
  and in shift it is timed as an input with the 4 ns budget.
* test_mode must be held steady in every mode, because no path from it
  is timed.

The chains, their cells and the capture rules are described in the
Ontario-LSU Test Description.

Hand-off views
==============

make views writes the views of both levels from the final databases
into build/views, with a manifest (MANIFEST.txt) that gives each file's
size, checksum, source and the commit and run that built it, and reads
each view back. Nothing of it is committed. The views are listed in the
following table.

=============  =================================================================
View           Each level (lsu_part, lsu_top)
=============  =================================================================
Layout         GDS, the top's with the partition's layout merged
Abstract       LEF
Timing model   Liberty at SS, TT and FF, each written with only that corner
               loaded and no driving cell on the clock ports
Netlist        final Verilog netlist
Parasitics     SPEF at SS, TT and FF (one extraction rule set, so the three
               files are equal)
Constraints    the SDC of each mode (func, shift, capture, bist) at each
               corner, as sign-off read it
=============  =================================================================

The top's views are the ones the chip places 64 times. The read-back
reads every LEF and Liberty file in OpenROAD and OpenSTA, checks each GDS
against its LEF outline and pins, and times each model against sign-off's
port slack. On make-signoff-2's databases (runs/views1.rst) every
read-back passed, and the models read setup 0 to 52 ps better than
sign-off at the worst port of each interface. The models carry no
on-chip variation, since the model writer ignores the derates, each arc
holds the delay of its longest path, and a partition pin's input
transition is not modelled, so timing read through them is an estimate,
optimistic on hold. No port arc passes an SRAM without a register, so no
model figure rests on the typical-only SRAM views. The memory macros
appear in both layouts as empty cells.

Open items and estimates
========================

The following items are not signed off, or rest on estimates:

* The top is not signed off. Sign-off of its final database
  (signoff-top-5: make-signoff-5b's routed top after the threshold-voltage
  round top-vt-1) gives setup -39.7 ps at SS, hold -1.5 ps at FF at two
  input-port endpoints, slew over 0.32 ns at 57 pins and 32 scan outputs
  without a port buffer (signoff/pending, runs/top_vt1.rst).
* Flat timing across the hierarchy fails. On make-signoff-2's databases
  make flat-timing reads setup -210.4 ps at SS in the func, capture and
  bist modes, and hold -51.5 ps at SS and -31.6 ps at FF. The partition's
  Liberty view reads the worst path into u_part0 179 ps better than flat
  timing, because the 1.2 ns transition at its pin is not modelled.
* Every power and IR figure is an estimate. The macros have typical-only
  abstract views, the activity comes from a simulation without cell
  delays, so glitch power is left out, and power is taken at the typical
  corner.
* The partition's drop is computed with its M6 straps fed along their
  whole length, while the top joins them every 10.8 um, so the drop along
  those segments is counted at neither level.
* The clock arrivals are tree-stage estimates. The fabric and TCK
  arrivals at FF are not reported.
* No run gives the power of an instance while a partition group marches.
* No ECO round that keeps the routed wires has completed on the top.
