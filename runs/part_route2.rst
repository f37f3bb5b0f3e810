.. ----------------------------------------------------------------------------
.. part_route2.rst : partition rebuilt with slot-wise address registers
.. ----------------------------------------------------------------------------

=============================
Partition Route, Run 2
=============================

.. sectnum::
   :suffix: .

Run
===

Run part-route-2 rebuilt the partition from synthesis with the flow of
commit e33bf60 at eight threads (make part-abstract-final), while the top
ran beside it. Three changes since run part-route-1b made the rebuild
necessary.

* The address generator declares its carry-save rows and byte address a
  slot at a time (commit 7c496a6). As arrays over the slots, synthesis took
  them for memories and named slot 0's flip-flops after bits of a narrowed
  word, which the sign-off rtl check reported as 82 differing registers.
* The flow repairs setup on the global placement (post_resize_repair.tcl),
  which the routed partition of the records had not had.
* The scan ports get port buffers at their pins when the chains are
  stitched, and the clock gate copies are ICGx4 (sign-off run 2 had found
  the ports unbuffered and 77.2 ps of clock-pin slew behind ICGx2 copies).

Results
=======

The outline is sized from the scanned netlist and came out at 127.3 by
183.6 um (23,372 um2), 130 um2 more than that of run part-route-1b. The
top of run top-route-3 was floorplanned against the previous views.

The following figures are the flow's own, except the last block, which
comes from report_modes.tcl on the final database with its extraction
(6_final.spef), before any ECO round.

=================================================  ===================
Figure                                             part-route-2
=================================================  ===================
Scan cells, chains                                 12,762 in 8 chains of 1,595 to 1,596
Clock gates copied                                 46 of 56 into 641 copies of at most 12 sinks
Setup and hold after the tree (flow's mode, ps)    -18.9, +10.0 (1,128 hold buffers)
Global route                                       0 overflow, 643,313 um, 1 min 53 s
Detailed route, violations by iteration            27,388, 3,656, 2,755, 66, 6, 6, 0
Detailed route time (eight threads, shared)        2 h 3 min
Setup WNS and TNS, func, capture (ps, ns)          -71.1, -14.88
Setup WNS shift (ps)                               +374.2
Hold WNS (ps)                                      -3.9
=================================================  ===================

The worst setup paths run from req_ready through a BUFx24 with 108 loads
into the request output state (u_request/u_out_state), whose registers
also sit 21 ps before the mean clock arrival. The hold miss is the
staging macro's test write enable. Both are the ECO rounds' work, which
took the previous build from -39.2 ps to +0.2 ps.

rtl check
=========

The sign-off rtl check on the placed database of this run (a copy of the
configuration naming 3_place.odb, --only rtl) passed 7 of 7 items in
1,192 s, with 15 of 39,942 compare points resting on 20,000 random cycles.
On part-eco-1 the same check had failed on 82 registers.

Failure
=======

The flow's final report stopped on the power grid's connectivity.

::

   [WARNING PSM-0038] Unconnected shape on net VSS at (99.600um, 180.928um) - (99.720um, 181.017um), layer: M5.
   [ERROR PSM-0069] Check connectivity failed on VSS.

pin_strap_cut.tcl cuts M5 straps over a macro's pin column and keeps the
pieces below and above the macro. Above the pending-element table, which
stands at the north edge, that left a stub of 0.09 um that meets no via.
From commit e87312d pieces shorter than a micron are removed as well.
Since the cut is the global route stage's hook, the partition is routed
again from global routing, and the ECO rounds, views and sign-off of this
build follow from that.

Unchecked
=========

No ECO round, GDS, view or sign-off run was made on this build.
