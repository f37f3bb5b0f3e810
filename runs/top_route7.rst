.. ----------------------------------------------------------------------------
.. top_route7.rst : the top rebuilt with stronger gate copies and folded constants
.. ----------------------------------------------------------------------------

=============================
Top Route, Run 7
=============================

.. sectnum::
   :suffix: .

Run
===

Run top-route-7 rebuilt the top from the committed files after the machine
was replaced: RTL of commit f46329c, flow of commit 30103d5, whose top
settings this run is the first to try: clock-gate copies in ICGx4 (was
ICGx2; sign-off run 1 read 209.9 ps of clock slew behind ICGx2 copies)
and SYNTH_OPT_HIER = 1, so that synthesis folds constant register bits
across the kept modules (the rtl check's cycle-0 differences on
cmd_sbase, pending row lsu_top:rtl).

It ran in two parts, so that the top did not wait for the partition's
rounds:

* synthesis, floorplan and placement (make top-place, three threads) on
  the partition's tree-stage views (make part-abstract with
  PART_ABSTRACT_ODB naming part-route-4's 4_cts.odb, view variant cts);
* the tree stage, the shift-mode hold repair and global routing (eight
  threads), then detailed routing (twelve threads), on the routed
  partition's views (part-route-4's base variant, make
  part-abstract-final PART_FINAL_VARIANT=base) and its clock insertion
  (323.7 and 162.7 ps, make part-clock on the same database), by the
  flow's do-cts, run (mode_hold_repair.tcl), do-grt and
  do-5_2_route targets with the make variables of flow.mk's ORFS_TOP, so
  that the flow did not synthesize again on the newer views. The views'
  abstract is the same, line for line, as that of the partition's final
  database (part-vt-3).

Results
=======

=================================================  ===============  ===============
Figure                                             top-route-6      top-route-7
=================================================  ===============  ===============
Cells after synthesis                              37,828           37,641
Setup WNS after placement repair (flow's mode)     +0.3 ps          +0.2 ps
Tree stage (make cts)                              38 min           10 min
Setup WNS after the tree's repair                  -18.6 ps         +0.6 ps
Hold buffers after the tree                        1,934            969
Partition clock pins, SS (ps, aim)                 264.3 to 281.2   251.7 to 273.7 (258.9)
Partition clock pins, FF (ps, aim)                 145.2 to 181.7   136.6 to 178.9 (144.5)
Shift-mode hold before and after, buffers          -80.7, +10.1 ps  -71.9, +10.0 ps (73)
                                                   (146)
Extra global-route iterations                      9                14
Global routing                                     36 min           22 min
Overflow after global routing                      0                0
Wire length                                        1,734,774 um     1,705,486 um
M7 use                                             7.6%             7.6%
repair_design after global routing                 900 buffers      953 buffers
                                                   (757 nets)       (813 nets)
Setup WNS after repair_timing (flow's mode)        -2.6 ps          +0.1 ps
Hold buffers after global routing                  188              176
Whole global-route stage                           1 h 22 min       44 min
=================================================  ===============  ===============

Synthesis with SYNTH_OPT_HIER folds the constant bits: the netlist keeps
20 cmd_sbase flip-flops for the four partitions instead of 28, and the
partitions' cmd_sbase[1:0] inputs are tied. Whether the rtl check then
passes needs a final netlist and a sign-off run.

A probe on the globally routed database (OpenSTA with global-route
parasitics, both corners loaded, a script kept outside the repository)
read the worst clock-pin slew as 128.6 ps, at u_arb/l1q_wdata[208], with
266 of 12,139 clock pins over 60 ps; that pin's gate copy
u_arb/u_port_gate/u_icg_copy25 is an ICGx4 with 12 sinks. Sign-off run 1
had read 209.9 ps at TT there, with 642 pins over. The stronger cell
helps, but the copies' sinks lie too far apart: the gate copies need
clustering by distance as well as by count.

Detailed routing, final report and GDS
======================================

Detailed routing (the flow's do-5_2_route, twelve threads) ran from the
global route without a change of settings. A first start by do-route
also reran global routing and was stopped six minutes in, before it had
written anything; 5_1_grt.odb was kept.

=================================================  ===============  ===============
Figure                                             top-route-6c     top-route-7
=================================================  ===============  ===============
Violations by iteration                            41,515, 10,664,  40,386, 10,094,
                                                   9,466, 745, 68,  8,823, 615, 94,
                                                   21, 15, 0        10, 7, 7, 2, 0
Detailed route time                                2 h 29 min       1 h 07 min
                                                   (13 threads)     (12 threads)
Peak memory                                        27.2 GB          26.1 GB
Wire, vias                                         1,591,835 um     1,571,186 um,
                                                                    878,913
Antenna violations                                 0                0
=================================================  ===============  ===============

Fill, the final report and the GDS (do-finish and do-gds) then ran on the
final partition's views and layout (part-vt-3, view variant vt) in two and
a half minutes. The picture runs/pictures/lsu_top_route.png is this
database (make top-picture).

On the final database:

* make top-scan-trace: SCAN TRACE PASS, 32 chains through top and
  partitions; make scan-balance-lsu_top: PASS, 0.039% at most from the
  mean; make scan-shift-lsu_top: SCAN SHIFT PASS on all 32 chains (28
  minutes beside the sign-off run); make slvt-share-lsu_top: PASS, 13.4%
  of the top's own cells.
* make xcheck-netlist: XCHECK PASS; make bist-netlist: BIST NETLIST PASS
  (every group clean, and the spread run's injected fault reported).
* make flat-timing (four jobs, both levels' final netlists and
  extractions): FLAT TIMING FAIL in every mode. At SS, setup -573.7 ps
  (246 endpoints) on paths into the partitions in func, capture and bist,
  -31.0 ps on paths out of them, and hold -59.0 ps (241 endpoints) with
  -29.5 ps out of the partitions; at FF, setup -281.5 ps and hold -33.5
  ps. Every session also fails on the SDC's warnings for the partitions'
  scan_in pins (Warning 1551) and reports 2,351 drivers without
  extraction. Run 1 had read -698.2 and -79.1 ps. The paths were not
  traced; sign-off at each level, which reads each level alone, is what
  judges the design.

Sign-off run 2 on this database: runs/signoff_top2.rst.
