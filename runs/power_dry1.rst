.. ----------------------------------------------------------------------------
.. power_dry1.rst : power windows on placed databases
.. ----------------------------------------------------------------------------

=====================================
Power Windows on Placed Databases
=====================================

.. sectnum::
   :suffix: .

Runs
====

No routed partition existed for a power run, so the sign-off power and IR
checks were run on the placed partition of the main branch's build
(3_2_place_iop.odb and 4_cts.odb) through a copy of signoff/lsu_part.toml
with only its database changed, at three threads. The top's placed
database (3_place.odb) was run the same way, with the partition's views of
that build and the group 0 window. These runs reach the activity
simulation of the final netlist and then stop at extraction, so they test
the windows and the workloads but give no power.

Results
=======

The four runs are compared in the following table. The first three are of
the partition, where the whole partition netlist is simulated, and the last
is of the top, where the partitions are simulated as RTL.

==========  ==============================  ========================  ==============================
Run         Workload and window             Netlist simulation        Result
==========  ==============================  ========================  ==============================
dry1        workload, 1904.0 to 3428.4 ns   3 us in 17.2 s, passed    stopped at extraction
dry2        bist, group 1 bounds            93 us in 476.5 s, failed  stopped at the bench failure
dry3        bist_power, 8153.3 to 9091.7    11 us in 41.8 s, passed   stopped at extraction
top-dry1    bist_power, 1213.6 to 4889.5    11 us in 8.3 s, passed    stopped at extraction
==========  ==============================  ========================  ==============================

The command passed the FIGURE values of the named lines to the simulation
(+so_from_ns=1904.0 +so_to_ns=3428.4 in dry1, +so_from_ns=8153.3
+so_to_ns=9091.7 in dry3), which shows that the [vars] given by -D reach
[power]. Both stops carry the command's own lines::

    error run: extraction found no routed net; see .../parasitics/SS.log
    [WARNING RCX-0107] Nothing is extracted out of 66116 nets!

    error run: the workload test=bist fails on the final netlist: BENCH FAIL BIST all groups:
      group 2 macro 1 passed over its fault (cycle 32276, 28790000), after: FIGURE bist_group1_end_ns 9091.7

Diagnosis
=========

The bist run aims its stuck bits at macro models by instance path
(lsu_tb.dut.u_part1.g_staging[1].u_staging.u_macro). In the final netlist
the partition is flat and the macro is named
\u_g_staging[1].u_staging.u_macro, so no fault is injected and the march
passes over it. The bist run therefore fails on any final netlist, which
also concerns the gate-level simulation of the final netlist.

The power windows were moved to a bench run of their own, +test=bist_power,
which marches group 0 and group 1 alone on an idle unit and injects no
fault. It passed on the placed netlist (dry3). On RTL the group 0 window
lasts 4,121 core cycles and the group 1 window 1,052, against 4,096 and
1,024 for the march alone.

Unchecked
=========

No power or drop figure exists. The top run was given an errored partition
report (that of dry3) and did not stop before extraction, so whether the
top's power check accepts the partial report of a power run for its
partition copies is not known. The partition's detailed routing of the
same build stopped with DRT-0255 at the pins of staging macro 2, so there
was no 6_final.odb for the runs of make power-runs, and ir-budget fails on
the missing reports. The bist run's fault injection on a netlist is not
mended here.
