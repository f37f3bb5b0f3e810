.. ----------------------------------------------------------------------------
.. part_eco6.rst : second ECO round, on part-eco-5's extraction
.. ----------------------------------------------------------------------------

==============================
Partition ECO, Run 6
==============================

.. sectnum::
   :suffix: .

Run
===

Run part-eco-6 took the result of run part-eco-5 (flow variant eco,
6_1_fill.odb with its extraction 6_final.spef; runs/part_eco5.rst)
through the second ECO round (make part-eco2-final at 14 threads, flow
variant eco2; eco_route.tcl and flow.mk of commit 420d8fc). Sign-off run
5 had found that the first round read the nets that its repair added as
wire-free (runs/signoff_part5.rst). The second round's settings therefore
keep every net where they can:

* repair_design mends slew to 70% of the limit (SLEW_MARGIN=30), so that
  the nets that it adds have room for their wire;
* repair_timing mends setup by sizing and Vt swaps only
  (ECO_SETUP_ARGS=-skip_buffering, SKIP_GATE_CLONING, SKIP_PIN_SWAP,
  SKIP_BUFFER_REMOVAL), with a 10 ps setup margin; hold repair inserts
  buffers as before;
* every signal net is routed again (ECO_REROUTE_ALL=1).

Results
=======

===================================================  ===========================
Figure                                               part-eco-6
===================================================  ===========================
Setup and hold WNS before (ps, OpenROAD)             -96.3, +6.7
repair_design (slew over 70% of 0.32 ns)             104 buffers in 76 nets
repair_timing, setup                                 216 resized (82 Vt swaps)
repair_timing, hold (10 ps margin)                   27 hold buffers
Setup and hold WNS after repair (ps, OpenROAD)       -20.8, +10.0
Cells added, resized or moved                        333
Signal nets routed again                             78,908 (all)
Router violations by iteration                       27,986, 3,506, 2,615, 78,
                                                     11, 7, 7, 0
Detailed route                                       57 minutes, 30.0 GB peak
Wire                                                 509,271 um, 857,994 vias
===================================================  ===========================

OpenROAD's reading before repair, -96.3 ps, agrees with sign-off run 5's
-96.5 ps on the same database and extraction. Sizing and Vt swaps left
the beat unit's output registers from wb_ready at -20.8 ps: wb_ready
reaches them through a BUFx6f rebuffer with one load (65 ps, from the
flow's repair), a BUFx12f and a BUFx12f that drives 53 AND2 gates, whose
far-end slew makes each AND2 take 87 ps. Such a fan-out wants a buffer
tree, which this round does not build, since its new nets would again be
read as wire-free.

The detailed route ended clean, and the flow's final report and GDS ran
on the result (7 minutes).

Outcome
=======

Sign-off run 6 (runs/signoff_part6.rst) read setup -74.6 ps at SS at 246
endpoints, against -96.5 ps at 333 in run 5, and no slew over the limit.
The round's sizing and its slew margin mended run 5's worst nets. The
intake's read pointer, met after the first round, misses again by
60.9 ps, and u_pack's p1_slot_valid by up to 30.4 ps; the round's
repair_design added 104 buffers that it read as wire-free, and these
paths were not traced to tell whether they run through them. OpenROAD's
-20.8 ps after repair was 54 ps optimistic.
