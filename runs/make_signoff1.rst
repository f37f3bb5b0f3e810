.. ----------------------------------------------------------------------------
.. make_signoff1.rst : the first full make signoff run from a clean checkout
.. ----------------------------------------------------------------------------

=============================
Make Signoff, Run 1
=============================

.. sectnum::
   :suffix: .

Run
===

make signoff on a clean clone of commit 3f6c435 (RTL of commit f46329c),
in a folder of its own with an empty build folder, from 20:59 to
01:02:43 UTC (4 h 04 min). The target as committed there (Makefile, section
"Full build and sign-off") built the partition at 12 threads to its final
database and views, then ran the partition's lane (its sign-off at -j 4,
its power runs and its scripts) beside the top's build at 11 threads, and
once the top was built, its sign-off (-j 8), its power runs and its
scripts side by side. Each lane's log and the verdict of every step are
in the run's build/signoff-logs (its verdict lines and the check lines
of both sign-offs are in runs/excerpts/make_signoff1.txt); nothing was run by hand inside the
target. The steps that the target lacked or ran at an earlier state of a
script were run by hand afterwards, each named in section 4.

Build
=====

=================================================  ===========================
Stage                                              Result
=================================================  ===========================
Partition to GDS (make part-final)                 20:59 to 21:43; detailed
                                                   route 25 min 29 s, 0
                                                   violations
Partition ECO round (flow variant eco)             21:43 to 22:06; detailed
                                                   route of the changed nets
                                                   13 min 22 s, 0 violations
Partition threshold-voltage round (variant vt)     22:06 to 22:13; 49 endpoint
                                                   registers to SLVT, 78,554
                                                   nets keep their wires
Partition views, one session a corner              22:13 to 22:19
Top to GDS (make top-final)                        22:19 to 00:34; tree stage
                                                   14 min, global route stage
                                                   42 min, detailed route
                                                   1 h 08 min, 0 violations
Top bump feed points (make top-bumps)              00:34; 72 VDD and 60 VSS
                                                   bumps, as before
=================================================  ===========================

The partition's rounds gave the same figures as the hand-run rounds of
runs part-eco-7 and part-vt-3 (runs/part_route4.rst): 49 endpoint
registers swapped, and sign-off's setup and hold slack equal to run 8's
to the tenth of a picosecond.

The top was built by make from the partition's final views (variant vt)
and their clock insertion, 324.3 and 163.1 ps (the top's config). Its
figures against run top-route-7, which was placed on the tree-stage views
(runs/top_route7.rst):

=================================================  ===============  ===============
Figure                                             top-route-7      make-signoff-1
=================================================  ===============  ===============
Gate copies (icg_clone.tcl)                        787              787
Setup WNS after the tree's repair (flow's mode)    +0.6 ps          -5.3 ps
Hold buffers after the tree                        969              1,276
Shift-mode hold buffers                            73               100
Wire length after global routing                   1,705,486 um     1,715,301 um
repair_design after global routing                 953 buffers      854 buffers
Setup WNS after repair_timing (flow's mode)        +0.1 ps          +0.1 ps
Detailed route iterations to 0 violations          10 (1 h 07 min)  10 (1 h 08 min)
=================================================  ===============  ===============

Verdicts
========

=============================  ==============================================
Step                           Verdict
=============================  ==============================================
part-build                     passed
top-build                      passed
signoff-part                   passed: SIGNOFF PASS lsu_part
power-part.store               passed (20.4 mW, drop 0.347%)
power-part.bist                passed (34.4 mW, drop 0.749%)
ir-budget-part                 passed (restated 0.484% and 0.925% of 1.0%)
scan-balance-lsu_part          FAILED: no chain report (the target had no
                               trace step)
slvt-share-lsu_part            passed (18.876%)
scan-shift-lsu_part            FAILED: no chain report
xcheck                         FAILED: Icarus rejects rtl/lsu_top_arb.sv
                               lines 204 to 218
signoff-top                    FAILED: the sign-off process was killed by
                               the kernel for memory, about 25 minutes in (see
                               section 3.2)
power-top.store                passed (111.2 mW; drop 7.965%, open)
power-top.bist                 passed (101.4 mW; drop 4.930%, open)
ir-budget                      FAILED: macro power 11.8 mW below 4 x 20.4
                               mW (these power runs counted no partition)
scan-balance-lsu_top           FAILED: no chain report
slvt-share-lsu_top             passed (13.419%)
scan-shift-lsu_top             FAILED: no chain report
flat-timing                    FAILED: setup -605.8 ps at SS, hold -61.7 ps
                               (the scan_in bound and the driver count of
                               the script at that commit, section 4)
xcheck-netlist                 passed
two-state-check                passed (527,868 outputs compared, 0 differ)
bist-netlist                   passed
=============================  ==============================================

Partition sign-off
------------------

**SIGNOFF PASS lsu_part**, 28 checks pass; not applicable: frozen,
antenna, rebuilt, levels, goals, faults. Setup +2.7, +59.4, +89.9 ps at
SS, TT and FF (func, capture, bist), shift +390.8 ps; hold +12.8, +13.0,
+8.6 ps; clock skew 67.0 ps, port skew 38.2 ps, clock slew 52.7 ps;
73,840 synthesized cells; 20.4 mW in the store window; IR drop 0.347%.
It ran from 22:19 to 23:01 (42 minutes at -j 4 beside the top's build).

Top sign-off
------------

In the run, the top's sign-off (-j 8) was killed by the kernel's
out-of-memory killer (its Python process at 9.8 GB resident) about 25 minutes
in, after flat timing (three OpenSTA sessions of about 5.5 GB) and two
power runs had been started by hand beside it for section 4. By then
it had judged: lock, size, placement, structure, design, grid,
crossings, bench (16 of 16), equiv, parasitics, corners, coverage, power
(111.2 mW), gatesim (22 of 22) and lvs pass; slack, electrical and ir
open on their rows; macros fails only because its pending row
lsu_top:macros no longer matches a miss (the top built by make holds the
final abstract, so the row goes). Slack read setup -87.2 ps at SS
(u_sbuf/request[1] into the store buffer macro's raddr_in[2], 555 of
26,608 endpoints), hold -14.8 ps at SS (u_part0/req_wdata[23] into
u_arb/g_held[0].wdata_q[23]), -1.4 ps at TT and -3.2 ps at FF; slew over
0.32 ns at 1,358 pins at SS (worst 0.680 ns at
u_intake/g_bus[0].data_q[38]/D) and capacitance over the limit at 2; IR
7.97% of VDD and 3.32% of VSS at u_sbuf/g_macro[3].

The step was run again by hand on the run's folder, as the target runs it
(make signoff-top SIGNOFF_JOBS=8, 01:08 to 02:01, 53 minutes, with only a
one-mode flat timing beside it): **SIGNOFF FAIL lsu_top**, 25 checks pass
(drc, lvs, rtl, levels, goals, mutants, gatesim, bench, coverage,
crossings, sdc and the rest); macros fails only on its stale pending row;
slack, electrical, clocks and ir are open on their rows. The figures
above stand, with setup met at TT (+30.3 ps) and FF (+91.3 ps); clock
slew 129.2 ps at TT (114 of 11,307 clock pins over 60 ps); port skew
76.8 ps at SS (36 of 1,985 port registers over 44.6 ps), 58.3 ps at TT
and 48.5 ps at FF; clock latency 540.6 ps and skew 128.5 ps at SS;
37,632 synthesized cells; utilization 61.1%; 1,570,370 um of wire; 0
DRC violations; 111.2 mW in the store window.

Steps run by hand afterwards
============================

On the run's own folder, after the lanes had ended:

* make part-scan-trace, scan-balance-lsu_part, scan-shift-lsu_part (the
  steps the target lacked, now in it from commit 28feadb): SCAN TRACE
  PASS, 8 chains of 1,594 to 1,595 flip-flops (12,758), SCAN BALANCE
  PASS, SCAN SHIFT PASS.
* make top-scan-trace, scan-balance-lsu_top, scan-shift-lsu_top: SCAN
  TRACE PASS, 32 chains of 1,947 to 1,948 flip-flops (62,328), SCAN
  BALANCE PASS; SCAN SHIFT PASS through all 32 chains (about 30 min).
* make xcheck-elaborated (in make signoff from commit 28feadb): XCHECK
  PASS.
* The top's two power runs with the levels check, as make power-top
  runs them from commit 8f2f587 (signoff run --only levels,power,ir -D
  part_report=build/signoff/lsu_part/report.json): 111.19 mW and 7.965%
  of VDD (store), 101.43 mW and 4.930% (BIST group 0), the partitions
  counted at 20.39 mW each; scripts/ir_budget.py of commit 8f2f587 on
  them: restated 11.35%, 6.51% and 6.28% against the top's 2.0% share,
  IR BUDGET FAIL on the grid's drop.
* make flat-timing of commit 2fe76c1 (FLAT_MODES=func): setup -164.6 ps at SS,
  into u_part0/u_intake/beat_in_store from the top's
  u_intake/beat_store, whose net reaches the four partitions from one
  BUFx5 at 96 fF (511 ps of wire and the partition's first hold buffer);
  hold -61.7 ps at SS and -30.1 ps at FF (input ports into u_intake,
  whose budgets flat timing references to a partition register near the
  mean of all registers); partition outputs into u_arb -37.6 and -22.3
  ps; FF setup +120.8 ps. FLAT TIMING FAIL. The other three modes were
  not run on this database, to leave memory to the sign-off.

Probes beside the run
=====================

While the run built, these ran on the databases of run top-route-7
(runs/top_route7.rst) in the main build folder, with the scripts named:

* Flat timing, every mode, with the script of commit 2fe76c1 (make
  flat-timing): setup -82.8 ps at SS (the top's own misses), hold -59.0
  ps at SS and -33.5 ps at FF; boundary paths into the partitions -42.0
  ps setup, out of them -29.5 and -30.6 ps hold. With the script of
  commit 3f6c435 the same databases read -573.7 ps (runs/top_route7.rst).
* The top's power runs with the levels check (make power-top.store and
  power-top.bist of commit 8f2f587) and make ir-budget: 111.37 mW and
  7.964% (store), 101.51 mW and 4.929% (BIST group 0), restated 11.35%,
  6.51% and 6.28% against 2.0%. A run with --only levels,power and the
  partition's --only power,ir report as part_report had failed levels
  ('no run of its own has judged this GDS') and counted no partition.
* IR probe (top-grid-probe-1): an OpenROAD session of its own, kept
  outside the repository, on a copy of the top's final database: cells at
  OpenSTA's power with an input activity of 0.1, each partition at
  20.4 mW, bumps as make top-bumps places them, static drop by
  analyze_power_grid. For a grid rebuilt by pdngen, the database's signal
  wires were taken off first. VDD drop at the store buffer macro:

  =================================================  ==========
  Grid                                               Drop
  =================================================  ==========
  as built (M8 and M9 a pair every 50 um)            7.61%
  rebuilt from pdn_top.tcl as committed then         7.45%
  as built, M8 and M9 at 0.01 ohm a square           1.89%
  as built, M6 and M7 at 0.01 ohm a square           3.68%
  rebuilt, M8 and M9 2.0 um a pair every 10 um       1.13%
  rebuilt, M8 and M9 1.6 um a pair every 8 um        1.12% (VSS 1.13%)
  =================================================  ==========

  Sign-off run 2 had read 7.96% on the grid as built, so the probe reads
  close to sign-off. The last grid is that of commit 0716bd0.
* Gate copies by distance (icg_clone.tcl of commit 0716bd0, sourced on
  top-route-7's 3_place.odb): without a span, 787 copies and the widest
  copy's sinks over 127.6 um (34 copies over 40 um); with
  ICG_CLONE_SPAN = 40, 872 copies and the widest 40.3 um.
* The top's floorplan and tree stage with the flow of commit 0716bd0 and
  the partition's final views, in a scratch folder (make top-floorplan
  and top-cts, 2 and 3 threads): the grid was built and make top-bumps
  on it gave 72 VDD and 60 VSS bumps, each feeding two straps or so;
  the tree stage made 867 copies within 40 um, repair left setup at
  -5.4 ps and inserted 1,695 hold buffers. Its global route stage was
  stopped in its repair when the run's top sign-off began, for memory,
  so slew with the new margins has not been read.

What this run leaves open
=========================

The top is not signed off: setup, hold, slew, clock slew and port skew,
and the IR drop of its grid. The top's flow of commit 0716bd0 changes
the grid (M8 and M9 straps a pair every 8 um), the gate copies (sinks
within 40 um) and the repair margins after global routing; none of those
has run in a full top build. The make signoff target of this run lacked
the scan traces and xcheck-elaborated (added in commit 28feadb), and its
flat timing and power runs were those of commit 3f6c435 (mended in
2fe76c1 and 8f2f587).
