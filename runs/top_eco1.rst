.. ----------------------------------------------------------------------------
.. top_eco1.rst : the top's first ECO round on the final partition views
.. ----------------------------------------------------------------------------

=====================
Top ECO Round 1
=====================

.. sectnum::
   :suffix: .

Run
===

Run top-eco-1 took the routed top of run top-route-6c (6_1_fill.odb with
its extraction 6_final.spef, runs/top_route6.rst) through an ECO round
against the partition's final views of run part-vt-1
(flow/scripts/eco_route.tcl with the settings TOP_ECO_SETTINGS of
flow/flow.mk, make top-eco, flow variant eco, 10 threads), with the flow
and the round's settings as committed in 30103d5. It answers sign-off run 1
(runs/signoff_top1.rst): hold into u_arb from the partitions' outputs,
setup into the store buffer macros, slew, clock slew and port skew, the
partition abstract's obstructions, and the scan outputs without a buffer.

A second try (top-eco-1b, flow variant ecob, 8 threads) with the same
settings and ECO_GRT_ARGS = '-allow_congestion -congestion_iterations
10' was in its repair when the session ended.

The machine was replaced after that session, and its logs and databases
were lost with it. The figures below were read from the round's log
while it ran; nothing here can be read again.

Repair
======

The round's repair took about ten minutes.

=================================================  ===========================
Step                                               Result
=================================================  ===========================
Master swap (ECO_MASTER_LEF)                       4 instances; 54 nets with
                                                   wires under the grown
                                                   obstructions
Clock gates over 80 ps at SS                       72 resized, none left over
Clock pin buffer                                   1 (u_part0/clk_core)
Scan output buffers                                32
Port register clock balance                        13 buffers (83 port
                                                   registers more than 30 ps
                                                   late)
repair_design (slew margin 30%)                    2,594 buffers, 433 resized
repair_timing                                      270 resized, 8 cloned,
                                                   20 pin swaps
Hold repair                                        1,142 buffers
Setup WNS, before and after (OpenROAD)             -80.6 ps, +9.6 ps
Hold WNS, before and after (OpenROAD)              -58.7 ps, +10.0 ps
Cells changed, and their neighbours                4,526 and 11,138
Nets whose wires were destroyed                    16,427
=================================================  ===========================

OpenROAD read each new net as wire-free, so the slack after repair is
that of the round's own reading, not of an extraction.

Global route
============

The incremental global route (global_route -end_incremental) then ran for
more than two hours in FastRoute's maze rerouting of the dirty nets and
had not ended when the session ended. So the round wrote no routed
database, and the top's final variant stays base (flow.mk
TOP_FINAL_VARIANT).

Findings
========

- Destroying the wires of 16,427 nets, most of them neighbours of changed
  cells, leaves the incremental global route too much to do. A round on
  the top should change fewer nets (a smaller slew margin adds fewer
  buffers) or route every net again from its global route, as the
  partition's rounds did in 55 to 57 minutes (runs/part_eco5.rst).
- The top's misses that the round answers come mostly from the top
  having been built against part-route-3's views. The next top build, on
  the final views of a new partition build, carries the clock-gate and
  synthesis settings of commit 30103d5 instead.
