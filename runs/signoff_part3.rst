.. ----------------------------------------------------------------------------
.. signoff_part3.rst : partition sign-off run 3, after the second ECO round
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 3
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml -j 8 --only parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, structure, equiv and
routing read the partition of run part-eco-2 (flow variant eco2, commit
452c9d2). A second run, --only gatesim, simulated both netlists with the
mended bench. Both are partial runs, so neither gives a verdict, and
neither wrote runs/signoff.csv.

Results
=======

The checks that ended before this build was stopped are given in the
following table.

===========  =======  ==============================================================
Check        Result   Figure or first item
===========  =======  ==============================================================
structure    PASS     test_mode allowed as an unread input
equiv        PASS     final netlist against the synthesized one
parasitics   PASS
corners      PASS
routing      PASS     0 router violations
gatesim      FAIL     every run on the synthesized and the final netlist passes at every seed (22 of 23 items); the 23rd is the pending row lsu_part:gatesim, which had nothing left to hold and is removed
slack        open     setup -110.4 ps (scan_in[0] to a scan input of u_intake), 143 endpoints; hold -19.3 ps at SS and -16.3 ps at FF (cmd_mask[7] to u_intake/cmd_in_word[15]), 42 endpoints at FF
electrical   open     slew 0.428 ns at the new scan port buffers (3 pins over 0.32 ns)
===========  =======  ==============================================================

Diagnosis
=========

The round made setup worse on the scan inputs and hold worse on a few
command inputs, for two reasons of its own. It ran without the platform's
dont-use list, so hold repair used the kit's HB delay cells: one HB4xp67
puts 215 ps at SS on scan_in[0] ahead of its new port buffer (704 such
cells in the netlist, 117 of them from run part-eco-1). And the new port
buffers stand beside the logic, not at the pins, so their nets had no
extraction in the round, and repair_design did not see their slew.
wb_ready's late-ready registers follow at -40 ps.

Fixes
=====

eco_route.tcl sets the dont-use list from commit bbeb5a6 on. A
third round is due with the port buffers placed at their pins (as
port_buffer_place.tcl does in the flow), delay cells put at the last hold
endpoints by insert_buffer, and the padding measured on sign-off's
extraction.
