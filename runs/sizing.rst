.. ----------------------------------------------------------------------------
.. sizing.rst : trial synthesis of the partition by slot count
.. ----------------------------------------------------------------------------

======================================
Partition Sizing by Address Slot Count
======================================

.. sectnum::
   :suffix: .

Run
===

The partition RTL of commit aec8af4 was synthesized flat by Yosys with the
Kogge-Stone adder map, ABC mapping for an 892 ps target and the ASAP7 RVT
libraries, once for each slot count in the specification's range. The
macros stood as black boxes. The counts include flip-flops, clock gates and
the buffers that ABC added, but no scan conversion. The results are given in
the following table.

==========  ==========  ===========  ============  ====================
NUM_SLOTS   Cells       Flip-flops   Area (um2)    Against 26,000
==========  ==========  ===========  ============  ====================
2           60,895      11,729       7,712         2.34 times
3           78,416      13,076       not read      3.02 times
4           85,757      14,414       not read      3.30 times
==========  ==========  ===========  ============  ====================

Decision
========

Every value lies far above the estimate of 26,000 cells, so NUM_SLOTS stays
at 2, the value nearest it. One slot would halve the load rate, which the
throughput targets forbid.

The partition is 2.3 times the estimate at two slots. Most of the excess is
storage that the pipeline needs: 11,729 flip-flops, of which the 8-entry
address beat buffer takes 2,048, the store data beats 1,024, the four open
writeback beats and their queue about 1,100, the return and bypass registers
768, the request path about 1,300 and the operation-context FIFO 560. The
conversion logic adds about 1,400 cells a store converter and 1,850 an unpack
unit. Nothing was padded or cut to move the count.

The flow's own synthesis (ORFS with SYNTH_ARGS = -noabc and hierarchy kept)
gave 90,757 cells for an earlier working-tree RTL and 69,727 for the RTL of
about 06:37 UTC, because Yosys maps without ABC into smaller cells. The
outline is sized from that netlist, not from this table.
