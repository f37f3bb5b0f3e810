.. ----------------------------------------------------------------------------
.. part_route1.rst : partition with registered gate enables, to GDS
.. ----------------------------------------------------------------------------

=============================
Partition Route, Run 1
=============================

.. sectnum::
   :suffix: .

Runs
====

The partition RTL of commit fcdf73b (registered gate enables, the ready
inputs on the late-ready register of each output, review finding L5) went
through make part-final at eight and nine threads, twice. The second run
reached GDS.

The first run (part-place-4 to part-grt-4, commit 11e1b71) had port buffers
at their pins, the register files on a 0.432 um grid in x only, a hold
margin of 10 ps and the trees on the clock port's net. Its detailed routing
stopped in the first iteration on DRT-0255 at the pin columns of staging
macros 0, 1 and 3. The synthesis had grown by 2,600 cells, which made the
outline taller, and the macros' top edge at 152.63 um left every M4 track
0.002 um inside the edge of the macros' 0.024 um pins. The second run
(commit 2ce3d95) puts each register file's corner on the 0.432 um grid in
y too, which runs an M4 track through the middle of every pin, and skips
the repair after global routing, which had taken 25 minutes for 6.7 ps.

Results
=======

The figures of both runs are given in the following table. Placement and
tree figures are from placement parasitics at SS with OCV (setup) and FF
(hold).

=========================================  ====================  ====================
Figure                                     Run 1 (11e1b71)       Run 2 (2ce3d95)
=========================================  ====================  ====================
Synthesized cells                          73,517                73,517
Placed setup WNS func, capture, bist (ps)  -33.3                 -55.3
Placed setup TNS func (ns)                 -7.90                 -12.42
Placed setup WNS shift (ps)                +552.4                +549.0
Placed hold WNS (ps)                       -5.8                  -6.5
Gate copies                                641                   641
Register clock latency at SS (ps)          287 to 395            290 to 396
Hold buffers (10 ps margin)                24                    3,358
Setup WNS after the tree's repair (ps)     -33.5                 -32.0
Hold WNS after the tree's repair (ps)      +4.3                  +10.0
Global route overflow                      0                     0
Setup WNS after global-route repair (ps)   -26.8                 skipped
Detailed route                             DRT-0255, stopped     0 violations        
Routed wire, vias                          --                    507,369 um, 844,111
Detailed route time (nine threads)         --                    92 minutes
=========================================  ====================  ====================

Diagnosis
=========

With the ready inputs on the last multiplexer, the gate enables left the
worst list. The worst endpoints of both runs are the late-ready registers
themselves (wb_ready into u_beats/u_out_state and u_ready_state), because
wb_ready now selects 289 flip-flops and its buffer tree crosses the
partition from the south edge. Port buffers at their pins took the outside
driver's wire off every port path (wb_ready's input net fell from 26.5 to
1.2 fF).

The hold margin of 10 ps over the SDC's 8 ps hold uncertainty left 24 and
3,358 hold buffers, against 14,613 at 20 ps in run part-cts-2, and hold met
its margin after the tree in both runs. Placement of run 2 came out 22 ps
worse than run 1, with only the macros' y position changed (0.134 um
lower); the tree's repair brought both to within 1.5 ps of each other.

Detailed routing of run 2 found a way into every macro pin, with no
DRT-0255 reported. Its violations after each iteration are given in the
following table.

=========  ==========
Iteration  Violations
=========  ==========
0          26,065
1          3,413
2          2,366
3          62
4 and 5    9
6          0
=========  ==========

Fill, extraction (6_final.spef) and the GDS followed, and the routed
database went to the sign-off run recorded in signoff_part1.rst.

Unchecked
=========

Run 1 has no routed database. For run 2 the flow's own final report was
skipped (SKIP_REPORT_METRICS), so its timing is sign-off's alone. Slack
after the tree is from placement parasitics.
