.. ----------------------------------------------------------------------------
.. mutants.rst : mutant checks and their survivors
.. ----------------------------------------------------------------------------

===============
Mutant Checks
===============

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
lsu_top    cf281b2      29 of 30      18 of 20      3, 92, 93
lsu_top    84e378f      30 of 30      20 of 20      none
lsu_part   84e378f      30 of 30      17 of 20      92, 94, 102
lsu_part   fcdf73b      30 of 30      17 of 20      92, 94, 102
lsu_top    fcdf73b      29 of 30      20 of 20      25
lsu_top    63717f7      30 of 30      20 of 20      none
lsu_top    65a388f      30 of 30      20 of 20      none
lsu_top    ef2ed76      29 of 30      20 of 20      13
lsu_top    74fd05a      29 of 30      19 of 20      13, 92
lsu_part   74fd05a      30 of 30      17 of 20      92, 94, 102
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

Run 4 (commit cf281b2) still had the top's three survivors of commit
0d16aaf. They got tests of their own in commit c719240, and run 5 (commit
84e378f) catches all three:

* 3, the schedule's state match stuck at 1 in the update of the finished
  group flags, so that a start rising in the middle of a run cleared them.
  The bist run now raises start with the mask of group 4 while group 0
  runs. Once bit 51 has fallen, group 4, which finished in the run before,
  must still read 1 in bit 50.
* 92, wb_valid dropped from the writeback merge's idle term. The bist run
  holds one writeback beat at the port with wb_ready low and starts a run
  of group 1, which must still be going 3,000 cycles later, because the
  march begins only after every beat has been written back.
* 93, the clear of the gathered bytes outside the write mask in pack. Every
  L1 write had to carry zero in the bytes outside l1q_wmask.

The first and third checks held the design to behaviour that the interface
specification did not state when they were written. Commit 74fd05a
replaces them, as the last section gives.

Run 5 left the three partition survivors above, with these descriptions:

.. code-block:: text

   survivor 92 (control): rtl/lsu_mem_rf64x64.sv:60: the value after 'if (!rst_n) begin' stuck at 1, in the logic of g_staging[0].u_staging.test_wr
   survivor 94 (control): rtl/lsu_part_split.sv:276: u_split.need[0] inverted in 'if (load_row) begin', in the logic of u_split.slot_sector1
   survivor 102 (control): rtl/lsu_part_split.sv:109: 'slot_valid[k]' stuck at 1 in 'slot_valid[k] & ~row_first_group', in the logic of u_split.hit_slot

The description of 94 names need[0], but the fault must sit in the last
slot, as stated above. The same fault in slot 0 would give a third read to
the slot 0 lanes of the straddling 64-bit case in the gather run, whose read
count is exact, and that run passes with the mutant on.

Run 6 (commit fcdf73b, the partition's late-ready registers) left the
partition's three survivors above and one new top survivor:

.. code-block:: text

   survivor 25 (all): rtl/lsu_top_regs.sv:309: u_regs.u_inval_ack_sync.stage2 stuck at 0 in '~inval_ack_sync', in the logic of u_regs.links_idle_next

With it, a MODE write right behind an INVAL write finished after two wait
states while STATUS still read INVAL_BUSY, where the design takes six and
the next STATUS read shows the bit clear. The invalidation itself still
reached the core. Commit 63717f7 adds that sequence to the regs run, and
a DESC_BASE write followed by an INVAL write for the snapshot side, and
run 7 (commit 63717f7) catches it. The interface specification says that
such a write waits while an invalidation is pending, but not when the wait
ends: the check takes INVAL_BUSY as the pending state, because STATUS is
the only place where software sees it.

Run 8 (commit 65a388f, the top's port registers with registered gate
enables, review finding L6) catches all 30 top mutants and all 20 in
control logic, with one more proved equivalent.

Tests of commit 74fd05a
=======================

Run 9 (commit ef2ed76) caught all 20 control mutants of the top and left
one new survivor, 13, which is given below with the reason why it cannot
change an output.

Commit 74fd05a states in the interface specification what a start that
rises during a run does. It takes only the new select, and the run goes on
with the mask it started with. The bist run checks this directly. While
group 0 runs, a start with the mask and select of group 4 must make
BIST_STATUS read group 4 as finished, with every macro done and passed,
and bit 51 still set. The run must also block issue for no more than 500
cycles beyond a run of group 0 alone (4,121 cycles), where a run of group
4 would add about 1,050. A schedule that queued the second start's mask
was seen to fail this bound (5,153 cycles) in a trial on an edited copy of
the RTL.

The held writeback beat test rests on the stated rule that every beat of
an accepted operation is written back before the march begins. It now
also checks that the beat is still at the port when BIST_STATUS shows
group 1 running and not finished, 3,000 cycles after the start. The done
bits of the macros are not used, because they keep the last run's value
until the march starts.

In commit 74fd05a the check that every write carries zero outside
l1q_wmask was removed, and the interface specification's sentence that
states those zero bytes with it. Both are back from the commit after the
branch's merge: the specification states the behaviour, which users of a
byte-masked port can rely on, and the check is the test that catches the
pack clear (92 below). Runs 9 and 10 predate that; the mutant check of
make ci reads the merged bench.

The draw of commit 74fd05a numbers the three mutants 4 (the start match),
93 (the idle term) and 92 (the pack clear). On the top's mutant bench, 4
fails at the group 4 status read and 93 at the held beat. Run 10 (commit
74fd05a) catches both and leaves two survivors at the top:

.. code-block:: text

   survivor 13 (all): rtl/lsu_bist_collar.sv:75: u_part3.g_staging[0].u_staging.u_collar.bist_active stuck at 1 in 'bist_end & bist_active', in the logic of u_part3.g_staging[0].u_staging.u_collar.status_end
   survivor 92 (control): rtl/lsu_part_pack.sv:580: 'conflict || !gather_valid' stuck at 0 as the condition of 'gather_data[8*b +: 8] <= 8'd0;', in the logic of u_part1.u_pack.gather_data

Neither gets a new test, for these reasons:

* 13 cannot change an output. The engine raises bist_end for the cycle
  after the last march step and clears bist_active in the cycle after
  that, and the macro wrapper registers both on the same edge with the
  same reset. bist_end is therefore never high without bist_active, and
  status_end equals bist_end.
* 92 changes only bytes of l1q_wdata outside l1q_wmask, which then keep
  the bytes of an earlier write where the clear would give zero. It
  survived run 10 only because the zero check had been removed, and the
  restored check catches it, as it did in run 5.

The partition's run 10 leaves the three survivors of run 5 (92, 94 and
102), with the reasons given above.
