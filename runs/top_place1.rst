.. ----------------------------------------------------------------------------
.. top_place1.rst : first top placement and band trial
.. ----------------------------------------------------------------------------

===================================
Top Placement and Band Trial, Run 1
===================================

.. sectnum::
   :suffix: .

Run
===

The top went through the project's flow to detailed placement with the
partitions as blocks, by the LEF and Liberty views written from the
partition's placement (run 1 of the partition), on the working-tree RTL of
about 05:30 UTC. Global placement was wirelength-driven, because timing-driven
rebuffering stopped with RSZ-2008 and the routability estimate did not
settle. The band trial of review finding R8 then routed the placed top
globally with the partitions as blockages and the pins in the shader core's
order.

Results
=======

The figures are given in the following table.

=============================  ==================================
Figure                         Value
=============================  ==================================
Die (um)                       612.9 x 306.72 (2:1)
Partition gaps (um)            11.97
Band height (um)               110.4
Setup WNS func, capture, bist  -908.5 ps
Setup WNS shift                -251.9 ps
Hold WNS                       +0.4 ps
Nets across the middle         2,085
Global route overflow          0 on every layer
Worst layer use                M2 26.9%, M4 26.3%, M6 23.1%
=============================  ==================================

The router's congestion report is in excerpts/top_trial_route.txt and the
slack per mode in excerpts/top_place1_modes.txt. On the global placement,
before legalization, the same trial reported 380 overflow (M2 172, M3 204),
all over the partition outlines where cells had not been legalized yet.

Diagnosis
=========

Two causes set the worst slack. The intake's skid flag selects the whole
322-bit port multiplexer, and repair buffered its net as one chain of about
30 buffers (1,736 ps arrival). The partitions' scan outputs are driven by
their falling-edge lockup latches and went straight to the top's scan output
pins on the east edge, which the at-speed port budget of 40% of the core
period cannot carry across the die.

Fix
===

The intake's select registers are replicated per field group, the writeback
ready to each partition is registered behind a skid entry, and the top's scan
outputs are tied low in the RTL until the top chains are stitched, with the
top segment last in each chain so that a top flip-flop near the east edge
drives every scan output. The band holds the crossing count with room to
spare, so its height stays at the plan's value and above the 75 um floor.

Unchecked
=========

No clock tree or detailed routing was run. The partition views came from a
placement, not a routed block, so the top's slack is an estimate.
