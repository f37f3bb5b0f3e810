.. ----------------------------------------------------------------------------
.. signoff_part7.rst : partition sign-off run 7, the threshold-voltage round
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 7
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml --record -j 2 read the final database
of run part-vt-1 (flow variant vt: 33 threshold-voltage swaps on
part-eco-6; runs/part_vt1.rst) in all four modes, with the configuration
of the commit that adds this record. It ran at two jobs beside the top's
detailed route, from 01:57 to 05:02, to its verdict, SIGNOFF OPEN: 26
checks pass and slack alone stays open. It rewrote the partition's rows
of runs/signoff.csv. The check lines are in
runs/excerpts/signoff_part7.txt.

A first run on the round's trial database (one session, wires of 121
nets lost; runs/part_vt1.rst) found the 121 open nets in its lvs check
and was stopped; this run read the two-session round's database.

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
parasitics   PASS     87.7 pF of wire
corners      PASS     17 of 17 items
coverage     PASS     lines 99.78%, branches 99.81%
bench        PASS     14 of 14 runs; load latency 10 cycles, 32-bit waves 4.04 cycles
routing      PASS     509,271 um of wire, no router violation
rtl          PASS     7 of 7 items
power        PASS     20.7 mW (store window)
gatesim      PASS     22 of 22 items
drc          PASS     3 of 3 items
ir           PASS     0.353% of the supply (2.47 mV)
exceptions   PASS     3 of 3 items
constrained  PASS     33 of 33 items
sdc          PASS     42 of 42 items
clocks       PASS     20 of 20 items; clock slew 48.6 ps
mutants      PASS     100% of 30, 85% of 20 in control logic
electrical   PASS     25 of 25 items
slack        OPEN     setup -51.2 ps at SS in func, capture and bist (181 of 26,618
                      endpoints), +3.4 ps at TT, +24.4 ps at FF; output setup
                      met; shift met; hold +8.4 ps (FF), +15.6 ps (SS)
===========  =======  ==============================================================

What changed against run 6
==========================

The 33 swaps took setup at SS from -74.6 ps to -51.2 ps and from 246 to
181 failing endpoints, and setup at TT from -9.7 ps to +3.4 ps; output
setup (-1.1 ps at wb_data[120]) now passes. The electrical check passes
with no pending row. Hold is unchanged at +8.4 ps (FF). The round's own
reading was -51.6 ps (OpenROAD, same extraction).

The misses left are the fan-outs of req_ready (worst, to
u_request/u_out_state/q[1], every cell on the path SLVT already) and
wb_ready to their units' output and ready registers, within the
partition's 35% of the period; the request unit's registers are clocked
about 35 ps before the register that the port budget counts from, since
the first round lifted their gates. Pin swaps on the same paths read
-14.3 ps in OpenROAD but change which wire reaches which pin, so they
wait for a round that routes again.
