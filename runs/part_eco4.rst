.. ----------------------------------------------------------------------------
.. part_eco4.rst : ECO round with clock gates lifted on part-route-3
.. ----------------------------------------------------------------------------

==============================
Partition ECO, Run 4
==============================

.. sectnum::
   :suffix: .

Run
===

Run part-eco-4 took the routed partition of run part-route-3 (commit
869e6a4, base variant, 6_1_fill.odb with its extraction 6_final.spef)
through the ECO round (make part-eco at nine and ten threads, flow variant
eco; commits 8cbb21d and 7558a78, the last attempt from the work tree with
the reroute list of the next commit). Sign-off run 4 on
part-route-3 had left three items open (runs/signoff_part4.rst): setup
-80.6 ps, slew over 0.32 ns at 191 pins, and port clock skew 53.2 ps
against 44.6 ps at 179 port registers.

Diagnosis
=========

The late port registers all sit behind the 24 copies of the request unit's
output clock gate (u_request/u_out_gate/u_icg). The tree stage's port
padding (port_clock_balance.tcl) had put a BUFx4 between a leaf buffer and
every load of a leaf that held an early port register, the clock gates on
that leaf included, so the gates' clock pins arrived at 342 to 355 ps, and
their registers one gate delay later, at 377 to 394 ps against a mean of
336.3 ps in OpenROAD's reading.

::

  LEAF u_request/u_out_gate/u_icg_copy24 ICGx4_ASAP7_75t_L fo=11 ... CLK=348.258331 :: 11 late: 394.2 394.2 394.2 ...
  CHAIN ... u_icg_copy18 CLK=347.2 | port_clk_bal_10710989 BUFx4_ASAP7_75t_L fo=11 in=304.3 | clkbuf_leaf_459_clk_core ...

The slew misses stand on the buffer tree of the intake's read pointer
(u_intake/place9474 to place9480, 482 to 491 ps). The flow's repair had
judged them on placement estimates; repair_design on the extraction finds
them.

Fixes
=====

* clock_gate_lift.tcl (new, run inside the ECO round): each clock gate
  that drives a port register more than 30 ps after the mean has its clock
  pin moved to the input net of the buffer that drives it, one level up
  the tree. The nets that lose or gain the pin are routed again.
* port_clock_balance.tcl: the tree stage's padding leaves clock gates on
  the leaf (takes effect at the next partition build; not run yet).
* eco_route.tcl: the nets of every cell within 1 um of a changed cell in
  its row, and of pins named in ECO_REROUTE_PINS, are routed again from
  the start.

Attempts
========

=====  ==========================================  ============================================
Run    Change                                      Outcome
=====  ==========================================  ============================================
4a     lift at 20 ps of the mean                   25 gates moved, one of them (u_beats) only
                                                   21.6 ps late; repair stopped at -15.8 ps on
                                                   that gate's registers; stopped by hand
4b     lift at 30 ps                               24 gates moved; repair -1.3 ps; the router
                                                   stopped in iteration 2 (DRT-1231, no access
                                                   point on u_request/g_data[1].data[129]'s SI)
4c     nets of 1,624 neighbouring cells rerouted   3,786 nets rerouted; iteration 0 11,117
                                                   violations, iteration 1 644; DRT-1231 on the
                                                   same pin in iteration 2
4d     that flip-flop's nets named as well         3,789 nets rerouted; iteration 0 11,115
                                                   violations, iteration 1 647; in iteration 2
                                                   DRT-1231 on another flip-flop's SI
                                                   (u_request/u_out_state/q[244])
=====  ==========================================  ============================================

Each attempt took about 12 minutes to the end of repair and 45 to 50
minutes of detailed routing to the failure; the round writes no database
on a failed route. Rerouting the nets of the cells beside the changed ones
did not clear the first pin, and naming that pin's nets moved the failure
to another flip-flop. A repeat of the round up to the detailed route
(same settings, database kept for further trials) showed that neither
flip-flop is among the 403 changed cells, and that
u_request/g_data[1].data[129] has no changed cell within 3 um along its
own row or the two rows on either side, so the missing access points do
not come from the round's new neighbours. The earlier rounds on
part-route-1b routed 381 and 1,393 nets clean (runs/part_eco1.rst). Two
remedies remain untried: routing every net again from its global route
(the guides kept, about the time of the full detailed route, 1 hour 40
minutes at ten threads), or a fresh pin access for the whole block ahead
of the incremental route.

Results
=======

=================================================  ===================
Figure                                             part-eco-4d
=================================================  ===================
Setup and hold WNS before (ps, OpenROAD)           -80.6, +0.5
Slew violators before (OpenROAD, SS)               pins of 5 nets
Clock gates moved up                               24, 37.4 to 43.1 ps earlier
repair_design                                      8 buffers in 5 nets
repair_timing, setup                               272 resized (208 Vt swaps)
repair_timing, hold (10 ps margin)                 156 hold buffers, 184 endpoints
Setup and hold WNS after repair (ps)               -1.3, +10.0
Cells added, resized or moved                      403
Cells beside them whose nets were rerouted         1,624
Router violations by iteration                     11,115, 647, stopped in iteration 2
=================================================  ===================

The figures after repair are OpenROAD's, from the extraction of run
part-route-3 and, for the changed nets, placement estimates. The lifted
gates' registers were not measured after the move on an extraction.

Unchecked
=========

The round has no routed database, so there is no final report, GDS,
views or sign-off run on it. The partition's final database in the
records stays that of run part-route-3 with sign-off run 4. The tree
stage's new padding rule is not run yet.
