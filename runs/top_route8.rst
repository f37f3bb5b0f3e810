.. ----------------------------------------------------------------------------
.. top_route8.rst : top builds on the closure flow of commit 5d56acc
.. ----------------------------------------------------------------------------

=============================
Top Route, Runs 8 and 9
=============================

.. sectnum::
   :suffix: .

Runs
====

top-route-8 built the top with make top-grt at 8 threads, from synthesis,
on a clean clone of commit 5d56acc in a folder of its own, against the
partition's final views of make-signoff-2 (variant vt, copied into the
clone's build folder; the partition RTL since then differs only by
assertions that synthesis does not read). Its RTL carries one beat_store
register a partition (commit 64c93bc), the arbiter rewritten for Icarus
(3776e0a) and the TAP's synchronized BIST status (b11e51e). The flow adds
three changes taken from make-signoff-2's sign-off (runs/top_clock_paths1.rst):

* the store buffer's read request cone moved beside its macros after
  global placement (sbuf_read_place.tcl),
* wires longer than TOP_MAX_WIRE_UM (100 um) cut by repair_design after
  resize (top_post_resize.tcl),
* the gate copies clustered by the tree builder in twelves within 50 um
  (-macro_clustering_size 12 -macro_clustering_max_diameter 50).

top-route-9 starts again from the global placement of top-route-8 with
TOP_MAX_WIRE_UM at 200 um (commit c5540d2).

Placement and tree of top-route-8
=================================

sbuf_read_place.tcl moved 211 cells (30 registers) beside the four
macros. The placement-stage repair_design with the 100 um limit inserted
4,996 buffers in 4,609 nets (+0.8% area) after the flow's own 1,099, and
setup after the post-resize repair read +0.7 ps in the flow's mode, its
worst endpoint a store buffer macro's raddr_in[5].

The tree builder's log gives 918 gate sinks clustered into 84 (229 in
make-signoff-2) and 1,361 register sinks into 143. The register tree's
mean arrival was 474.1 ps at SS before its root delay (431.5 ps in
make-signoff-2), and 5 delay buffers (7) brought it to 629.5 ps (637.3).
The partition pins arrived at 306.0 to 320.3 ps against an aim of 305.2.
The tree stage's setup repair went from -81.4 ps at 1,334 endpoints to
+0.6 ps, hold repair added 1,441 buffers (+8.4 ps), and the shift-mode
hold repair 107 (+10.0 ps). The stage took 18 min 10 s (make-signoff-2:
14 min).

Global route of top-route-8
===========================

Global routing did not converge. Its congestion reports (every fifth
extra iteration) give the number of congested
cells and their summed overflow in tracks, in the following table.

==================  ========================  ========================
Extra iteration     make-signoff-2            top-route-8
==================  ========================  ========================
5                   11,735 cells, 20,004      17,063 cells, 31,980
10                  3 cells, 4                1,098 cells, 1,367
15                  done at iteration 12      921 cells, 1,050
20                  --                        980 cells, 3,675
==================  ========================  ========================

Of the overflow at iteration 20, 2,512 lies at x = 375 to 425 um and y =
100 to 125 um, the band's top rows beneath u_part2 and u_part3 where
nets from the band meet the partitions' pins. In that window the placed
design holds 3,885 cells (646.6 um2, 51.7%) against make-signoff-2's
3,507 (568.7 um2, 45.5%), with 1,025 buffers against 710. The run was
stopped at 15:25 UTC in its 21st extra iteration, 50 minutes into global
routing; its tree-stage database is kept outside the repository.

The 100 um limit thus cut far more nets than the misses need: the slew
misses of make-signoff-2 lie on nets of 300 to 500 um, while 4,609 nets
took buffers. top-route-9 cuts at 200 um.

Placement and tree of top-route-9
=================================

With the 200 um limit the post-resize repair_design inserted 74 buffers
in 61 nets (top-route-8: 4,996 in 4,609), and setup after the post-resize
repair read +1.1 ps. The window at x = 375 to 425 um, y = 85 to 110 um
holds 3,525 cells (576.2 um2) and 666 buffers, make-signoff-2's density.
The tree stage's setup repair went from -82.0 ps at 1,351 endpoints to
0.0 ps, hold repair added 1,504 buffers (+10.0 ps) and the shift-mode
hold repair 99; the register tree's mean arrival is 633.7 ps at SS
(334.1 ps at FF) behind 5 root delay buffers.

Global route of top-route-9
===========================

Global routing converged as make-signoff-2's did: 12,349 congested cells
(26,168 tracks of overflow) at the 5th extra iteration, 2 cells at the
10th, and 0 overflow in the end, with 1,749,236 um of wire (make-signoff-2:
1,714,231 um) in 25 min 34 s. M7 carries 7.90% of its capacity (6.58%).

The repair after global routing (repair_design with the 30% slew and 20%
capacitance margins) took about 50 minutes and inserted 3,396 buffers in
2,473 nets, as many as make-signoff-2's 3,397: the 200 um cut after
placement did not spare it. Its first 20,000 nets took 5 minutes, the
last few thousand most of the rest. repair_timing then started from
-43.0 ps at 109 endpoints (u_intake/main_beat[3]) and ended, after 530
s, at -13.2 ps at 9 endpoints (u_arb/l1q_tag[1]), with 64 hold buffers
(make-signoff-2: -23.7 ps at 1 endpoint). These are the flow's estimates
on global-route parasitics, in the flow's mode; the stage's own reports
and the detailed route had not run when this record was written (17:31
UTC), and the run ends with the work around it.

What is open
============

The estimate's last 13.2 ps and the gap between global-route estimates
and extraction (-23.7 ps estimated against -122.9 ps signed off in
make-signoff-2) stand between this flow and a detailed route, which
should start only once the global-route figures are within a few
picoseconds and sign-off's electrical checks are clean on that database.
The slow tail of repair_design after global routing (about 50 minutes in
both builds) is the largest avoidable cost of the top's build that these
runs show; its cause has not been found.
