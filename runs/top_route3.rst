.. ----------------------------------------------------------------------------
.. top_route3.rst : top with the L1 return input stage
.. ----------------------------------------------------------------------------

=============================
Top Route, Run 3
=============================

.. sectnum::
   :suffix: .

Runs
====

The top RTL of commit aee2800 adds an input stage beside the L1 return
pins (review finding L9) and the two-stage BIST compare in the store
buffer's collars (L8). It went from synthesis through the clock tree twice
at six threads, against the partition views of run part-eco-2, copied
aside, since the partition was being rebuilt in the same hours. The first build (top-route-3a, flow of commit 3d00bc6)
showed three faults of the flow at the tree, which commits 614c298 to
2dce1ad fixed. The second build (top-route-3b, commit 2dce1ad) went on to
global routing with resistance-aware layer assignment.

Findings of the first build
===========================

The following figures are from report_modes.tcl on the database after the
tree, with placement parasitics.

=====================================  ==============  ==============
Figure (ps)                            top-route-3a    top-route-3b
=====================================  ==============  ==============
Setup WNS func, capture, bist          -180.5          -213.9
Setup TNS func (ns)                    -10.16          -2.90
Hold WNS func, capture, bist           -0.1            +0.2
Setup WNS shift                        -311.1          +155.6
Hold WNS shift                         -205.5          -64.1
Hold TNS shift (ns)                    -23.99          -0.45
=====================================  ==============  ==============

The 3a figures were taken after the report sessions were corrected (the
first read of 3a gave hold -91.1 ps at the descriptor cache, because the
report sessions estimated clock wires with the platform's 51 ohm/um while
the flow's stages use M5's resistance from the tree on; commit fe69d09).

Scan enable. Repair buffers scan_en's branch of 11,365 loads as one chain
along its Steiner tree. In 3a that chain had 60 buffers and 5.4 ns, and
the partitions' scan_en pins at its end missed shift setup by 311.1 ps.
scan_enable_tree.tcl now removes the buffers that global placement put on
that net and splits its loads into a grid of 8 by 4 regions, each with a
BUFx12f at its loads' centre. In a shift-mode session on 3a's global
placement the partition pins then arrived at 4.98 ns instead of 9.41 ns.

Shift hold across clocks. In shift one tester clock drives all three
clock pins, so crossings from the fabric and TAP domains are timed as
synchronous. Their trees were 200 to 250 ps shorter than the core
clock's, and 430 endpoints (snapshot, invalidation and counter
synchronizers, descriptor base and valid registers, the BIST scheduler)
missed hold by up to 205.5 ps at FF. clock_root_delay.tcl puts buffers at
the roots of clk_fabric and tck after the tree until their mean register
arrival meets clk_core's. In 3b that took 10 and 5 buffers, and the worst
shift hold is -64.1 ps, on TAP control bits into the BIST scheduler.

Scan outputs. The top's scan outputs now leave through an AND gate with
scan_en in place of the port buffer, so they stay low outside shift.

Paths after the tree
====================

The L1 return paths that missed by 82.5 ps in run top-route-2 no longer
appear. The worst functional endpoints of 3b are the following.

========================================================  ==========  =========
Path group                                                Endpoints   WNS (ps)
========================================================  ==========  =========
u_part*/scan_out to top scan inputs (SI)                  25          -213.9
u_part0/wb_valid to the writeback merge's gate enables    9           -46.3
BIST active to the descriptor cache's write data          5           -45.0
u_arb/req_ready to the held-request gate enables          12          -26.7
opi_valid to the intake's beat registers                  53          -8.2
========================================================  ==========  =========

The partition scan outputs come from the views of run part-eco-2, whose
scan port buffers stood beside the logic, 643.5 ps from the partition's
clock pin to scan_out[0] at SS. The rebuilt partition places them at the
pins.

Netlist simulations
===================

make xcheck-netlist ran on netlists written by write_verilog from the
placed databases of 3b and of run part-route-2 (213 s): XCHECK PASS. The
placed top of run netsim-1 had failed on scan_out[31:8], whose segments
end in top flip-flops without reset. With the scan_en gates every scan
output is low after reset.

make bist-netlist ran on the same two netlists (20 min 55 s with the
Verilator build): the two-state comparison passed (527,868 outputs, none
differ), and the clean, fault and spread runs of the BIST passed on every
one of the 25 macros, the injected faults reported at their addresses
(BIST NETLIST PASS). This covers the store
buffer's two-stage compare and the return input stage at gate level.

Global routing
==============

Global routing of 3b, with resistance-aware layer assignment and the worst
tenth of the nets by slack routed first, ended with no overflow after 58.5
minutes, 19.5 minutes longer than run top-route-2's and with extra
iterations to clear overflow. The following table compares the two.

=====================================  ==============  ==============
Figure                                 top-route-2     top-route-3b
=====================================  ==============  ==============
Wire length (um)                       1,905,401       1,755,639
M2 and M3 use                          30.8%, 27.6%    28.4%, 23.2%
M5 use                                 22.1%           16.0%
M7 use                                 7.1%            9.3%
Overflow                               0               0
=====================================  ==============  ==============

On the routes' parasitics, after repair_design (1,000 buffers), setup
stood at -141.2 ps over 125 endpoints in the flow's own mode, against
-366.5 ps over 3,446 endpoints in run top-route-2. The worst endpoints are
again the partition scan outputs into top scan inputs.

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -141.197 |    -4089.3 |    -2258.1 |    125 | u_ret/g_part\[0\].data_q\[2\]$_DFF_P_/SI

Unchecked
=========

repair_timing on the routes' parasitics was still running when these
records were written, so there is no globally routed database of 3b and
no slack by mode on it. Detailed routing, the
GDS and the top's sign-off did not run. The remaining shift hold misses
(TAP control into the BIST scheduler) are not repaired by the flow, whose
own mode treats those crossings as asynchronous.
