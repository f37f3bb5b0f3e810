.. ----------------------------------------------------------------------------
.. part_place2.rst : partition placement after the timing fixes
.. ----------------------------------------------------------------------------

=============================
Partition Placement, Run 2
=============================

.. sectnum::
   :suffix: .

Run
===

The partition RTL of commit c7aac47 went through the project's flow to
detailed placement at eight threads (make part-place part-modes), in 22
minutes 44 seconds. Slack is from ideal clocks and placement parasitics at
SS, with the register files by their typical-only view and 10% derates on
them.

Results
=======

The figures before and after the fixes recorded in run 1 are given in the
following table.

=============================  ===================  ===================
Figure                         Run 1 (05:00 RTL)    Run 2 (c7aac47)
=============================  ===================  ===================
Synthesized cells              90,757               71,373
Scan flip-flops                10,748               12,762
Die (um)                       133.0 x 191.8        125.7 x 181.2
Setup WNS func (ps)            -444.7               -9.3
Setup TNS func (ps)            -458,636             -9.3
Setup WNS capture, bist (ps)   -444.7               -9.3
Setup WNS shift (ps)           +500.1               +500.3
Hold WNS (ps)                  -5.9                 -5.8
Scan chains                    8 of 1343 to 1344    8 of 1595 to 1596
=============================  ===================  ===================

The tool's lines are in excerpts/part_place2_modes.txt and the placed
layout is pictures/lsu_part_place2.png.

Diagnosis
=========

One endpoint misses, by 9.3 ps: a staging write enable in extract into the
row register of the merge stage. It lies within the 45 ps that the first
placement may miss. The store conversions, the multiplier, the macro read
issue and the late ready inputs, which failed in run 1, all meet timing.
The partition's scan outputs no longer fail, since at speed they keep 10% of
the period outside the partition, their only load being the scan input of
the top segment.

Unchecked
=========

Hold is read before the clock tree. No clock tree, routing or extraction
was run.
