.. ----------------------------------------------------------------------------
.. views1.rst : first make views run, on make-signoff-2's databases
.. ----------------------------------------------------------------------------

=====================
Views, Run 1
=====================

.. sectnum::
   :suffix: .

Run
===

make views (flow/views.mk, the commit that added it) on the final
databases and sign-off folders of make-signoff-2 (commit 933399c), with
VIEWS_FLOW and VIEWS_SIGNOFF pointed at that run's build folder and
VIEWS_RUN=make-signoff-2, at 3 threads. It took 7 min 02 s, with a peak of
1.95 GB in one top OpenROAD session, and every read-back step passed.

Results
=======

The partition's regenerated LEF and Liberty files are byte-identical to
the ones the top was built and signed off with, which the manifest step
checks at every run. The top's LEF and Liberty are written by
top_abstract.tcl, which takes the clock ports out of the SDC's
set_driving_cell while it reads the SDC and fails if write_sdc still shows
a driver on a clock port (a copy without that step failed on clk_core,
clk_fabric and tck). Both LEFs and all six Liberty files read without an
error or warning, and each Liberty file has the LEF's 1,373 pins. Each
GDS's top cell has its LEF's size, and every LEF pin shape is covered on
its layer and labelled (partition 1,438 shapes, top 1,588).

Each model was timed against sign-off's own slack at the worst port of
each interface in func mode, as the following table gives (model slack
less sign-off slack, in ps).

================  ==================  ===================
Level, corner     Setup difference    Hold difference
================  ==================  ===================
lsu_part SS       -0.2 to +18.5       +33 to +59
lsu_part TT       -3.7 to +19.1       +23 to +43
lsu_part FF       -4.3 to +18.5       +15 to +34
lsu_top SS        +11.3 to +51.8      +47 to +232
lsu_top TT        +12.7 to +41.8      +34 to +164
lsu_top FF        +10.7 to +36.4      +27 to +127
================  ==================  ===================

The read-back judges setup against a 60 ps bound and does not judge hold.
The models are optimistic because write_timing_model ignores
set_timing_derate (the model came out identical with derates of 1.05,
none and 2.0), and each arc holds the delay of its longest path
(opi_ready's hold reads 454 ps through the model against 222 ps in
sign-off).

Four damaged copies (make views-readback-cases) each failed with their
expected message: a LEF cut in half, a Liberty file cut in half, a top
slow Liberty with 1,454 delay tables 100 ps later (failing at 4 outputs),
and a partition GDS without one pin's shapes.

Views against flat timing
=========================

On the five worst boundary paths of flat timing at SS (func), the top
timed with the partition's slow Liberty view and flat timing give the
following setup slacks (ps).

==========================================================  ======  =======  ==========
Path                                                        View    Flat     Difference
==========================================================  ======  =======  ==========
u_desc/cmd_valid[0] to u_part0 u_intake/cmd_in_valid        -31.7   -210.4   +178.8
u_desc/cmd_valid[0] to u_part0 u_intake/cmd_ready           -31.7   -207.5   +175.9
u_intake/beat_valid[0] to u_part0 beat_in_valid             +36.8   -85.3    +122.1
u_part0 ready state q[5] to u_wbm head gate copy ENA        -51.5   -51.0    -0.5
u_part0 ready state q[5] to u_wbm head gate ENA             -50.0   -49.6    -0.5
==========================================================  ======  =======  ==========

Paths out of the partition agree. Paths into it do not: place18990, a
BUFx4 driving 81 fF across the band, gives u_part0/cmd_valid a 1.2 ns
transition, which the view's scalar setup constraints do not see, while
flat timing times the partition's input buffer behind it at 604 ps.
At 81 fF that net is about 470 um long, beyond the top's 200 um wire
limit of commit c5540d2, which cuts such nets after placement.

Not done
========

Flat timing ran for this comparison in func mode at the slow corner only.
Hold through the models is not judged, and the SRAM-arc count has no
planted failure of its own. The manifest takes the commit from the
checkout that holds the build folder, which the build itself does not
record.
