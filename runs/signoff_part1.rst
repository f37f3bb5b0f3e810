.. ----------------------------------------------------------------------------
.. signoff_part1.rst : first sign-off run of the routed partition
.. ----------------------------------------------------------------------------

==============================
Partition Sign-off, Run 1
==============================

.. sectnum::
   :suffix: .

Run
===

The routed partition of run part-route-1b (commit 2ce3d95, RTL of commit
fcdf73b) went through signoff run signoff/lsu_part.toml at six threads,
every check and every mode, with --record.

Results
=======

The run was still going when this build was stopped, so it wrote no
report.json and no runs/signoff.csv, and it has no verdict. The checks that
had ended are listed in the following table, from its log.

==========  =======  ==============================================================
Check       Verdict  Figure or finding
==========  =======  ==============================================================
lock        PASS     2 of 2 items
placement   PASS     4 of 4 items
size        PASS     2 of 2 items
structure   FAIL     err_oob[2] is a constant output, test_mode an unread input
design      PASS     14 of 14 items
grid        PASS     7 of 7 items
equiv       PASS     6 of 6 items, compared with scan_en and test_mode at 0
lvs         PASS     7 of 7 items (metal and vias traced to the cells' pins)
crossings   PASS     8 of 8 items
bench       PASS     14 of 14 items, through the top level (lsu_tb.dut.u_part0 to 3)
macros      PASS     7 of 7 items
coverage    PASS     3 of 3 items
parasitics  PASS     3 of 3 items
corners     PASS     17 of 17 items
routing     PASS     6 of 6 items, no router marker, open or short
electrical  FAIL     12 of 25 items: slew over 0.32 ns at 138 to 191 pins, worst 0.397 ns
rebuilt     N/A      no view is listed
frozen      N/A      nothing is frozen
antenna     N/A      the kit has no antenna rules
==========  =======  ==============================================================

slack, clocks, sdc, constrained, exceptions, drc, rtl, gatesim, mutants,
power, ir, goals and record had not ended.

The power and IR checks ran on their own for the store-stream window
(make power-part, --only power,ir), with these figures:

====================================  ==========
Figure                                Store run
====================================  ==========
power_mw                              20.016
clock_power_mw                        9.974
leakage_power_mw (typical corner)     0.895
macro_power_mw                        0.645
workload_ns                           1,524.4
ir_drop_pct (limit 0.8)               0.412
====================================  ==========

scripts/ir_budget.py restates that window at 27.964 mW (the load with the
macro figures of the specification and the 1.25 factor) to 0.575% of
drop, within the partition's 1.0% share. The BIST-group window had not
ended.

Findings
========

err_oob counts the out-of-bounds dwords of one cycle. The port is sized for
four slots, and at two its bit 2 stays 0, so it is now listed under
[[allow]] with that reason. test_mode enters the partition and is read by
nothing, since its flip-flops have synchronous resets. That is open: the
port is either dropped from the interface or listed with its reason.

The slew misses (worst u_pack/_14322_/A2, 0.383 ns at SS against 0.32 ns)
are on nets that repair after global routing would have buffered, and that
repair was skipped in this run. They go to repair_design on the routed
database, as an ECO stage, or to the repair after global routing again.

