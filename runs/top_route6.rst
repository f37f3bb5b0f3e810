.. ----------------------------------------------------------------------------
.. top_route6.rst : channels kept free of cells, global routing of two tops
.. ----------------------------------------------------------------------------

=============================
Top Route, Runs 5b and 6
=============================

.. sectnum::
   :suffix: .

Runs
====

Both runs start from the top's synthesis of run top-route-5 (RTL of the
freeze, commit 68e01e0) and read the views of the routed partition of run
part-route-3 (make part-abstract-final, one session a corner), copied into
a view variant of their own and dated back so that make would not redo
synthesis. The top's constraints (commit 14959bf) were dated back for the
same reason; their change guards the scan-output bound on outputs without
a load, which the stitched top does not have.

* top-route-5b: global routing and its repair (make top-grt, five
  threads) on the tree stage of run top-route-5 (commit 869e6a4).
* top-route-6: floorplan to global routing in the flow variant chan at
  four threads, with the channels between partitions kept free of cells
  (commit a826943). The tree stage reads the partition insertion of
  part-route-3 (336.4 and 169.0 ps at SS and FF, commit f8fe026).

Diagnosis
=========

At the fifth iteration of run top-route-5's global routing, 8,723 of
10,471 overflowed tiles were horizontal tiles over a partition, where no
horizontal layer is free (partitions use M2 to M6, and M7 runs north to
south). The nets on them joined port registers and buffers that the
placer had put in the channels between partitions (u_ret/g_part[1] and
u_intake/g_bus[2] registers at x 131 to 137 um and 270 to 277 um), so a
channel reached the next one only through the band, and the router took 25
extra iterations to move them there.

The channels now have no rows and carry a hard placement blockage over the
partitions' height (macro_keepouts.tcl). A first try kept the rows, and
the legaliser's row check failed on the 4,080 tap and end cells under the
blockage (DPL-0033). Long-wire buffers that repair_design strings over a
partition then lay up to 100 um from a row, beyond the legaliser's default
reach of 27 um (DPL-0036 on 20 buffers), so the top allows 150 by 100 um
(DETAIL_PLACEMENT_ARGS).

Results
=======

The following table compares the two tops. Run top-route-5b reuses the
placement and tree of run top-route-5, whose figures fill its first nine
rows.

=================================================  ===============  ===============
Figure                                             top-route-5b     top-route-6
=================================================  ===============  ===============
Setup WNS after placement repair (flow's mode)     +6.4 ps          +0.3 ps
Register tree root delay, buffers                  5                6
Partition clock pins, SS (ps, aim)                 278.4 to 295.9   264.3 to 281.2 (273.6)
Partition clock pins, FF (ps, aim)                 147.5 to 190.6   145.2 to 181.7 (149.0)
Setup WNS after the tree's repair                  -24.0 ps         -18.6 ps
Endpoints short after the tree's repair            258              194
Hold buffers after the tree                        2,224            1,934
Tree stage (make cts)                              about 70 min     38 min
Shift-mode hold before and after mode_hold_repair  -67.2, +10.0 ps  -80.7, +10.1 ps (146 buffers)
Overflowed tiles at the fifth iteration            10,471           11,309
Extra iterations to clear overflow                 26               9
Global routing (after 8 to 11 min pin access)      69 min           36 min
Wire length                                        1,769,705 um     1,734,774 um
M7 use                                             8.6%             7.6%
Overflow after global routing                      0                0
=================================================  ===============  ===============

With the channels empty, the band's top rows under the partitions' pin
rows hold the port registers, and at the fifth iteration 8,905 tiles
over the partitions were still overflowed. Their nets now lie in the band
itself (for example u_intake/g_bus[0] to [2].data_q[166] at y 105 um,
joined over 150 um), so global routing starts by pushing them across the
partitions' south edge and pulls them back in fewer iterations. The band's
top rows are the next congestion to treat.

u_part0's clock pin arrives 32.7 ps after its aim at FF in run top-route-6
(36 ps in top-route-5): its wire from the clock port is the longest, and
wire delay shrinks less than buffer delay from SS to FF.

The picture runs/pictures/lsu_top_cts.png shows the tree stage of run
top-route-6 (make top-picture with TOP_IMAGE_ODB naming the variant's
4_cts.odb and TOP_IMAGE_NAME=lsu_top_cts). The channels hold no cells, and
the band's cells crowd its top rows under the partitions.

Global routing repair
=====================

Both runs repaired on the routes' parasitics in the flow's own mode.

=================================================  ===============  ===============
Figure                                             top-route-5b     top-route-6
=================================================  ===============  ===============
repair_design, buffers (nets)                      1,035 (957)      900 (757)
repair_design time                                 27.5 min         21.6 min
Setup WNS before repair_timing                     -59.8 ps (206)   -52.5 ps (395)
Setup WNS after repair_timing                      +0.05 ps         -2.6 ps (6 endpoints)
Hold WNS before hold repair                        -30.4 ps (193)   -11.1 ps (166)
Hold WNS after hold repair                         +10.0 ps (256)   +10.0 ps (188 buffers)
Whole global-route stage                           3 h 02 min       1 h 22 min
=================================================  ===============  ===============

Run top-route-5b's hold misses stood on the descriptor cache's write data
pins (u_desc/u_ram/u_macro/wd_in), and its hold repair, which legalises
and routes again after each step, took about 40 minutes. Both runs wrote
a globally routed database, and detailed routing started from that of
run top-route-6.

Detailed routing
================

Detailed routing of run top-route-6 (make route in the variant chan, 14
threads) took 4 minutes of pin access and 38.6 minutes for its first
iteration, which left 41,515 violations (peak memory 24.6 GB), against
27,574 on the partition of run part-route-3. Most were on M2 and M3 near
the pins: end-of-line keep-out 6,447 on M2, shorts 2,822 on M2 and 1,695
on M4, and metal spacing 1,850 on M3. The second iteration was at 10%
with 38,975 violations when the build was stopped, so the run has no
routed database.

A second attempt from the same global route (11 threads, beside
partition sign-off run 5) read the same 41,515 violations after the
first iteration (42 minutes) and 29,371, 22,043 and 16,331 at 40%, 60%
and 80% of the second (43 minutes in, 24.0 GB). It was stopped there so
that the partition's second ECO round could route (both together need
more than the machine's 47 GB). The partition of run part-route-3 went
from 27,574 to 3,644 in its second iteration; the top keeps far more,
so its route is expected to take well over the partition's (1 hour 40
minutes at eight threads in part-route-3, 55 minutes at 14 in
part-eco-5); where its violations stand after the second iteration was
not read.

A third attempt from the same global route (run top-route-6c, 13
threads, started 00:50, beside the partition's threshold-voltage round
and its sign-off run at two jobs) ran to the end: 2 h 29 min in all, 2 h 20 min of it in
eight iterations of detailed routing, 27.2 GB peak.

==========  ==========  ============
Iteration   Violations  Elapsed
==========  ==========  ============
0           41,515      37 min 51 s
1           10,664      46 min 14 s
2           9,466       27 min 29 s
3           745         14 min 39 s
4           68          5 min 25 s
5           21          2 min 18 s
6           15          35 s
7           0           5 min 51 s
==========  ==========  ============

The routed top has 1,591,835 um of wire (M2 302,136, M3 343,646, M4
367,653, M5 184,385, M6 280,945, M7 113,068 um) and 886,318 vias, and the
antenna check after the route found no net or pin violation.

The variant chan then became the top's base variant: the results, logs,
reports and objects folders of top-route-5 (the old base) were renamed
r5, and those of chan base, so that make's top targets, the scripts and
the sign-off configuration read the routed top. The flow's fill, final
report and GDS steps (do-finish, do-gds) ran on it with the partition's
final views (flow variant vt, runs/part_vt1.rst), whose abstract is the
same file as part-route-3's. The final report first stopped on PSM-0021:
its IR analysis needs a resistance for M8 and M9, where the top's grid
straps run, and the kit's technology gives none. The top's configuration
now skips the flow's own IR analysis (the sign-off command's ir check
and make power-runs measure the top's drop from the bumps), and the
report and GDS steps then ran clean in 4 minutes.

The picture runs/pictures/lsu_top_route.png shows the routed top (make
top-picture on its 6_final.odb).

Unchecked
=========

Before run top-route-6c, neither top was routed in detail to the end.
The figures above are OpenROAD's, in the flow's own mode, on placement
or global-route estimates, and rest on the partition's abstract and
timing views.
