.. ----------------------------------------------------------------------------
.. signoff_part6.rst : partition sign-off run 6, the second ECO round
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 6
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml --record -j 14 read the final database
of run part-eco-6 (flow variant eco2: the second ECO round on part-eco-5;
runs/part_eco6.rst) in all four modes, with the configuration of the
commit that adds this record. It ran for 34 minutes to its verdict,
SIGNOFF FAIL, and rewrote the partition's rows of runs/signoff.csv. The
check lines are in runs/excerpts/signoff_part6.txt.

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
electrical   FAIL     every slew, capacitance and fanout item passes; the pending row
                      lsu_part:electrical has nothing left to cover, so it is removed
slack        OPEN     setup -74.6 ps at SS in func, capture and bist (246 of 26,618
                      endpoints), -9.7 ps at TT, +17.2 ps at FF; output setup
                      -1.1 ps (1 of 680); shift met; hold +8.4 ps (FF)
===========  =======  ==============================================================

What changed against run 5
==========================

Slew passes at every pin in every mode and corner, so the electrical
check has nothing left for its pending row, which is removed (the check
fails only on that row). The 108-load net of run 5 is split (a 72-load
BUFx16f now drives the AO21 gates) and the u_pack and address-generator
paths of run 5 were sized.

Setup at SS improved from -96.5 ps to -74.6 ps, and from 333 to 246
failing endpoints. The misses now are:

* req_ready to the request unit's output and ready registers (80
  endpoints, to -74.6 ps). The path has 307 ps of logic and wire from the
  pin, of which 112 ps is the AO21 at the end of the 72-load net. Its
  registers are clocked at 299.7 ps, 34.8 ps before the register that
  the port budget counts from (334.5 ps, the constraints' mean arrival),
  since the first round lifted their gates; that much comes off the
  input budget of 35% of the period.
* wb_ready to the beat unit's output and ready registers (123 endpoints,
  the same shape of fan-out).
* u_pack's p1_slot_valid to its convert and gather registers (32, to
  -30.4 ps) and the intake's read pointer to the address generator (10,
  -60.9 ps), which met after the first round. The second round's
  repair_design added 104 buffers that it read as wire-free; these paths
  were not traced to tell whether they run through them.

Hold is +8.4 ps at FF (a staging macro's write data) and +15.6 ps at SS.

Each round mends what the previous extraction shows and misjudges the
nets that it adds; the rounds converge slowly (-80.6, -96.5, -74.6 ps).
