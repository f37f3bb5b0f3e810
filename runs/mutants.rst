.. ----------------------------------------------------------------------------
.. mutants.rst : mutant checks and their survivors
.. ----------------------------------------------------------------------------

=========================
Mutant Checks, Runs 1-3
=========================

.. sectnum::
   :suffix: .

Runs
====

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, and the ten bench runs must catch 26 and 14 of
them. It first runs the bench on the RTL as Yosys reads it.

Run 1 (commit c7aac47) could not start. With no mutant on, the workload run
read 0 in lanes 1 to 7 of every writeback beat. Yosys writes a variable
part-select on the left of an assignment as a negative part-select that runs
off a narrow source, and Verilator reads such a select as zero. Commit
0d16aaf selects the writeback lanes and the store bytes by constant
part-selects, which both tools read alike, and the check then ran.

Results
=======

The caught counts are given in the following table.

=========  ===========  ============  ============  =========================
Level      Commit       All modules   Control       Survivors
=========  ===========  ============  ============  =========================
lsu_part   0d16aaf      28 of 30      16 of 20      7, 14, 92, 94, 102, 107
lsu_top    0d16aaf      bar met       bar met       3, 92, 93
lsu_part   808af8c      30 of 30      17 of 20      92, 94, 102
=========  ===========  ============  ============  =========================

The survivors of the partition got better tests in commit 808af8c: a
straddling 64-bit pattern with an exact read count (mutant 14), a stream of
128-bit loads at a 32-byte stride whose extract conflicts fall in both macro
halves, with its read count and 32 cycles a wave (mutant 107), and a BIST
start while a partition still waits for a return (mutant 7).

Survivors left
==============

Three partition survivors cannot change an output, by the reasoning below.
The check's proof did not settle them, because it cuts out the instances
that hold the reason.

* 92, the reset value of the registered BIST write in staging macro 0. The
  write reaches the macro only while the registered BIST active flag is set,
  and that flag resets to 0 in the same block and loads on the same edge.
* 94, the write enable of the last slot's second-sector register in split.
  The last slot's straddling dword holds the newest sector pair of the row,
  so the next row's dword, four bytes on in the second sector, is found by
  the previous-row match with the same entry.
* 102, slot_valid stuck at 1 in the earlier-slot match. The match is used
  only for a slot that needs a request, never in a group's first row, and a
  slot that needs a request in a later row needed one in the first row,
  which set slot_valid.

The top's survivors of commit 0d16aaf (3 in the BIST schedule's start match,
92 in the writeback merge's idle term, 93 in the store gather's clear) have
not been given tests yet. The CI run of the final commit gives their current
list.
