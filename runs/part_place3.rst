.. ----------------------------------------------------------------------------
.. part_place3.rst : partition placement after the writeback and extract changes
.. ----------------------------------------------------------------------------

=============================
Partition Placement, Run 3
=============================

.. sectnum::
   :suffix: .

Run
===

The partition RTL of commit a20b01f (extract and request in a form that
Icarus compiles, a separate return valid for the bypass selects) went
through make part-cts at eight threads, and its detailed placement was
reported in every mode with flow/scripts/report_modes.tcl. Slack is from
ideal clocks and placement parasitics at SS with OCV, with the register
files by their typical-only view and 10% derates on them.

Results
=======

The figures against run 2 are given in the following table.

=============================  ===================  ===================
Figure                         Run 2 (c7aac47)      Run 3 (a20b01f)
=============================  ===================  ===================
Synthesized cells              71,373               70,906
Setup WNS func (ps)            -9.3                 -8.8
Setup TNS func (ps)            -9.3                 -20.3
Setup WNS capture, bist (ps)   -9.3                 -8.8
Setup WNS shift (ps)           +500.3               +549.9
Hold WNS (ps)                  -5.8                 -5.7
SLVT share at synthesis        --                   23.7%
Scan chains                    8 of 1595 to 1596    8 of 1595 to 1596
=============================  ===================  ===================

Diagnosis
=========

All four modes lie within the 45 ps that placement may miss. The separate
return valid took the extract endpoint of run 2 off the worst list. The
worst func paths now run from the sdq_ready input to the pack issue count
(-8.8 ps) and from the request ready state to the context count.

Unchecked
=========

Hold is read before the clock tree, from ideal clocks.
