.. ----------------------------------------------------------------------------
.. top_route2.rst : top with registered late inputs, tree rebuilt
.. ----------------------------------------------------------------------------

=============================
Top Route, Run 2
=============================

.. sectnum::
   :suffix: .

Runs
====

The top RTL of commit 1f9583b (late inputs select at the flip-flops,
review finding L6; the descriptor cache's BIST collar compares in two
stages, L7) went from synthesis through placement twice: first against the
partition views of run part-route-1b (top-route-2a), then, since the
flow's synthesis reads the partition's Liberty views, again against those
of run part-eco-1 (top-route-2b). Three clock-tree builds followed on the
placed database, each judged by clock_latency.tcl and the path lists of
the tree's repair, and the third went on to global routing with repair.

Placement
=========

The placed figures are given in the following table, from placement
parasitics with ideal clocks at SS.

=====================================  ==============  ==============
Figure                                 top-route-2a    top-route-2b
=====================================  ==============  ==============
Setup WNS func, capture, bist (ps)     -29.8           -26.3
Setup TNS func (ns)                    -5.46           -1.81
Setup WNS shift (ps)                   +193.6          +185.0
Hold WNS (ps)                          +7.7            +8.1
=====================================  ==============  ==============

Clock tree
==========

The first build (the partition's settings, -no_insertion_delay, and the
partition clock pins hung on a trunk net of the tree) left the top's
registers between 518 and 821 ps at SS (mean 647 ps), and setup at
-139.7 ps after repair. Two builds of the tree alone on the placed
database separated the causes, as the following table gives them.

=========================================  ==============  ==============
Tree alone, registers at SS (ps)           with flag       without flag
=========================================  ==============  ==============
Least arrival                              462.4           430.5
Mean arrival                               539.9           469.9
Greatest arrival                           683.4           571.9
Gated registers, mean                      544.9           472.1
Ungated registers, mean                    504.0           453.7
=========================================  ==============  ==============

Without -no_insertion_delay the builder counts the gate copies' own
delay, which balanced gated against ungated registers. Hanging the
partition pins on a trunk net then loaded that net so that repair buffered
it again, and half the registers arrived 43 ps later. The third build
therefore has no flag, taps each partition pin through a buffer of its own
(top_part_clock.tcl), pads early leaves of port registers
(port_clock_balance.tcl: 28 buffers), and repairs hold with the kit's
delay cells (484 hold buffers).

=========================================  ==============
Third build, after repair                  top-route-2b
=========================================  ==============
Registers at SS, least to greatest (ps)    438.5 to 677.3
Register mean at SS and FF (ps)            517.4, 295.0
Macros at SS (ps)                          606.4 to 770.2
Partition pins at SS (ps)                  165.6 to 334.6
Setup WNS and TNS after repair             -82.5 ps, -11.0 ns
Hold WNS after repair                      +10.0 ps
=========================================  ==============

The clock port sits near partition 2, so partition 0's pin, 255 um away,
arrives about 150 ps after its target at SS. The latest registers and the
descriptor cache's clock stand at the east end, 400 um from the port.

Remaining misses
================

After the tree the worst endpoints are input ports with long wires to
registers across the band: l1r_tag and l1r_data into the return registers
of partition 0 (-82.5 ps, 914 endpoints select on l1r_tag), wb_ready into
the writeback merge (-74 ps), opi_data and opi_valid into the intake, and
l1q_ready into the arbiter. The store buffer's BIST collars compare in the
read cycle (-79.6 ps), the fault L7 fixed for the descriptor cache. A
register stage at the L1 return pins would cut the first group; it adds a
cycle of return latency (9 to 10 edges against the target of 10) and is
not made in this build.

Global routing
==============

Global routing of the third build ran at six to eight threads for 39
minutes and ended with no overflow on any layer (runs/excerpts/
top_route2_grt.txt): 1,905,401 um of wire, 602,047 vias, M2 to M6 between
22% and 31% used and M7 at 7%. With the routes' parasitics, setup stood at
-366.5 ps over 3,446 endpoints. The repair after global routing (2,000
buffers from repair_design, then repair_timing) had reached -288.6 ps
after 451 iterations, gaining about 15 ps in ten minutes, when the run
was stopped, so this build has no globally routed database of the top.

The wires of the port paths run on M2 and M3 across the band, while M7
carries 7% of its capacity. The next top run needs the long port nets on
the upper layers and the register stage at the L1 return pins ahead of
any further repair.

Unchecked
=========

Detailed routing, the GDS and the top's sign-off did not run in this
build. Paths in the
flow's own mode include scan paths at the functional period, which
sign-off's modes do not time.
