.. ----------------------------------------------------------------------------
.. part_route3.rst : partition rebuilt from committed files
.. ----------------------------------------------------------------------------

=============================
Partition Route, Run 3
=============================

.. sectnum::
   :suffix: .

Run
===

The machine that held the builds of runs part-route-2 and top-route-4 was
replaced, and every result was lost. Run part-route-3 rebuilt the
partition from the committed files with make part-final at ten threads,
from synthesis to GDS, in 2 h 47 min (09:36 to 12:23). The RTL is that of
the freeze (commit 68e01e0; the partition's sources are unchanged since
7c496a6). The flow is that of commit 869e6a4: the make was stopped once
placement was written and started again so that the tree stage read the
new port-register clock balance, which commit 869e6a4 then recorded with
the same content.

Stages
======

=================================================  ==========================
Figure                                             part-route-3
=================================================  ==========================
Cells after synthesis                              74,534 (10,731 um2)
Outline                                            127.333 x 183.550 um, 53% utilization
Pins                                               1,371 on the south edge
Scan cells, chains                                 12,762 in 8 chains of 1,595 to 1,596
Port buffers at their pins                         1,207
Design area after placement                        11,249 um2 (51%)
Clock gates copied                                 46 of 56 into 641 copies of at most 12 sinks
Port-register leaves padded                        173 buffers in 5 rounds, none still early
Setup and hold after the tree (flow's mode, ps)    -18.4, +10.0 (1,609 hold buffers)
Design area after the tree                         12,405 um2 (56%)
Global route                                       0 overflow, 646,992 um, 85 s
Detailed route, violations by iteration            27,574, 3,644, 2,586, 108, 0
Detailed route time (ten threads)                  1 h 40 min
=================================================  ==========================

Global routing used M2 42.6%, M3 51.7%, M4 16.3%, M5 24.0% and M6 1.8%.

Final database
==============

report_modes.tcl on the final database with its extraction (make
part-modes-final):

=========  ==============  ============  ==========
Mode       Setup WNS (ps)  TNS (ns)      Hold (ps)
=========  ==============  ============  ==========
func       -80.6           -8.39         +0.5
capture    -80.6           -8.39         +0.5
bist       -80.6           -8.39         +0.5
shift      +368.9          0.0           +0.5
=========  ==============  ============  ==========

The worst path runs from the intake's read pointer bit 0, an SDFHx1 whose
output slews 213.5 ps into an INVx13 with 85 loads and a BUFx6f with 60,
into the address generator's first-stage value registers; its capture
clock arrives 47 ps before its launch clock. Run part-route-2 had read
-71.1 ps on req_ready's output-state registers.

Clock arrival at every sink (make part-clock, clock_latency.tcl on the
final database with its extraction):

=====================  =========  =========  =========  =========
Sinks                  Corner     Least      Mean       Greatest
=====================  =========  =========  =========  =========
12,774 registers       SS         283.6      336.4      397.7
12,774 registers       FF         140.8      169.0      201.3
10 macro clock pins    SS         342.8      359.3      393.3
10 macro clock pins    FF         170.4      179.9      196.7
=====================  =========  =========  =========  =========

The insertion delay of 336.4 and 169.0 ps is now the top's
PART_CLOCK_INSERTION (commit f8fe026); the top of run top-route-5 was
built with part-route-2's 325.4 and 163.6 ps.

make part-scan-trace on the final database: SCAN TRACE PASS, 8 chains of
1,595 to 1,596 flip-flops, one lockup latch each.

Project scripts on the final database (make scan-shift-lsu_part,
scan-balance-lsu_part, slvt-share-lsu_part): SCAN SHIFT PASS on all 8
chains of the final netlist, SCAN BALANCE PASS (mean 1,595.2, 0.047% at
most from it), SLVT SHARE PASS (19.0%). make power-part for the store and
the BIST group 1 windows, then make ir-budget-part: 20.7 mW and 0.353%,
34.8 mW and 0.767%, restated 0.492% and 0.947% of the partition's 1.0%
share, IR BUDGET PASS.

Sign-off and ECO
================

Sign-off run 4 on this database (runs/signoff_part4.rst): SIGNOFF FAIL,
23 checks pass; slack, clocks and electrical open, and rtl fails only on
its stale pending row. The ECO round (make part-eco-final) repaired
setup to -6.3 ps on the extraction; its incremental route did not end
before this build was stopped. The excerpt runs/excerpts/part_route3_modes.txt
holds the mode figures and the ECO round's.
