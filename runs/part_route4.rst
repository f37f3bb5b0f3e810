.. ----------------------------------------------------------------------------
.. part_route4.rst : partition rebuilt on the RTL change, its ECO and Vt rounds
.. ----------------------------------------------------------------------------

==========================================
Partition Route, Run 4, and Its Rounds
==========================================

.. sectnum::
   :suffix: .

Run
===

The machine was replaced again, and every result was lost. Run
part-route-4 rebuilt the partition from the committed files with make
part-final at twelve threads, from synthesis to GDS, in 50 minutes
(15:30 to 16:20). The RTL is that of commit f46329c, the one change
after the freeze (the operation-context FIFO entry freed at extraction's
merge stage, README, RTL freeze). The flow is that of commit 30103d5:
the flow's mode caps fan-out at 24 (set_max_fanout in the partition's
SDC, after sign-off run 7's ready fan-outs) and the tree stage's repair
has a 20 ps setup margin.

Three rounds then ran on the routed database, each scripted in
flow/flow.mk as committed with this record:

* part-vt-2, a threshold-voltage round on the base variant (make
  part-vt-final, four threads): stopped by its own check, see below;
* part-eco-7, an ECO round on the base variant (make part-eco-final, six
  threads);
* part-vt-3, a threshold-voltage round on part-eco-7 (make
  part-vt-final, four threads), whose result is the partition's final
  database (flow variant vt).

Stages
======

=================================================  ==========================
Figure                                             part-route-4
=================================================  ==========================
Cells after synthesis                              73,845 (10,672 um2)
Synthesis, placement, tree (wall)                  2.0, 4.9, 5.6 min
Port-register leaves padded                        146 buffers in 3 rounds, none still early
Clock gates copied                                 46 of 56 into 641 copies of at most 12 sinks
Setup and hold after the tree (flow's mode, ps)    -8.1, +10.0 (2,765 hold buffers)
Design area after placement                        11,183 um2 (51%)
Global route                                       0 overflow, 647,595 um, 3.3 min
Detailed route, violations by iteration            25,752, 3,650, 2,735, 54, 17, 7, 4, 3, 3, 0
Detailed route time (twelve threads)               28 min, 27.1 GB peak
=================================================  ==========================

Global routing used M2 42.7%, M3 52.0%, M4 17.1%, M5 24.5% and M6 1.4%.

Routed base variant
===================

report_modes.tcl on the final database with its extraction (make
part-modes-final PART_FINAL_VARIANT=base FLOW_MODES=func): setup -39.0
ps, TNS -487.3 ps, hold -2.2 ps. signoff --only slack on it (-D
part_variant=base, folder build/signoff/s13-part-base-slack):

=======================================  =====================================
Item                                     Result at SS unless named
=======================================  =====================================
setup, func, capture, bist               -21.5 ps at 34 of 26,610 endpoints,
                                         worst u_unpack_stage/u_first_op to
                                         u_beats/u_out_state/q[0]
output setup                             -38.8 ps at 21 of 680 outputs,
                                         u_beats/u_out_state/q[21] to
                                         wb_data[4] through an INVx1 that
                                         drives 17.5 fF (276 ps slew)
hold                                     -2.2 ps at FF (3 endpoints,
                                         g_staging[0].u_staging/test_wr to
                                         the macro's wen_in), -1.0 ps at SS
                                         and -0.2 ps at TT (ret_data[209])
=======================================  =====================================

Sign-off run 7 (part-vt-1, after three rounds on part-route-3) had read
-51.2 ps; this build misses by less before any round.

make part-clock on the base variant: registers' mean clock arrival 323.7
ps at SS and 162.7 ps at FF (spread 73.3 and 36.8 ps), macros 343.7 and
173.0 ps. These are the figures that the top of run top-route-7 was
built against (runs/top_route7.rst).

Threshold-voltage round part-vt-2
=================================

The pick session read -39.0 ps, and repair_timing's swap move (sequence
vt_swap) took it to -2.5 ps, but 17 of its 77 changes were AND2x2_SL to
AND2x4_SL in u_beats/u_out_state: cells already in the fastest flavour,
sized up. The round's check stopped on FLW-1060 ('17 changes other than
threshold-voltage swaps; nothing written'), as it is meant to. The pick
session now holds every cell that is already SLVT (set_dont_touch)
unless its sequence is the check's own size-up test.

ECO round part-eco-7
====================

eco_route.tcl on the base variant with its extraction, with the settings
PART_ECO_SETTINGS of flow/flow.mk: setup by sizing and Vt swaps alone
(10 ps margin), hold by buffers (10 ps), no pin swap, cloning or buffer
removal, and only the changed cells' nets and their neighbours' routed
again.

=================================================  ==========================
Figure                                             part-eco-7
=================================================  ==========================
Setup and hold WNS before (OpenROAD, ps)           -39.0, -2.2
repair_design                                      5 buffers in 3 nets
repair_timing, setup                               126 resized (45 up, 81 Vt)
repair_timing, hold                                205 buffers
Setup and hold WNS after (OpenROAD, ps)            -2.5, +10.0
Cells added, resized or moved; beside them         348; 1,270
Nets routed again                                  2,865
Detailed route, violations by iteration            7,436, 424, 231, 4, 0
Detailed route (six threads)                       21 min, 26.6 GB peak
Whole round, then final report and GDS             27 min, then 5 min
=================================================  ==========================

A sign-off run on this variant (stopped after its first 17 checks, to
free the cores for the next round) passed placement, size, structure,
grid, design, equiv, lvs, macros, crossings, parasitics, electrical,
corners and bench, and read slack -0.25 ps at SS at two endpoints
(wb_ready to u_beats/u_out_state/q[232] and one more), through a path
whose cells are all SLVT but the capturing register (SDFHx1_L); hold and
output setup were met. OpenROAD read +0.4 ps on the same database and
extraction.

Threshold-voltage round part-vt-3
=================================

The same round as part-vt-2, on part-eco-7's result (PART_VT_FROM=eco),
with the SLVT cells held and ECO_VT_ENDPOINT_REGS=1: the register at each
endpoint still within the 5 ps margin takes the SLVT flavour of its cell
for its shorter setup time.

=================================================  ==========================
Figure                                             part-vt-3
=================================================  ==========================
Cells held (already SLVT)                          32,526
Swaps                                              49, every one an endpoint
                                                   register to SDFHx1_SL
Setup and hold WNS before (OpenROAD, ps)           +0.4, +8.7
Setup and hold WNS after (OpenROAD, ps)            +3.3, +8.7
Nets that keep their wires                         78,554 of 78,554
=================================================  ==========================

make part-vt-bad (one thread) then ran with the held cells in the pick:
its size-up pick and its apply with a cut wire each stopped on FLW-1060,
and the target ended with 'both checks stopped the round, on a size
change and on a lost wire, as they should'.

Final database
==============

On part-vt-3 (flow variant vt):

* make part-clock: registers' mean clock arrival 324.3 ps at SS and
  163.1 ps at FF (spread 73.3 and 36.6 ps), macros 345.5 and 174.2 ps
  (spread 9.1 and 6.4 ps). These are now the top's PART_CLOCK_INSERTION.
* The abstract (make part-abstract-final) is the same, line for line, as
  the base variant's, which the top of run top-route-7 holds.
* make part-scan-trace: SCAN TRACE PASS, 8 chains. make
  scan-balance-lsu_part: PASS (0.047% at most from the mean). make
  slvt-share-lsu_part: PASS, 18.9%. make scan-shift-lsu_part: SCAN SHIFT
  PASS on all 8 chains of the final netlist.

Sign-off run 8 on this database: runs/signoff_part8.rst.
