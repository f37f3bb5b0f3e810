.. ----------------------------------------------------------------------------
.. signoff_part5.rst : partition sign-off run 5, the first ECO round
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 5
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml --record -j 4 read the final database of
run part-eco-5 (flow variant eco: part-route-3 with clock gates lifted,
repaired on its extraction and routed again; runs/part_eco5.rst) in all
four modes, with the configuration of the commit that adds this record. It
ran for 97 minutes beside the top's detailed route, to its verdict,
SIGNOFF FAIL, and rewrote the partition's rows of runs/signoff.csv. The
check lines are in runs/excerpts/signoff_part5.txt.

Results
=======

===========  =======  ==============================================================
Check        Result   Figure or first item
===========  =======  ==============================================================
lock         PASS
placement    PASS
design       PASS     14 of 14 items
size         PASS     74,529 synthesized cells
structure    PASS     7 of 7 items
grid         PASS
equiv        PASS     final netlist against the synthesized one
lvs          PASS     7 of 7 items
macros       PASS
crossings    PASS     8 of 8 items
parasitics   PASS     87.8 pF of wire
corners      PASS     17 of 17 items
coverage     PASS     lines 99.78%, branches 99.81%
bench        PASS     14 of 14 runs; load latency 10 cycles, 32-bit waves 4.04 cycles
routing      PASS     509,166 um of wire, no router violation
rtl          PASS     7 of 7 items
power        PASS     20.7 mW (store window)
gatesim      PASS     22 of 22 items
drc          PASS     3 of 3 items
ir           PASS     0.353% of the supply (2.47 mV)
exceptions   PASS     3 of 3 items
constrained  PASS     33 of 33 items
sdc          PASS     42 of 42 items
mutants      PASS     100% of 30, 85% of 20 in control logic
clocks       FAIL     every clock item passes (port skew included); the pending row
                      lsu_part:clocks has nothing left to cover, so it is removed
slack        OPEN     setup -96.5 ps at SS in func, capture and bist (333 of 26,618
                      endpoints); output setup -12.6 ps (2 of 680); hold +6.7 ps (FF)
electrical   OPEN     slew 0.366 ns against 0.32 ns at 40 pins (SS), 72 at FF
===========  =======  ==============================================================

What changed against run 4
==========================

Port skew, open in run 4 at 53.2 ps against 44.6 ps on 179 registers
behind the request unit's output clock gate, passes: the ECO round moved
the 24 gate copies one buffer up the tree. The intake read pointer's slew
(0.487 ns in run 4) and its setup misses are gone with the round's
repair_design on the extraction.

Setup at SS moved from -80.6 ps to -96.5 ps, at other endpoints. Of the
333 endpoints that miss, 193 are the request unit's output and ready
registers from req_ready and 102 the beat unit's from wb_ready (to
-21.1 ps); the rest, to -34.3 ps, end in u_pack's gather data and the
address generator's second stage. The req_ready paths run through a
long-wire buffer that the round's repair_design added
(u_request/u_out_state/wire15928, BUFx16f to 108 AO21 gates): with no
extraction of the new net, the round read it as wire-free and the path as
+1.8 ps; routed, its far loads slew 0.366 ns, the same pins that fail the
electrical check, and each AO21 takes 190 ps. The others begin at nets
that the round rebuffered or cloned (runs/part_eco5.rst).

Hold is +6.7 ps at FF after the round's 156 hold buffers.
