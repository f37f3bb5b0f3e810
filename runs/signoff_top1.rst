.. ----------------------------------------------------------------------------
.. signoff_top1.rst : the top's first sign-off run, on the routed top
.. ----------------------------------------------------------------------------

=======================
Top Sign-off, Run 1
=======================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_top.toml --record -j 9 read the routed top of run
top-route-6c (results base; runs/top_route6.rst) with the partition's
final views and layout (flow variant vt, runs/part_vt1.rst), in all four
modes, with the configuration of the commit that adds this record. It
ran from 03:24 to 04:58 (94 minutes) to its verdict, SIGNOFF FAIL, and
wrote the top's rows of runs/signoff.csv.

How it ran: a post-route script started it as soon as the top's first
GDS was written, eight minutes early. The script was meant to wait for
the partition's sign-off run 7, and its test for that run's end matched
the run's first line instead. Three things followed from that:

* The top's final report had stopped on PSM-0021 after writing
  6_final.odb, .def, .v and .spef, and was run again from the same
  6_1_fill.odb while this run was reading (03:27 to 03:32); the same
  files were written again from the same input, and the GDS again from
  the same DEF. The run read the database at 03:24 (layout export) and
  the GDS checks passed (lvs 7 of 7, drc 3 of 3).
* The power, ir and levels checks read the partition's sign-off report,
  which run 7 had not yet written, and stopped with an error. The top's
  power and IR are measured by make power-runs instead (section 4).
* A second start of the same script found the run's folder in use and
  truncated the run's console log; the check lines before 03:32 are lost.
  runs/excerpts/signoff_top1.txt is therefore made from the run's
  report.json (every check's verdict and its items that did not pass).

Results
=======

===========  =======  ==============================================================
Check        Result   Figure or first item
===========  =======  ==============================================================
lock         PASS
design       PASS     14 of 14 items
bench        PASS     16 of 16 runs; load latency 10 cycles, 32-bit waves 4.04 cycles
coverage     PASS     lines 99.77%
mutants      PASS     2 of 2 items
gatesim      PASS     22 of 22 items
size         PASS     37,819 synthesized cells
equiv        PASS     final netlist against the synthesized one
placement    PASS
routing      PASS     1,591,800 um of wire
drc          PASS     360 of the die's 1,800 windows, 3 of 3 items
lvs          PASS     7 of 7 items (partitions traced to their pins)
corners      PASS     17 of 17 items
parasitics   PASS
sdc          PASS     44 of 44 items
constrained  PASS     33 of 33 items
exceptions   PASS     3 of 3 items
rtl          FAIL     random simulation: 8 differences from the RTL in cycle 0, on
                      u_partN/cmd_sbase[0] and [1] of the four partitions
structure    FAIL     ahb_haddr[0], ahb_haddr[1] and ahb_htrans[0] unread and not
                      listed under an allow entry
crossings    FAIL     14,553 to 15,337 crossings by mode with no crossing entry
                      (resets into their synchronizers, the AHB inputs read as
                      clk_core ports into u_regs in shift mode, and more)
macros       FAIL     the partition's LEF differs from the one the top was made with
                      in 12 items, obstructions on the threshold-voltage implant
                      layers (LVTN, LVTP, RVTN, RVTP, SLVTN and more)
grid         FAIL     scan_en_tree_buffer and scan_en_tap_buffer: VDD and VSS pins
                      on no net
clocks       FAIL     port skew 101.7 ps at SS (31 of 1,985 port registers over
                      44.6 ps; u_arb/l1q_wdata[208]); clock slew 209.9 ps at TT
                      (642 of 11,323 pins over 60 ps)
electrical   FAIL     slew over 0.32 ns at 1,768 pins at SS (worst 0.546 ns at
                      u_intake/g_bus[0].data_q[58]/D); capacitance 94.6 fF at one
                      pin (92.16 fF); 32 scan_out ports meet logic with no buffer
slack        OPEN     setup -80.6 ps at SS (656 endpoints, u_sbuf's request
                      registers to the store buffer macros' read addresses), met
                      at TT and FF; hold -58.7 ps at SS, -30.4 ps at TT, -25.5 ps
                      at FF (208, 173 and 201 endpoints, partition outputs
                      req_wdata and req_wmask into u_arb's held registers)
goals        OPEN     32-bit load waves 4.04 cycles (at most 4)
power        ERROR    no partition report yet (see above)
ir           ERROR    no partition report yet (see above)
levels       ERROR    no partition report yet (see above)
===========  =======  ==============================================================

Reading
=======

This is the first sign-off run on a routed top, so several checks ran on
the top for the first time. What each miss says:

* Hold into u_arb's held registers: the partition's ECO rounds moved the
  request unit's output clock gates one buffer up its tree, so req_wdata
  and req_wmask leave the partition earlier than in part-route-3's views,
  against which the top was built and repaired: the fast timing view's
  clock-to-output delay of req_wdata[43] is 243.6 to 348.9 ps over its
  table in part-vt-1's views against 268.4 to 373.6 ps in part-route-3's,
  24.7 ps earlier (read from the two Liberty files). The top needs an ECO
  round on the final views (make top-eco).
* Setup at SS on u_sbuf's read addresses, slew at 1,768 pins and the
  clock slew of u_arb's leaves: the top's repair ran on global-route
  parasitics, which read long nets as better than the extraction does,
  as on the partition (runs/part_eco5.rst).
* The grid item is a fault of the flow: the two scan_en branch buffers
  are held from change, and global_connect leaves held cells alone. The
  final report now joins their supply pins first (supply_connect.tcl as
  PRE_FINAL_REPORT_TCL); the same script was run once on this run's
  6_final.odb after the run, for the power runs.
* The macros item compares the partition's final abstract with the one
  that the top's database holds (part-route-3's): the 33 swaps of
  part-vt-1 changed the implant-layer obstructions. The next top build
  from the final abstract removes it.
* The structure item wants an allow entry for the unused low address
  bits and htrans[0] (added after the run, see below). The crossings
  and rtl items need crossing entries in the top's configuration or a
  trace of cmd_sbase's value before its first write; neither was
  changed.

After the run
=============

Three checks ran again alone, each with its own --out, at the commit
that adds this paragraph:

* structure (signoff --only structure) with an allow entry in the top's
  configuration for ahb_haddr[0], ahb_haddr[1] and ahb_htrans[0]: the
  register port decodes haddr[11:2] only and starts a transfer on
  htrans[1] (lsu_top_regs.sv). Every item passes, and the pending row
  lsu_top:structure is removed.
* grid (signoff --only grid) on the final database with the two
  buffers' supply pins joined: every item passes, and the pending row
  lsu_top:grid is removed.
* levels (signoff --only levels), now that the partition's run 7 has
  written its report: open, since that report says OPEN.

Crossings
---------

The top's configuration had no crossing entry. The entries now in it
sort every crossing of the final netlist by its RTL structure, in the
following table. signoff --only crossings on the same database (2.5
minutes) then finds no crossing without an entry in any mode; its only
failure was the pending row, which is removed.

============  ==================================================  ============  ==========
Scheme        From                                                Modes         Crossings
============  ==================================================  ============  ==========
other         rst_core_n, rst_fabric_n (test_mode bypass)         capture       149
synchroniser  snap, inval and count request and acknowledge       all           6
qualified     snap_mode, snap_base                                all           11,975
qualified     inval_all, inval_index                              all           2,304
qualified     count_sel                                           all           33
qualified     count_data                                          all           64
synchroniser  u_tap.bist_ctrl[5] (start) into u_start_sync        all           1
qualified     u_tap.bist_ctrl (mask and select)                   all           76
other         u_bist_sched.bist_status into the TAP               all           52
reset         rst_core_n, rst_fabric_n into their reset pairs     func, bist    8
other         trst_n (TAP clears)                                 all           30
static        u_part*.err_oob[2] (a tie cell in the partition)    all           4
============  ==================================================  ============  ==========

The three clocks are declared related, which the check applies only in
shift, where one tester clock drives all three pins and the SDC times
them together; shift then has 34 crossings left, all in the table. The
status register that the TAP captures (bist_status) has no synchronizer:
the host polls until its busy bit reads 0, and the other bits have then
been steady for at least two core cycles. signoff takes the three
entries of scheme other and the static one on their reasons and does not
verify them. The check does not follow scan paths; the outputs of the
seven lsu_sync first stages and of u_core_rst_sync were read in the final
netlist and feed only their second stage and scan inputs of flops on the
same clock.

RTL differences on cmd_sbase
----------------------------

The eight random-simulation differences are power-up values, not a
function of the layout. Store buffer slot bases are multiples of four
(u_sbuf drives sbase[1:0] from a tie cell), so bits 1 and 0 of
u_intake's hdr_next and hdr_head, u_desc's op_sbase and the four
cmd_sbase copies are always 0 once written. The check's optimised RTL
read folds these registers, which have no reset, into constants; the
top's hierarchical synthesis keeps the module boundaries, does not carry
the tie across them and keeps 14 flip-flops, which start at random in
the check's simulation. The check's own log shows the folding ("Setting
constant 0-bit at position 0 on $flatten\u_desc.$driver$cmd_sbase[0]"),
and points.txt lists exactly these 14 registers as undecided. A
partition takes cmd_sbase only with cmd_valid, which rises on the same
edge that loads the copies from op_sbase, itself loaded with 0 before,
and the top reads sdq_sbase[6:2] only, so no partition can see the
difference. SYNTH_OPT_HIER = 1 (Yosys opt_hier across kept modules)
folds the same 14 registers and four constant bist_status bits in a
trial with generic cells on this run's canonical RTLIL; it takes a new
top synthesis and back end, so it waits for the next top build, and the
pending row lsu_top:rtl stays with this cause.

Power and IR
============

make power-runs ran the four windows after this run, the top's on its
final database with the two buffers' supply pins joined (each window a
signoff run --only power,ir with its own --out; the top's windows count
each partition copy at the partition's store-window report).

=============================  ==========  ==========  ==========  ============
Window                         Power       VDD drop    VSS drop    Limit
=============================  ==========  ==========  ==========  ============
lsu_part, store stream         20.7 mW     0.353%      --          0.8%, PASS
lsu_part, BIST group 1         34.8 mW     0.767%      --          0.8%, PASS
lsu_top, store stream          29.5 mW     6.57%       3.70%       1.6%, FAIL
lsu_top, BIST group 0          20.0 mW     3.77%       2.08%       1.6%, FAIL
=============================  ==========  ==========  ==========  ============

Both top windows reach their worst drop at the store buffer macro
u_sbuf/g_macro[3] (583.9, 41.6 um), in the column at the die's east
edge. make ir-budget restates the partition's windows at 0.492% and
0.947% of its 1.0% share (pass) and fails on both top windows: their
reports count 11.9 and 9.7 mW of macro power, below the four
partitions' 4 x 20.7 mW, so the script does not take the partitions as
counted. Neither the grid near that macro nor the power report's
treatment of the partitions was read further.

Flat timing
===========

make flat-timing (FLAT_JOBS=2) timed the top's final netlist and
extraction with every partition instance read from part-vt-1's netlist
and extraction, one OpenSTA session per mode and corner. Every session
reports a failure: the slack below, and SDC warnings in func, capture
and bist (a set_false_path on u_partN/scan_in, hierarchical pins that
are not endpoints in a flat netlist).

=============  ===============  ===============  =====================  ====================
Mode           Setup WNS slow   Hold WNS slow    Setup WNS fast         Hold WNS fast
=============  ===============  ===============  =====================  ====================
func           -698.2 (214)     -79.1 (686)      -375.9 (13)            -46.5 (583)
shift          +150.1           -79.1 (702)      +290.6                 -46.5 (586)
capture        -698.2 (214)     -79.1 (686)      -375.9 (13)            -46.5 (583)
bist           -698.2 (214)     -79.1 (686)      -375.9 (13)            -46.5 (583)
=============  ===============  ===============  =====================  ====================

Figures in ps, failing endpoints in brackets. The setup misses are on
paths into the partitions (the worst from scan_in[6] to
u_part0/u_intake/cmd_in_word[102] in func mode), the hold misses on
paths out of them. The session's case analysis on the partitions' scan
inputs was not traced, so whether the setup figure is a path that the
hierarchical timing hides or a gap of the flat constraints is open.

Project checks on the final netlists
====================================

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
make top-scan-trace                    PASS, 32 chains through top and partitions
make scan-balance-lsu_top              PASS, 1,948 to 1,950 cells (0.061%)
make scan-shift-lsu_top                PASS, every chain
make slvt-share-lsu_top                PASS, 13.7% of the top's own cells
make xcheck-netlist                    PASS, no control output unknown after reset
make bist-netlist                      PASS, clean, fault and spread runs
make top-clock                         partition clock pins 185.8 to 270.2 ps at
                                       SS, top registers 616.9 ps mean
=====================================  ==========================================

Unchecked
=========

The top's power, ir and levels checks of this run did not run (see
above). Each failing item of this run has a pending row with its figure
(signoff/pending), but for structure and grid, which pass since (see
above).
