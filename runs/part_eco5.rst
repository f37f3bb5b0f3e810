.. ----------------------------------------------------------------------------
.. part_eco5.rst : ECO round with every net routed again, on part-route-3
.. ----------------------------------------------------------------------------

==============================
Partition ECO, Run 5
==============================

.. sectnum::
   :suffix: .

Run
===

Run part-eco-5 took the routed partition of run part-route-3 (commit
869e6a4, base variant, 6_1_fill.odb with its extraction 6_final.spef)
through the ECO round (make part-eco-final at 14 threads, flow variant
eco, eco_route.tcl and flow.mk of the commit that adds this record). It
repeats run part-eco-4 (runs/part_eco4.rst) with two changes:

* every signal net is routed again from its global route
  (ECO_REROUTE_ALL=1), since the incremental route of part-eco-4 stopped
  three times on flip-flop pins without an access point (DRT-1231) that
  the round had not touched;
* repair_timing works to a setup margin of 5 ps (SETUP_SLACK_MARGIN=5),
  for the slack that a new route moves.

Sign-off run 5 then read the result (runs/signoff_part5.rst).

Results
=======

===================================================  ===========================
Figure                                               part-eco-5
===================================================  ===========================
Setup and hold WNS before (ps, OpenROAD)             -80.6, +0.5
Clock gates moved up (clock_gate_lift.tcl)           24, 40.1 to 42.1 ps earlier
repair_design                                        8 buffers in 5 nets
repair_timing, setup                                 349 resized (248 Vt swaps),
                                                     21 clones, 1 buffer, 42 pin
                                                     swaps
repair_timing, hold (10 ps margin)                   156 hold buffers
Setup and hold WNS after repair (ps, OpenROAD)       +1.8, +10.0
Cells added, resized or moved                        473
Signal nets routed again                             78,722 (all)
Router violations by iteration                       27,603, 3,797, 2,665, 75,
                                                     8, 8, 0
Detailed route                                       55 minutes, 29.3 GB peak
Wire                                                 509,165 um, 856,271 vias
Repair, from the start                               about 10 minutes
===================================================  ===========================

The detailed route ended clean, so the round wrote its database, and the
flow's final report and GDS ran on it (6 minutes). Routing every net again
took 55 minutes at 14 threads, against 1 hour 40 minutes for the first
route of part-route-3 at eight.

The slack after repair is OpenROAD's reading on the extraction of
part-route-3. A net that the repair adds has no extraction and counts as
wire-free, so the reading is optimistic wherever the repair added or
rebuffered a net; sign-off run 5 measured by how much.

Finding
=======

Sign-off run 5 found setup 96.5 ps short at SS on 193 registers of the
request unit's output and ready state, all from req_ready, and slew up to
0.366 ns (limit 0.32 ns) at 40 pins. Both come from one net: repair_design
put a long-wire buffer (u_request/u_out_state/wire15928, BUFx16f) on
req_ready's fan-out, and its new output net to 108 AO21 gates had no
extraction in the round, so the round read it as mended. Routed, its far
loads slew 0.366 ns, and each AO21 then takes 190 ps. The lifted clock
gates also clock those registers about 40 ps earlier than before, which
the ready paths' budget had not had to carry. Registers of nets that
repair_timing rebuffered or cloned (u_pack's done flags, the address
generator's stride) missed by up to 34 ps for the same reason.

A placement estimate for the new nets alone is not to be had in one
session: estimate_parasitics ahead of read_spef stops repair_design with
EST-0104 (inconsistent parasitics state). Global-route estimates on the
routed database read that net at 0.308 ns and the worst setup at -65.3 ps
against sign-off's -96.5 ps, so they are optimistic too. The second round
(part-eco2, flow.mk) therefore works on this round's extraction, repairs
slew to 70% of the limit, and mends setup only by moves that keep every
net (sizing and Vt swaps; no buffering, cloning, pin swaps or buffer
removal).
