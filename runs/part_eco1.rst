.. ----------------------------------------------------------------------------
.. part_eco1.rst : repair rounds on the routed partition
.. ----------------------------------------------------------------------------

==============================
Partition ECO, Runs 1 and 2
==============================

.. sectnum::
   :suffix: .

Run
===

Run part-eco-1 took the routed partition of run part-route-1b (commit
2ce3d95, base variant, 6_1_fill.odb with its extraction 6_final.spef)
through the ECO round of flow/scripts/eco_route.tcl (commit e4dba64; make
part-eco at six threads), then through the flow's final report and GDS in
the flow variant eco (make part-eco-final). The round reads the extraction
for both corners and the SDC with the built tree, removes the fillers,
opens global routing for incremental change, runs repair_design and
repair_timing with the flow's margins, legalises only what changed, destroys
the wires of every net on a changed cell, closes global routing, routes
again in detail and puts the fillers back.

Results
=======

=================================================  ===================
Figure                                             part-eco-1
=================================================  ===================
Setup WNS before, func, capture, bist (ps)          -39.2
Setup TNS before, func (ns)                         -12.90
Hold WNS before (ps)                                +1.3
Setup WNS shift before (ps)                         +459.5
Slew violators before (OpenROAD, SS)                138 pins on 6 nets
repair_design                                       8 buffers in 6 nets
repair_timing, setup                                115 resized (80 Vt swaps), 4 clones, 18 pin swaps
repair_timing, hold (10 ps margin)                  117 hold buffers, 156 endpoints short of the margin
Setup and hold WNS after repair (ps)                +0.2, +1.5
Cells added, resized or moved                       237
Nets rerouted                                       381
Router violations by iteration                      1,896, 80, 31, 0
Detailed route and final report (six threads)       about 40 minutes and 7 minutes
=================================================  ===================

The figures before and after repair are OpenROAD's, from the extraction
of run part-route-1b and, for the changed nets, placement estimates. The
sign-off run on the result is recorded in signoff_part2.rst. It read
setup at -38.3 ps, and OpenROAD read -38.5 ps on the same database with
its extraction, so the +0.2 ps after repair came from the changed nets'
estimates.

Diagnosis
=========

The worst paths before the round ran from u_pack/done[0] through a 85-load
buffer into the pack converters (-39.2 ps, with 41 ps of clock skew between
launch and capture), and wb_ready into the late-ready registers of
u_beats. The slew misses of sign-off run 1 stood on six nets of u_pack and
u_intake, each with about 30 loads, which the skipped repair after global
routing had left.

Run 2
=====

Run part-eco-2 (commit 452c9d2, make part-eco2, flow variant eco2) took
the result of run 1 through the same round with three edits ahead of the
repair, each from an item of sign-off run 2: every clock gate whose output
slew passed 70 ps at SS became ICGx4 (237 gates), the nine scan ports got
port buffers, and the leaves of port registers more than 20 ps before the
mean clock arrival got a BUFx4 each (198 buffers in four rounds; the mean
moved from 325.0 to 334.5 ps, and 341 port registers stayed more than
20 ps after it).

=================================================  ===================
Figure                                             part-eco-2
=================================================  ===================
Setup and hold WNS before (ps)                      -38.5, +1.3
repair_timing, setup                                193 endpoints repaired
repair_timing, hold (10 ps margin)                  1,068 endpoints, TNS -1,612.6 to -73.6 ps
Setup and hold WNS after repair (ps)                +0.1, -15.1
Cells added, resized or moved                       1,112
Nets rerouted                                       1,393
Router violations after iteration 0                 6,393
=================================================  ===================

The padded leaves delayed the capture of input paths, and hold repair
stopped at -15.1 ps on u_intake/cmd_in_word[15] (RSZ-0064) with a few
endpoints left. A third round would put delay cells at those endpoints by
insert_buffer, as the round does not yet.

Unchecked
=========

The rounds' own slack figures use estimates on the changed nets; sign-off's
extraction of the final database is the measure (signoff_part2.rst for run
1).
