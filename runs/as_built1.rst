.. ----------------------------------------------------------------------------
.. as_built1.rst : sizes measured on make-signoff-2's final databases
.. ----------------------------------------------------------------------------

==============================
As-Built Measurements, Run 1
==============================

.. sectnum::
   :suffix: .

Run
===

Read-only sessions on the final databases of make-signoff-2 (commit
933399c; partition flow variant vt, top variant base), for the physical
sections of doc/plan.rst. The clock figures come from make part-clock and
make top-clock (flow/scripts/clock_latency.tcl) pointed at that run's
results, the partition pins' arrivals from a short OpenSTA query on the
routed top with its extraction, and the outline, pin, grid and cell
figures from odb queries. The query scripts were kept outside the
repository and are not committed; each ran in under two minutes at two
threads.

Figures
=======

The measured figures are given in the following table.

=================================================  ==============================================
Figure                                             Value
=================================================  ==============================================
Die                                                589.140 x 294.840 um
Partition outline                                  127.016 x 183.088 um, at x = 2.160, 140.832,
                                                   279.504 and 418.176 um, y = 109.350 um
Channels between partitions                        11.656 um
Band height                                        109.35 um from the south die edge
Macro column                                       x = 556.848 to 586.808 um
Utilization, placed (partition, top)               56.26%, 61.57%
Partition south edge pins                          686 on M3 (0.144 to 0.180 um apart), 685 on M5
                                                   (0.144 to 0.192 um)
Top south edge pins                                606 on M5 and 605 on M7, 0.960 to 1.024 um
                                                   apart on each layer
Top straps (M7, M8, M9)                            109, 72 and 145
M7 tracks under M7 straps                          1,090 of 9,205
M7-to-M8 via arrays                                3,924, all within the M7 straps
Register clock arrival, top, routed (SS, FF)       642.8 and 333.7 ps mean
Partition pins, routed, SS                         285.1, 308.4, 325.7 and 318.3 ps (u_part0 to 3)
Partition pins, routed, FF                         155.1, 160.3, 165.4 and 166.7 ps
Partition register clock, routed (SS, FF)          324.3 and 163.1 ps mean, spread 73.3 and 36.6
Placed cells, partition                            78,085 (hold 2,970, clock buffers 1,408,
                                                   clock gates 697, other buffers 6,045)
Placed cells, top                                  51,347 (hold 2,086, clock buffers 762, clock
                                                   gates 912, other buffers 12,924)
Placed cells, whole design                         363,687, taps and fill left out
=================================================  ==============================================

Notes
=====

u_part0's pin arrives 33.4 ps before its aim at SS once routed, 18.6 ps
earlier than the tree stage read, although its feed is cut into 60 um
segments. The track counts take a track as blocked by minimum spacing
only, without the wide-metal spacing rules, so they are lower bounds.
The partition's placed utilization (56.26%) lies above the 56.0% bound
that the floorplan check applies to the globally placed partition in
CI; the check does not read the final database.

clock_latency.tcl looks up a sink's instance by its name, which misses
the store buffer macros' bracketed names, so their clock pins join the
register group (11,070 pins where the top has 11,066 registers); the
mean moves by about 0.02 ps.
