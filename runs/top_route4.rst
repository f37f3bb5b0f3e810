.. ----------------------------------------------------------------------------
.. top_route4.rst : top against the rebuilt partition's views
.. ----------------------------------------------------------------------------

=============================
Top Route, Run 4
=============================

.. sectnum::
   :suffix: .

Run
===

Run top-route-4 took the top RTL of commit 68e01e0 (review findings L10
and L11) from synthesis through the clock tree and the shift-mode hold
repair of commit 61dd3b7, against views written from the routed database
of run part-route-2 (copied aside as a view variant, slow, fast and
typical each in a session of its own). Global routing had started when
the machine was restarted; every result and log of the run was lost with
it, so the figures below are those read off the run's reports before
the restart, and no excerpt of them is kept.

Floorplan and placement
=======================

=================================================  ======================
Figure                                             top-route-4
=================================================  ======================
Cell area after synthesis                          56,939 um2
Die                                                590.382 x 295.380 um
Partition outline (from part-route-2's view)       127.333 x 183.550 um
Partition x origins (y 109.620 um)                 2.160, 141.264, 280.368, 419.472 um
Channel between partitions                         11.77 um
Band height                                        107.5 um
Setup WNS after placement repair (flow's mode)     +0.695 ps
=================================================  ======================

Clock tree
==========

icg_clone.tcl copied 36 clock gates into 788 copies. The mean register
arrival at SS is 461 ps. top_part_clock.tcl aims each partition clock pin
so that the partition's registers, behind its insertion of 325.4 ps at SS
and 163.6 ps at FF (run part-route-2), meet the top's: 132.5 ps at SS and
78.2 ps at FF.
The four pins arrived at 284.5, 220.5, 166.0 and 239.2 ps at SS, 30 to
150 ps late. The tap buffer stands far from the partitions' clock pins,
and the wire from it to the pins alone exceeds the aim. This is a miss
of the top's tree, listed as open: the partitions' registers are clocked
later than the top's by up to the same amount, which costs setup on
paths from the partitions into the top and hold on paths into them.

port_clock_balance.tcl added 34 buffers to early port registers.
clock_root_delay.tcl delayed the fabric clock's root by 11 buffers and
the TAP clock's by 6. Post-tree repair read setup +0.029 ps in the flow's
mode and added 1,099 hold buffers.

Paths after the tree
====================

From report sessions (paths.tcl) on the database after the tree with
placement parasitics and the part-route-2 views:

=====================================  ================================
Figure                                 top-route-4
=====================================  ================================
Setup, func                            no violating endpoint
Hold, func                             -1.4 ps (fill data into the descriptor cache's write data)
Setup, shift                           no violating endpoint
Hold, shift, before mode_hold_repair   -28.1 ps (85 endpoints within the 10 ps margin)
Hold, shift, after mode_hold_repair    +10.0 ps (76 buffers), setup +163.0 ps
=====================================  ================================

The partition scan outputs (-213.9 ps in top-route-3b against the
previous views) and the writeback merge's and descriptor cache's
functional paths (-46.3 and -45.0 ps) no longer appear: the rebuilt
partition's scan port buffers stand at its pins, the scan outputs have
two core periods in the at-speed modes (commit 669c7e1, scan_en held
at 0 there), and findings L10 and L11 register the gate enables and the
descriptor cache's access select.

Not done
========

Global routing, detailed routing, GDS and sign-off of this run did not
happen; the machine restart ended it. Run top-route-5 repeats it from
synthesis.
