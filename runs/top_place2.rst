.. ----------------------------------------------------------------------------
.. top_place2.rst : top placement after the first timing fixes
.. ----------------------------------------------------------------------------

===========================
Top Placement, Run 2
===========================

.. sectnum::
   :suffix: .

Run
===

The top RTL of commit e315af9 went through the project's flow to detailed
placement at four threads, with the partitions by the views of partition
placement run 1, and the mode report on the placed database. The settings
and scripts were those of the first run.

Results
=======

The slack before and after the fixes of the first run's record is given in
the following table. Figures are from ideal clocks and placement parasitics
at SS with OCV.

==============================  ===============  ===============
Figure                          Run 1            Run 2
==============================  ===============  ===============
Setup WNS func, bist (ps)       -908.5           -635.6
Setup WNS capture (ps)          -908.5           -635.6
Setup WNS shift (ps)            -251.9           -694.5
Hold WNS (ps)                   +0.4             +1.3
Failing endpoints, func         1,529            610
Top flip-flops                  5,111            9,473
Synthesized cells               20,596           29,837
==============================  ===============  ===============

The tool's summary lines are in excerpts/top_place2_modes.txt.

Diagnosis
=========

The intake select (-908.5 ps), the partitions' scan outputs (-889.7 ps), the
partition reset distribution (-624.2 ps) and the writeback ready round trip
(-357.0 ps) are gone. The worst func path is now the L1 request arbiter's
345-bit multiplexer (-635.6 ps). A rewrite with replicated selects and an
output skid entry reached -302.6 ps in a trial, but made one lane of the
gather run wrong, and its cause was not found, so it was not kept. The
descriptor decode into the four command copies is at -256 ps. Shift became
worse, because scan_en reaches the TAP's falling-edge TDO flip-flop through
about 20 buffers and the replicated registers lengthened that tree. In
capture the reset pins reach the AHB outputs through the test-mode reset
bypass, and 92 ps remain of the 892 ps bound after the 800 ps output budget.
A trial with timing-driven global placement gave -121.7 ps in func, because
the port registers then sit near their pins.

Next
====

The arbiter rewrite is to be brought back with the gather fault found, the
AHB outputs driven from flip-flops, a scan_en buffer tree built by the
flow, and timing-driven global placement turned on at the top.
