.. ----------------------------------------------------------------------------
.. top_route5.rst : top rebuilt from committed files, partition clocks fed
.. ----------------------------------------------------------------------------

=============================
Top Route, Run 5
=============================

.. sectnum::
   :suffix: .

Run
===

Run top-route-5 rebuilt the top from the committed files of the RTL freeze
(commit 68e01e0) at five threads, beside the partition of run
part-route-3. The partition was not routed yet, so the top read views
that part-abstract wrote from the partition's databases, one session a
corner, into a view variant of their own: from its floorplan for
synthesis and floorplanning (the abstract's outline, pins and blocked
layers M1 to M6 are those of the routed partition), and from its tree
stage, with the tree, for placement onward. The views were dated back
so that make would not redo the top's earlier stages; the first dating
was too late, and the top was synthesized and floorplanned a second time
from the same RTL before placement.

Two trees were built on the same placement: the flow of commit 87ff888,
which taps the partition clock pins from the top's tree, and the flow of
commit 869e6a4 (run from the work tree before that commit, with the same
content but for a comment), which feeds them from the clock port and delays the
register tree at its root (top_part_clock.tcl). The second went on to
global routing.

Synthesis, floorplan and placement
==================================

=================================================  ======================
Figure                                             top-route-5
=================================================  ======================
Cells after synthesis                              37,828 (57,234 um2)
Scan flip-flops                                    11,285 (30 given a scan multiplexer)
Die                                                590.382 x 295.380 um
Partitions (y 109.620 um)                          x 2.160, 141.264, 280.368, 419.472 um
Pins                                               1,211 south, 160 east
Top scan segments                                  32 of 353 to 354 cells, 10 lockup latches
scan_en branch                                     11,366 loads in 18 regions of an 8 by 4 grid
Design area after placement                        102,586 um2 (60%)
Setup WNS after placement repair (flow's mode)     +6.4 ps
=================================================  ======================

Clock tree
==========

Both trees aim each partition clock pin at the top registers' mean
arrival less the partition's insertion (325.4 ps at SS, 163.6 ps at FF,
from run part-route-2; the rebuilt partition measured 336.4 and 169.0 ps
later, see runs/part_route3.rst).

=================================================  ===============  ===============
Figure                                             taps on tree     fed from port
=================================================  ===============  ===============
Top register mean arrival, SS (ps)                 456.6            611.6
Root delay buffers                                 0                5
Partition pin aim, SS and FF (ps)                  131.2, 77.9      286.2, 153.4
u_part0 clock pin, SS and FF (ps)                  294.0, 197.1     278.4, 189.6
u_part1 clock pin                                  231.5, 152.8     287.2, 153.7
u_part2 clock pin                                  166.4, 90.4      283.8, 147.5
u_part3 clock pin                                  245.8, 161.1     295.9, 166.2
Setup WNS before post-tree repair (flow's mode)    -212.9 ps        -77.7 ps
Setup WNS after post-tree repair                   -14.7 ps         -24.0 ps
Hold buffers                                       5,016            2,224
=================================================  ===============  ===============

With the pins fed from the port, each wire takes its own repeaters
(repair_clock_nets), and pins other than u_part0 got 3 to 5 buffers at the
pin to reach the aim. u_part0's wire is 36 ps late at FF: wire delay
shrinks less than buffer delay from SS to FF. The fabric and TAP trees
follow the core clock's mean arrival in shift (clock_root_delay.tcl): 17
and 12 buffers, to 614.8 and 606.5 ps.

The worst setup endpoints after repair are the intake's beat registers
behind opi_valid (u_intake/main_beat), 258 endpoints in the flow's mode.

Shift-mode hold repair (make top-shift-hold): -67.2 ps to +10.0 ps, shift
setup +167.2 ps.

Global routing
==============

Global routing (make top-grt, five threads) took 13 minutes of pin access
and 90.5 minutes of routing with resistance-aware layer assignment and
the worst tenth of the nets first, with 25 and more extra iterations to
clear overflow (two tiles were still over at the 25th, at the mouth of the
channel between u_part1 and u_part2). It ended with no overflow.

=====================================  ==============  ==============
Figure                                 top-route-3b    top-route-5
=====================================  ==============  ==============
Wire length (um)                       1,755,639       1,768,413
M2 and M3 use                          28.4%, 23.2%    27.9%, 23.2%
M4 use                                 --              28.6%
M5 use                                 16.0%           16.8%
M6 use                                 --              29.2%
M7 use                                 9.3%            8.9%
Overflow                               0               0
=====================================  ==============  ==============

The repair after global routing (repair_design, then repair_timing, on the
routes' parasitics) was still in repair_design when this build was
stopped, so the run has no globally routed database and no timing figure
at global routing.
