.. ----------------------------------------------------------------------------
.. part_place5.rst : partition placed with setup repair on global placement
.. ----------------------------------------------------------------------------

=============================
Partition Placement, Run 5
=============================

.. sectnum::
   :suffix: .

Run
===

Run part-place-5 synthesized, floorplanned and placed the partition RTL of
commit 1f9583b (its logic unchanged since commit fcdf73b) with the flow of
commit 771c8ae and one change: setup is repaired on the global placement
(post_resize_repair.tcl, the hook that the top already used), ahead of
legalisation. It ran in the flow variant place2 at four threads, and
report_modes.tcl read every mode on its 3_place.odb. The flow of this
build takes the hook from the following commit on.

Results
=======

The placed figures of this run and of the run before it are given in the
following table, at SS with OCV and uncertainty, from placement parasitics
and ideal clocks.

=========================================  ====================  ====================
Figure                                     part-route-1b         part-place-5
=========================================  ====================  ====================
Setup WNS func, capture, bist (ps)         -55.3                 +0.9
Setup TNS func (ns)                        -12.42                0.0
Setup WNS shift (ps)                       +549.0                +550.3
Hold WNS (ps)                              -6.5                  -5.6
Repair at global placement                 none                  62 resized (37 Vt swaps), 10 buffers, 2 clones
=========================================  ====================  ====================

Diagnosis
=========

Before the repair the worst endpoints were the late-ready registers of
u_beats again (-52.6 ps at u_beats/u_out_state/q[231], 332 endpoints). The
flow's repair after global placement buffers by slew alone, so wb_ready's
tree to 289 flip-flops was left as placement made it. Timing repair on the
global placement brought every endpoint to +0.085 ps with little area.

Unchecked
=========

This run was stopped at placement. The routed partition that the top and
sign-off read is that of run part-route-1b with its ECO rounds, placed
without this hook. Hold is repaired after the tree, as in every run.
