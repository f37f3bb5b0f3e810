.. ----------------------------------------------------------------------------
.. make_signoff4.rst : the fourth make signoff run, the first routed top of
..                     the mended RTL
.. ----------------------------------------------------------------------------

=============================
Make Signoff, Run 4
=============================

.. sectnum::
   :suffix: .

Run
===

make signoff on commit 85d48be, in the keyed clone of make-signoff-3 (the
same build folder). The partition's inputs had not changed since
make-signoff-3, so its keys matched and every partition stage, its ECO and
Vt rounds and its views were reused from that run's layout (commit
ea52906). The top was built from its global route onward at 14 threads,
then routed, finished and signed off, with the partition lane, the top's
sign-off lane (-j 8), its power lane and its script lane.

The run's build folder was lost with its machine before this record was
written. The figures below were read from the run's reports and logs
while it ran and noted then; no excerpt of those files could be kept, and
a figure that was not noted is given as not read.

Partition
=========

The partition lane ran the sign-off command and the project's scripts on
the reused layout.

* Sign-off: **SIGNOFF OPEN lsu_part**, 26 checks pass; open under their
  pending rows: rtl, goals, record. The figures are make-signoff-3's
  (runs/make_signoff3.rst), since the layout is the same.
* The record was then renewed on the same database with::

     signoff run signoff/lsu_part.toml --only bench,placement,size,timing,exceptions,power,routing --record

  runs/signoff.csv's partition rows now hold die 24,367 um2, cell area
  11,602.2 um2, power 21.6852 mW, setup +6.479 ps, hold +5.322 ps, 77,410
  synthesized cells, 128,821 timed endpoints and 542,409 um of wire
  (commit 9ad8d03), and the lsu_part:record row is gone.
* Every script step passed but xcheck-elaborated, which stopped at its
  300 s limit while Icarus compiled the 22 MB of Verilog that Yosys
  elaborates from the mended pack stage; the compiler went on alone for
  14 minutes after the time-out. Commit def470e gives the elaborated RTL
  an hour, as the netlists have, and stops the whole process group at a
  time-out. On the same clone the step then read XCHECK PASS in 11 min
  50 s.

Top build
=========

=================================================  =================================
Stage                                              Result
=================================================  =================================
Floorplan                                          601.074 x 300.780 um, 180,791 um2
                                                   (make-signoff-3's, same keys)
Tree                                               11,067 registers; root delayed by
                                                   6 buffers to a mean register
                                                   arrival of 636.0 ps at SS; port
                                                   balance 15 buffers
Global route stage                                 5,832 s in all; 0 overflow,
                                                   1,759,694 um
repair_design after global routing                 3,421 s; 3,382 buffers in 2,609
                                                   nets, from 2,927 slew violations
repair_timing after global routing                 setup -98.3 to -31.1 ps on the
                                                   flow's reading (23 endpoints),
                                                   206 hold buffers
Detailed route                                     3,993 s at 14 threads, 0
                                                   violations, peak 27.8 GB
Finish                                             173 s
=================================================  =================================

The global-route database read -48.1 ps on the flow's reading when loaded
in a session of its own. Its worst paths start at input ports, l1q_ready
into u_arb's l1q_addr registers and opi_data into u_intake's main beat
registers, whose capture clocks arrive 90 to 120 ps before the mean
register arrival of 652.9 ps from which the port budgets are counted.

The repair after global routing again took most of the stage (57 minutes).
make-signoff-3's stack samples give the reason: each repeater makes the
global router route the dirty nets again with an overflow scan over the
whole grid.

Top sign-off
============

The sign-off lane ran signoff 1.6d on the final database. The verdicts
that were read before the build was lost:

* Pass: lock, size, structure, placement, design, grid, bench (16 of 16),
  coverage, equiv, power, parasitics, corners, macros, ir (2 of 2), lvs,
  exceptions, constrained, sdc, rtl (6 of 6).
* clocks: 44 of 45 items pass; the 45th says that nothing fails under the
  pending row lsu_top:clocks, so that row is removed. Clock slew at TT
  and port skew pass.
* **crossings: 19 of 20.** u_tap.g_status_sync[46].u_sync.stage1 feeds
  scan_lockup_28_1 beside its second stage: scan stitching had left a
  synchronizer's first stage last in its TCK run, before the lockup latch
  at the change of clock. The stitch kept that rule only at a segment's
  end, and the reorder by clock leaf after the tree did not keep it at
  all. Commit 7fb23ac keeps it at every change of clock in both scripts;
  no layout has been built with it yet.
* **gatesim: 0 of 22.** Every run fired the partition's beat_link_ready
  assertion at time 0: from a random start the partition RTL's rst_n read
  1 at the first clock edge, before the reset acted. Commit 60eb0af judges
  the partition's link and staging assertions only once the reset has been
  seen. With it, ``signoff run signoff/lsu_top.toml --only gatesim`` on
  this run's top netlists passed 22 of 22, the partition's design and bench
  passed, and the assertion still failed the top bench in 6 runs with
  beat_ready planted to follow cmd_ready.
* electrical, open: slew over 0.32 ns at 117 pins at SS, 59 at TT and 46
  at FF, worst 0.5689 ns at u_intake/g_bus[0].data_q[69]/D, at the end of
  the long nets of the store buffer's read data.
* slack, open: setup -127.8 ps at SS in func, capture and bist (435 of
  26,895 endpoints, TNS -11.26 ns), worst from u_sbuf/sdq_ready[0]/QN to
  u_sbuf/g_request[0].entry_q[3]/D; hold -4.6 ps at TT (5 endpoints) and
  -15.0 ps at FF (52 endpoints, worst from l1r_data[140] to
  u_ret/in_data[140]).
* Not read: mutants, drc, goals and record had not given their verdicts,
  and the run's last line (SIGNOFF FAIL, since crossings and gatesim
  failed) was not seen.

A record run of the top (--record on the same groups as the partition's)
had started when the build was lost; runs/signoff.csv still holds
make-signoff-1's top figures.

Top lanes
=========

================  =====================================================
Step              Result
================  =====================================================
power-top.store   passed; static drop 1.519%
power-top.bist    passed; static drop 0.910%
ir-budget         **FAILED**: the store window restated at 2.153% of the
                  top's 2.0% share (BIST windows 1.199% and 1.161% pass;
                  partition windows 0.759% and 0.842% of its 1.0% pass)
xcheck-netlist    **FAILED**: l1q_valid[0] and l1q_write[0] unknown at all
                  8 samples on the final netlists (the RTL and the
                  elaborated RTL pass); cause not traced
top-scan-trace    passed
scan-balance      passed
slvt-share        passed
scan-shift        passed (1,954 s)
two-state-check   passed
bist-netlist      still running when the build was lost
flat-timing       still running when the build was lost
================  =====================================================

The drop grew from make-signoff-2's 1.312% (bumps at twice the specified
density) to 1.519% on the shared 50 um array, which feeds each rail from
half as many sites; the place of the worst drop was not noted.

What is open
============

* Top setup, hold and slew as above; no ECO round on the top.
* The top's IR share in the store window.
* The crossing and the gate-level bench, mended after the run in commits
  7fb23ac and 60eb0af, need a layout and a sign-off of their own.
* xcheck on the final netlists, cause not traced.
* Flat timing, the final-netlist BIST run and the top record were not
  read.
* The partition's rtl check and both die-area goals (signoff/pending).
