.. ----------------------------------------------------------------------------
.. top_route1.rst : top placed and clocked on the new partition outline
.. ----------------------------------------------------------------------------

========================
Top Route, Run 1
========================

.. sectnum::
   :suffix: .

Run
===

The partition of commit fcdf73b came out 1.6 um taller, which moves the
top's die, so the top of commit 2ce3d95 was placed again from its
floorplan, against partition views written from the tree database of
partition run 1 (part_route1.rst). It went through make's route target at
six threads. Every memory macro now stands on the 0.432 um grid. The
placement was reported in every mode with flow/scripts/report_modes.tcl
and the tree database with a path listing grouped by start and end point.

Results
=======

The figures are given in the following table. Slack is from placement
parasitics, SS with OCV for setup and FF for hold, with ideal clocks at
placement.

==========================================  ==============================
Figure                                      top-place-8, top-cts-2 (2ce3d95)
==========================================  ==============================
Die                                         589.0 x 294.8 um
Gap between partitions, band height         11.69 um, 107.5 um
Synthesized cells, placed cells             35,080, 41,052
Placed setup WNS func, capture, bist        -1.9 ps (TNS -3.7 ps)
Placed setup WNS shift                      +156.0 ps
Placed hold WNS                             +0.1 ps
Gate copies                                 35 of 44 gates into 767 copies
Hold buffers (10 ps margin)                 1,042
Latest register latency, partition pins     571.4 ps, 153.5 ps
Setup WNS after the tree's repair           -109.6 ps
Hold WNS after the tree's repair            -137.2 ps
Global route                                0 overflow, 1,915,488 um
==========================================  ==============================

The worst groups after the tree are listed in the following table.

===========================================================  =========  ===========
Start and end                                                Endpoints  Worst (ps)
===========================================================  =========  ===========
Setup: opi_valid to the intake's main and skid gates (ENA)   18         -109.6
Setup: descriptor cache read data to its collar              9          -84.4
Setup: l1r_tag to the return data gates (ENA)                34         -80.7
Setup: l1r_data to the return registers (D)                  253        -64.7
Hold: scan steps between top segments (SI)                   2          -137.2
Hold: return fill register to the descriptor cache wd_in     72         -79.8
Hold: BIST engine to the descriptor cache wd_in and ce_in    14         -72.0
Hold: opi_data to the intake registers (D)                   9          -55.2
===========================================================  =========  ===========

Diagnosis
=========

Placement meets its target in every mode. After the tree the top misses
as in top_cts1.rst: inputs that reach clock gate enables (opi_valid,
l1r_tag, l1r_valid) and the descriptor cache's BIST collar, which compares
the macro's read data in the cycle it arrives. Both need RTL changes of the
kind made in the partition (review finding L5) and a registered compare in
the collar. Commit 65a388f makes the first of them after this run
(review finding L6). The collar is unchanged.

Hold misses at the descriptor cache's data inputs are those of the macro's
own hold requirement (about 50 ps at every corner), on paths from nearby
registers, and repair did not reach them. The scan steps that miss hold
join segments across the die.

Unchecked
=========

Detailed routing was stopped in its first iteration (18,098 violations at
80%) once the top's RTL changed in commit 65a388f, so no extraction, GDS or
sign-off run exists for this run.
