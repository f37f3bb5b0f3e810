.. ----------------------------------------------------------------------------
.. signoff_top2.rst : top sign-off run 2, on top-route-7 and the signed-off partition
.. ----------------------------------------------------------------------------

=============================
Top Sign-off, Run 2
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_top.toml -j 13 --record, on the final database of
run top-route-7 (runs/top_route7.rst) with the partition of run part-vt-3,
whose own sign-off run 8 had passed (build/signoff/lsu_part/report.json,
runs/signoff_part8.rst). RTL of commit f46329c; configuration and flow as
committed with this record. It ran from 18:49 to 19:25 (36 minutes). The
pending rows lsu_top:rtl, lsu_top:macros and lsu_top:levels were taken
out before the run, since their causes had been treated; the excerpt
runs/excerpts/signoff_top2.txt holds the run's check lines.

Verdict
=======

**SIGNOFF FAIL lsu_top**: 24 checks pass; macros fails; slack, electrical,
clocks and ir are open on their pending rows; frozen, antenna, rebuilt,
faults and record are not applicable.

Against sign-off run 1 (runs/signoff_top1.rst), rtl now passes (the
constant cmd_sbase bits are folded by SYNTH_OPT_HIER), levels passes (the
partition's report is a PASS on this GDS and RTL), goals passes (4, 8
and 16 cycles a wave), and structure, grid, crossings, power, drc, lvs,
routing, gatesim, coverage, mutants and the rest pass in the same run.

Misses
======

=================  ==========================================================
Check              Result
=================  ==========================================================
macros             The partition's LEF in the top's database differs from
                   the final one in 12 items, the obstructions on the
                   threshold-voltage implant layers. Run top-route-7 was
                   synthesized, floorplanned and placed on the partition's
                   tree-stage views (view variant cts) and read the routed
                   views only from the tree stage on, so the database holds
                   the tree-stage abstract. A top built by make from the
                   final views does not have this miss.
slack              Setup -82.8 ps at SS at 584 of 26,608 endpoints (func,
                   capture, bist): clock-gating checks of u_arb's held-data
                   gates (u_arb/req_ready[0] through a 1.2 ns buffered net
                   to u_arb/g_held[0].u_gate/u_icg/ENA) and u_intake's
                   g_bus[0].data_q registers, whose inputs slew 0.6 ns.
                   Hold -2.6, -7.6 and -11.3 ps at SS, TT and FF (5, 6 and
                   45 endpoints: opi_mask[11] into u_intake/skid_beat[280],
                   and a scan input u_wbm/g_entry[3].head_q[233]/SI).
                   TT and FF setup are met. Run 1 read -80.6 ps setup and
                   -58.7 ps hold.
electrical         Slew over 0.32 ns at 1,208 pins at SS, 689 at TT and 894
                   at FF (worst 0.630 ns at u_intake/g_bus[0].data_q[0]/D);
                   capacitance over 92.16 fF at 4 pins (104.3 fF at
                   place21375/Y).
clocks             Clock slew 131.6 ps at TT at u_arb/l1q_wdata[208]/CLK
                   (134 of 11,307 clock pins over 60 ps; run 1: 209.9 ps and
                   642 pins); port skew 62.9 ps at SS (10 of 1,985 port
                   registers over 44.6 ps) and 48.1 ps at TT (1).
ir                 Static drop 7.96% of VDD and 3.32% of VSS, against 1.6%,
                   at the store buffer macro u_sbuf/g_macro[3].
=================  ==========================================================

Figures
=======

=================================================  ===========================
Figure                                             signoff-top-2
=================================================  ===========================
Synthesized cells (top), all levels                37,632; 302,485
Die and core area                                  173,702 and 169,902 um2
Utilization (sign-off's reading)                   61.1%
Wire                                               1,571,186 um (M2 to M7)
Power (store window, TT)                           111.4 mW, 93.4 mW of it in
                                                   macros and partitions
Clock latency, clock skew, port skew (SS)          549.0, 109.1, 73.4 ps
=================================================  ===========================

What the next top build needs: the slew and capacitance misses are on
nets that repair after global routing read with global-route parasitics
(run 1 had the same), so the top's repair wants a slew margin, as the
partition's rounds have; the gate copies' sinks need clustering by
distance; the IR drop at the east macro column wants the top's grid
denser there. None of these was tried in this session.
