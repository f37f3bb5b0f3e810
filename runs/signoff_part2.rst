.. ----------------------------------------------------------------------------
.. signoff_part2.rst : partition sign-off run 2, after the first ECO round
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 2
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml -j 6 --record read the partition of run
part-eco-1 (flow variant eco, commit e4dba64) in all four modes. It ran
for 72 minutes to its verdict, SIGNOFF FAIL, and wrote the first rows of
runs/signoff.csv.

Results
=======

The checks and their outcome are given in the following table.

===========  =======  ==============================================================
Check        Result   Figure or first item
===========  =======  ==============================================================
lock         PASS
placement    PASS     utilisation 56.1% of the core after routing
size         PASS     73,512 synthesized cells, 66,824 logic cells
structure    FAIL     only the stale pending row lsu_part:structure (test_mode allowed)
design       PASS
equiv        PASS     final netlist against the synthesized one
grid         PASS
lvs          PASS     metal and vias traced to the cells' pins (no LVS deck in the kit)
macros       PASS
crossings    PASS
parasitics   PASS     87.5 pF of wire
corners      PASS
bench        PASS     11 runs, 31.5 s of simulation
coverage     PASS     lines 99.55%, branches 99.44%
power        PASS     20.02 mW in the store-stream window (clock 9.98 mW)
ir           PASS     0.412% (2.88 mV)
rtl          FAIL     82 registers of u_addrgen slot 0 differ from the RTL by proof
drc          PASS     0 violations
gatesim      FAIL     bench faults: power-up beats in reset, macro paths of the flattened netlist
routing      PASS     507,686 um, 844,893 vias, 0 router violations
mutants      PASS     100% of 30, 85% of 20 in control
exceptions   PASS
clocks       FAIL     clock-pin slew 77.2 ps at TT at 285 of 12,770 pins (60 ps at most)
constrained  PASS
sdc          PASS
slack        open     setup -38.3 ps (req_ready into u_request's late-ready registers), hold +1.3 ps
electrical   open     9 scan ports meet logic with no port buffer
===========  =======  ==============================================================

Diagnosis
=========

Setup. The 101 failing endpoints are input paths from req_ready. Their
budget counts from the register nearest the mean clock arrival
(u_pack/g_row_entry[1].word[154] at 327.9 ps), and the capturing
registers of u_request/u_ready_state sit on a leaf at 256.6 ps, so they
lose 71 ps of the 35% partition budget to skew. OpenROAD read the same
-38.5 ps on this database with its extraction; its +0.2 ps after the
ECO round's repair had counted the changed nets from placement.

Clocks. Every clock pin over the slew limit hangs on an ICGx2 gate copy
with 11 or 12 flip-flops.

Gate-level simulation. Two faults of the bench, not of the netlist. The
sign-off simulator starts registers at random values; before the reset
synchronizers have cleared the core, writeback beats and L1 requests can
appear, and the bench took them. And it names a flattened block's macros
u_ and their path, so no fault reached partition 1's staging macro 1 in
the BIST run. Both are mended in the bench at the following commit.

RTL. Proof finds a difference in the carry-save registers of address slot
0 (s2_carry, s2_sum, s3_address), with slot 1 equal. equiv, between the
final and the synthesized netlist, passes, so the difference lies between
synthesis and the RTL. The synthesized netlist shows the cause: Yosys takes
these unpacked arrays as two-word memories, drops their constant bit
columns, and names each flip-flop after its bit in the narrowed word. Slot
0's names then fall on other RTL bits (the flip-flop named s2_carry[0][6]
holds carry bit 7), while slot 1's names exist nowhere in the RTL. A SAT
proof on the RTL shows the dropped bits constant, and six co-simulations of
400,000 cycles of the synthesized address generator against its RTL found
no output mismatch. That is no proof, so the item stays listed until a
resynthesis keeps the flip-flop names tied to RTL bits.

Fixes
=====

The second ECO round (run part-eco-2) takes ICGx4 for every gate copy whose
output slew passes 70 ps at SS, gives the scan ports their buffers, and
pads the leaves of port registers more than 20 ps before the mean clock
arrival.
