.. ----------------------------------------------------------------------------
.. top_eco3.rst : the routed top of make-signoff-5b and its ECO rounds
.. ----------------------------------------------------------------------------

=============================
Top Route and ECO Rounds 3, 4
=============================

.. sectnum::
   :suffix: .

Run
===

The top of make-signoff-5b (commit 016fef5, runs/make_signoff5.rst), whose
global-route stage was kept under its key, was routed and finished in the
keyed clone of make-signoff-5 (15 cores, 47 GB) at 14 threads, on commit
c6b2a3a, whose top inputs are those of 016fef5. The partition is
make-signoff-5's layout, signed off there. The routed base top was then
signed off (run signoff-top-3) while its ECO rounds ran beside it.

=================  ===========  ============================================
Stage              Time         Note
=================  ===========  ============================================
Detailed route     76 min 58 s  14 threads, 0 violations, 1,636,078 um,
                                992,436 vias, peak 28.0 GB
Finish             3 min 19 s
=================  ===========  ============================================

Sign-off of the routed base top
===============================

signoff-top-3 ran ``signoff run signoff/lsu_top.toml -j 4`` on the base
variant's final database (signoff 1.6d) while the ECO rounds below took
the other cores.

It read **SIGNOFF FAIL lsu_top**: 23 checks pass (among them lvs, drc,
routing, equiv, rtl 6 of 6, gatesim 22 of 22, bench 16 of 16, power and ir
2 of 2), clocks fails on port skew, and crossings fails only because
nothing failed under its pending row any more, which this record removes.
Slack, electrical, levels, goals and record are open under their pending
rows. drc took 7,362 s of the run's 2 h 3 min.

==========================  ===============================================
Item                        Result
==========================  ===============================================
Setup at SS                 **-145.5 ps**, 505 of 26,904 endpoints, TNS
                            -10.37 ns, worst u_sbuf/sdq_ready[1] to
                            u_sbuf/g_request[1].entry_q[5] (func, capture,
                            bist); TT +47.4 ps, FF +104.1 ps
Hold                        **-3.9 ps** at FF (10 endpoints, l1r_data[107]
                            to u_ret/in_data[107]), **-1.0 ps** at SS (3,
                            opi_data[159] to u_intake/skid_beat[159]), TT
                            +1.6 ps
Slew over 0.32 ns           **99 pins** at SS, 43 at TT, 38 at FF, worst
                            0.4622 ns at u_intake/g_bus[0].data_q[23]/D
Port buffers                32 scan outputs meet logic directly
Port skew at SS             **50.6 ps** against 44.6 ps (22 of 1,985 port
                            registers), worst u_ret/in_data[244] at
                            662.4 ps against a mean of 611.8 ps
Clock slew at TT            51.2 ps (limit 60 ps)
Crossings                   21 items, all met
IR drop, store window       1.111% (VSS) and 1.082% (VDD), worst at the
                            east store buffer macros
Power, store window         116.87 mW, 99.35 mW of it in the partitions
                            and macros
Die, cell area, wire        180,726 um2, 8,888.8 um2, 1,636,079 um
==========================  ===============================================

ECO round 3, stopped
====================

Run top-eco-3 (commit 72d62d3, flow variant eco, 10 threads) took the
routed base top through flow/scripts/eco_route.tcl with sign-off's own
extraction of that database (``signoff run --only parasitics``, 7 min 22 s)
in place of the flow's, and with every signal net to be routed again. Read
with that extraction, the round's starting setup slack (-145.5 ps, TNS
-10.34 ns) equalled sign-off's to the 0.1 ps, where the flow's own final
report gives the vias no resistance.

The repair took about 12 minutes: 943 slew buffers and 253 resized cells
for 1,432 slew violations, 326 resized cells for setup (235 of them Vt
swaps) and 284 hold buffers, ending at setup -10.6 ps (TNS -20.9 ps, 14
endpoints, u_arb/l1q_addr[39] worst) and hold +10.0 ps in the round's
reading, with new nets counted as wire-free. Its incremental global route
then stayed in FastRoute's maze routing of the dirty nets (a stack sample
after 33 minutes: ``mazeRouteMSMD`` under ``GlobalRouter::endIncremental``),
as run top-eco-1's had for two hours, and the round was stopped after 34
minutes.

ECO round 4
===========

Run top-eco-4 (commit e335d78, flow variant eco2, 12 threads) is the same
round with two changes:

* flow/scripts/top_eco_route.tcl opens no incremental global route. After
  the repair the whole top is routed globally again with the flow's
  settings (18 min 29 s, 0 overflow, 1,753,093 um), and the detailed route
  takes every net.
* Clock gates whose port registers stand more than 30 ps after the mean
  arrival take their clock one level up the tree (clock_gate_lift.tcl),
  for the port skew that signoff-top-3 failed. Five gate copies moved, each
  about 61 to 66 ps earlier (u_ret/u_in_gate/u_icg_copy23 to copy26 and
  u_desc/u_decode_gate/u_icg_copy9); u_ret/u_in_gate/u_icg_copy6 stayed,
  since one level would have put its registers too early.

Its first final stage stopped in the GDS merge (``Duplicate MACRO name:
lsu_part``): the round's copy of the partition abstract, which it reads
as a library of its own, lay beside the DEF, and the merge reads every LEF
there. The final stage now removes that copy first (commit 00decc5);
the round itself was reused under its key.

=================================================  ===========================
Step                                               Result
=================================================  ===========================
Start (sign-off's extraction)                      setup -145.5 ps, hold -4.5 ps
Scan output buffers                                32
Port register clock balance                        11 buffers
Clock gates moved up the tree                      5 of 6 with a late register
repair_design (slew margin 30%)                    943 buffers, 253 resized
repair_timing                                      398 resized (290 Vt swaps),
                                                   352 hold buffers
After repair (the round's reading)                 setup -11.4 ps (TNS -20.5 ps),
                                                   hold +10.0 ps
Cells changed, and their neighbours                1,907 and 5,578
Global route                                       18 min 29 s, 0 overflow
Detailed route                                     75 min 5 s at 12 threads, 0
                                                   violations, 1,616,794 um,
                                                   888,564 vias, peak 29.7 GB
Stage in all                                       110 min 5 s, with the
                                                   extraction
Final report and GDS                               3 min 27 s
=================================================  ===========================

Sign-off of the round's result
==============================

signoff-top-4 ran ``signoff run signoff/lsu_top.toml -D top_variant=eco2
--only timing,placement,routing,structure,crossings,equiv,lvs -j 12`` on
the round's final database. Placement, structure, crossings (20 of 20),
equiv, parasitics, corners, lvs, routing, sdc, constrained, exceptions and
clocks (44 of 44: the port skew is met with the five gate copies moved up)
pass; slack and electrical are open (SIGNOFF PARTIAL, 12 passed).

==========================  ========================  ==========================
Item                        Base (signoff-top-3)      ECO (signoff-top-4)
==========================  ========================  ==========================
Setup at SS                 -145.5 ps, 505            **-164.3 ps**, 353
                            endpoints, TNS -10.37 ns  endpoints, TNS -11.86 ns
Worst setup path            sdq_ready[1] to           sdq_ready[0] to its own D
                            g_request[1].entry_q[5]
Hold at FF                  -3.9 ps, 10 endpoints     -3.9 ps, 3 endpoints (a
                                                      u_wbm scan path)
Hold at SS                  -1.0 ps, 3 endpoints      met
Slew over 0.32 ns at SS     99 pins                   **242 pins**, worst
                                                      0.527 ns at the SE pins
                                                      of u_arb/g_held[0].u_gate
Port buffers                32 scan outputs bare      met
==========================  ========================  ==========================

The round read its repair at -11.4 ps with the base top's extraction. That
reading held only while every wire stood as it was extracted: the round
then routed every net again, globally and in detail, and each net's wire,
not only the new nets', came out different. Sign-off read the result
worse than the base top it started from, so the top's final variant stays
base (TOP_FINAL_VARIANT in flow/flow.mk, top_variant in
signoff/lsu_top.toml).

Findings
========

- Sign-off's extraction makes the round read the routed top as sign-off
  does. The flow's final report reads the same database without via
  resistance.
- The store buffer's path from sdq_ready[1] to g_request[1].entry_q[5]
  was again the worst in sign-off of the routed base top (-145.5 ps), so
  moving the ready registers beneath the partitions (commit 016fef5) did
  not mend it; the ECO round's repair does.
- A round that routes every net again cannot be judged by its own reading
  of the repair. On the top, the round that keeps the wires cannot end its
  incremental global route, so the next round should keep every wire and
  change only what keeps each cell's footprint (Vt swaps, as the
  partition's Vt round does), or repair again from a
  second extraction of the round's own result.
- make ir-budget on the base top (power runs of this top's store and BIST
  windows) passed: the store window drops 1.111% and restates to 1.574%
  of the top's 2.0% share, against 2.153% on make-signoff-4's narrower
  mesh. Its pending row is removed.
- The top's script lanes (scan trace, balance and shift, SLVT share,
  four-state reset, final-netlist BIST) and flat timing were not run on
  either variant.
