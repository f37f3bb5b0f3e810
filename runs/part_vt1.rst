.. ----------------------------------------------------------------------------
.. part_vt1.rst : third ECO round, threshold-voltage swaps on the routed partition
.. ----------------------------------------------------------------------------

====================================
Partition Threshold-Voltage Round 1
====================================

.. sectnum::
   :suffix: .

Run
===

Run part-vt-1 took the result of run part-eco-6 (flow variant eco2,
6_1_fill.odb with its extraction 6_final.spef; runs/part_eco6.rst)
through a round that mends setup by threshold-voltage swaps alone
(flow/scripts/eco_vt_swap.tcl, make part-vt-final, flow variant vt, one
thread). In the kit a cell's flavours differ only in their implant
layers: the LEF pins and every other GDS layer of AND2x2, BUFx2, BUFx3,
OA21x2 and INVx1 in the R, L and SL libraries compared equal (a KLayout
comparison of the kit's GDS, run by hand and not kept). A swap therefore
keeps every wire and the extraction, no net is routed again, and the
round's own reading is what sign-off reads.

The round runs in two sessions. The pick session reads the extraction for
both corners and lets repair_timing swap flavours on failing setup paths
(sequence vt_swap, no buffering, cloning, pin swap or size change, 5 ps
margin) and lists the swaps. The apply session loads the same database,
swaps the listed masters directly, checks that every instance keeps its
place and footprint and that every net keeps its wire, reads the
extraction again and writes the variant's 6_1_fill.odb. The flow's final
report and GDS then run on it.

Commands: make -o part-eco2-final part-vt (FLOW_CORES=1) ran the pick,
whose apply then stopped on FLW-1064, since it parsed the listed names
as Tcl lists and lost their backslashes; after the fix (split on
spaces), the apply phase ran alone with the recipe's arguments, and make
-o part-vt part-vt-final (FLOW_CORES=2) wrote the final report and GDS
(6 minutes), all with eco_vt_swap.tcl and flow.mk as committed with
this record.

Results
=======

====================================================  =======================
Figure                                                part-vt-1
====================================================  =======================
Setup and hold WNS before (ps, OpenROAD)              -75.0, +8.4
Setup TNS before (ps)                                 -5,266.0
Cells swapped (all to SL)                             33
Setup and hold WNS after (ps, OpenROAD)               -51.6, +8.4
Setup TNS after (ps)                                  -3,063.3
Nets with a wire, before and after                    79,039 and 79,039
Wall time, pick and apply sessions (one thread)       7 and 5 minutes
====================================================  =======================

OpenROAD's reading before the round, -75.0 ps, agrees with sign-off run
6's -74.6 ps on the same database and extraction. The worst path left is
req_ready to u_request/u_out_state/q[1]: every cell on it is SL already,
and repair_timing found no further swap.

A first trial made the swaps in one session, with global routing opened
for incremental change (repair_timing on a routed database stops with a
segmentation fault in the global router's callback otherwise). Its
database lost the wires of the 121 nets on the swapped cells: the
sign-off command's LVS check, in a run stopped after it, found 121 open
nets, which led to the two-session round and its wire check. The trial's
database and views were deleted.

The same pick with pin swaps allowed reached -14.3 ps (44 pin swaps on
top of 19 Vt swaps, scratch run on a copy): pin swaps change which wire
reaches which pin, so they need a round that routes again.

Checks on bad inputs
====================

make part-vt-bad runs the round twice in the flow variant vtbad: a pick
with size-ups allowed (ECO_VT_SEQUENCE=sizeup), and an apply of this
round's list that destroys req_ready's wire first (ECO_VT_TEST_CUT_WIRE).
Each must stop on FLW-1060 without writing. Both did (make part-vt-bad
at the commit that adds this record): the pick with size-ups listed 74
changes other than swaps (AND2x2 to AND2x4, BUFx12f to BUFx16f and the
like), and the apply found req_ready without its wire.
