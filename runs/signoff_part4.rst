.. ----------------------------------------------------------------------------
.. signoff_part4.rst : partition sign-off run 4, the rebuilt partition
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 4
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml --record -j 6 read the final database of
run part-route-3 (base variant, before any ECO round) in all four modes,
started at commit 5923013. It ran for about 80 minutes to its verdict,
SIGNOFF FAIL, and rewrote the partition's rows of runs/signoff.csv. The
check lines are in runs/excerpts/signoff_part4.txt.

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
lvs          PASS     metal and vias traced to the cells' pins (no LVS deck in the kit)
macros       PASS
crossings    PASS     8 of 8 items
parasitics   PASS     87.7 pF of wire
corners      PASS     17 of 17 items
coverage     PASS     lines 99.78%, branches 99.81% (537 of 538)
bench        PASS     14 of 14 runs; load latency 10 cycles, 32-bit waves 4.04 cycles
routing      PASS     508,561 um of wire
rtl          FAIL     only the stale pending row lsu_part:rtl; the proof passes, 15 of 39,942 compare points on 20,000 random cycles
power        PASS     20.7 mW (store window)
gatesim      PASS     22 of 22 items
drc          PASS     on 50 of the die's 247 windows
ir           PASS     0.353% (VDD) and 0.333% (VSS) against 0.8%, at a clock leaf buffer
exceptions   PASS     3 of 3 items
constrained  PASS
sdc          PASS     42 of 42 items
mutants      PASS     30 of 30, and 17 of 20 in control logic
slack        OPEN     setup -80.6 ps at SS in func, capture and bist (636 of 26,618 endpoints); output setup -34.0 ps (28 of 680); hold +0.7 ps
clocks       OPEN     port skew 53.2 ps against 44.6 ps at 179 of 1,439 port registers
electrical   OPEN     slew 0.487 ns against 0.32 ns at 191 pins (SS)
===========  =======  ==============================================================

What failed
===========

Setup. The worst path leaves the intake's read pointer bit 0, an SDFHx1
whose output slews 213.5 ps into an INVx13 with 85 loads and two placement
buffers with 60 and 52 loads, and ends in the address generator's first
stage (u_addrgen/s1_value). The same buffers (u_intake/place9478 and
place9480) carry the worst slews of the electrical check. The output
misses end at wb_data from the beat output state.

Clocks. The port skew limit is 5% of the period around the registers' mean
arrival. The tree stage pads early port-register leaves
(port_clock_balance.tcl), and none is early; the 179 over the limit are
late ones, such as u_request/u_out_state at 367.2 ps against a mean of
314.1 ps, which padding cannot move. Clock-pin slew, which failed sign-off
run 2 at 77.2 ps, passes with the ICGx4 gate copies.

Electrical. The flow's repair_design found 5 slew violations in the ECO
round, against the 191 pins over 0.32 ns here. Neither the partition's
constraints nor its flow settings name a maximum transition, so the
flow repairs to the Liberty limits rather than the sign-off's 0.32 ns
(read from the constraints and the repair's count; not traced further).
A set_max_transition in the partition's constraints is the next change.

rtl. The check's proof passes; its one failing item is the pending row
that stood for the previous build's 82 differing registers, which is
removed.

ECO round
=========

make part-eco-final ran beside the sign-off on the same database. Its
repair on the extraction, before the incremental route, took setup from
-80.6 ps to -6.3 ps (221 resized, 8 slew buffers, 156 hold buffers, hold
+10.0 ps). Its detailed route had 2,480 violations after the first
iteration and was still running when this build was stopped, so it has
no final database or sign-off run.
