.. ----------------------------------------------------------------------------
.. bench_mends1.rst : bench cases of five RTL mends, before and after
.. ----------------------------------------------------------------------------

==================================
Bench Mends, Run 1
==================================

.. sectnum::
   :suffix: .

Run
===

Five defects were mended in the RTL, four at the top and one in the
partition's pack stage, and the testbench got a case for each. The cases
were written from the specification and the interface specification,
apart from the mends. Each was run on the RTL of commit 8a26861 (before
the mends) and on the RTL of commit 627f42a (after), with the bench and
constraints of 627f42a, by the sign-off command's design and bench checks::

   signoff run signoff/lsu_top.toml --only design,bench --out OUT

Every case went into an existing run, so the bench still has eleven runs.
The INVAL case stops the resets run only after the fabric reset sweep,
whose failures fill the bench's message limit on the old RTL, so it was
also run on the new RTL with the INVAL mend alone taken back (commit
75d3abf reversed in a scratch tree).

Cases and results
=================

The first failure of each run on the old RTL is quoted in the following
table. On the new RTL every run passes at both levels (top 16 of 16 bench
items, partition 14 of 14).

=============================  ========  ======================================================
Case                           Run       First failure on the old RTL
=============================  ========  ======================================================
BIST start between two beats   bist      BIST with a start after beat 1 of a 20-beat store:
of one operation (after beats            operation not finished 801 cycles after the rest of
1, 4, 10 and 19 of a store,              its train was offered (1 beats taken, opi_ready 0).
beat 3 of a load)                        5 of 5 cases fail
INVAL write during a core      resets    INVAL write (ALL) during a core reset: 222 wait
reset (ALL, an index, after              states, error 0, expected at most 4 and OKAY
a MODE write)
Snapshot while the descriptor  races     descriptor 11 fill answer held by the L1:
unit waits (fill answer held,            SNAPSHOT_BUSY still set after 16 STATUS reads, then
fill request held at the L1              the second MODE write took 167 wait states (168, 192
port, fill across a                      and 170 in the other cases). 8 errors
DESC_BASE write, writeback
port held)
One write per sector (strides  stores    store of format 7 at stride 32 from byte 4096: 64
32, 24, 12, 8, 36, -12, -36,             writes, expected 32. Formats 9 and 10 gave 96 and
0 and 64, formats 7, 9 and               128, the unit-stride 32_32_32 store 28 against 12.
10)                                      9 of 11 cases fail (strides 0 and 64 pass)
Fabric reset against a         resets    descriptor 20 fetched from sector 0000000000a, not
snapshot in flight (reset                from the programmed table, and a load in the reset
stepped against a DESC_BASE              did not use the last snapshot, at core periods of
write, core at and below the             1.666 and 2.5 ns. 60 errors
fabric clock)
=============================  ========  ======================================================

Figures of the mends
====================

The expected write count of a store is computed in the bench as the
number of distinct sectors that each partition's active components touch.
A model of the pack walk (kept outside the repository) chose the number
of open writes: NUM_SLOTS + 1 at one and two slots and NUM_SLOTS + 2 at
three and four are the smallest counts that meet the one-write rule for
every constant lane stride from -260 to 260 bytes, every base offset and
every element size (26,506 of 102,528 such stores miss it at two slots
with two open writes). Random per-lane offsets over 256 bytes needed more
open writes in 898 of 2,000 gathers at two slots, which the specification
now states. Pack alone, mapped to slow-corner cells by Yosys and ABC,
grows from 1,714.6 to 2,240.5 um2, and the partition's flow synthesis
from make-signoff-2's outline of 23,255 um2 to 24,367 um2 at 53%
utilization (section Not checked).

The store stream stays at 35.6 cycles a wave, and every rate figure of
the workload run is unchanged (4, 8 and 16 cycles, latency 10). The
bench's core cycles over all runs rose from 324,788 to 350,739.

Not checked
===========

* The stores case runs at NUM_SLOTS = 2 only, since the bench may not
  override parameters. Scratch copies of the bench ran the pack mend at
  one to four slots, outside the sign-off command.
* At three and four slots the gather run fails on the old and the new
  pack alike ("reads sector out of program order"), and at one slot the
  workload run misses its load rate, which the specification expects. Both
  stand outside these mends and were not investigated.
* The fabric reset sweep does not reproduce the fault at the rated ratio
  (core 0.892 ns, fabric 1.666 ns), where it needs the descriptor unit to
  return to idle in the window. The mend's reasoning for every ratio is in
  the crossing's reason in signoff/lsu_top.toml.
* The INVAL case checks that the write completes and that the unit works
  after the reset. A late invalidation would not show, since the core
  reset clears every valid bit anyway.
* The partition's larger outline misses its die-area goal, and so does
  the top's floorplan, whose width follows the partition's
  (runs/make_signoff3.rst).
