.. ----------------------------------------------------------------------------
.. top_cts1.rst : first top clock tree of the full flow
.. ----------------------------------------------------------------------------

========================
Top Clock Tree, Run 1
========================

.. sectnum::
   :suffix: .

Run
===

The top of commit 71386d1 (partitions on the 0.432 um track grid, port
buffers at their pins, scan segments stitched after global placement) was
placed against partition views from the tree database of partition run
part-cts-2, and built through the clock tree stage with make's cts target
at four threads. Its first tree was stopped in repair, the tree was built
again on the clock ports' nets only (commit 11e1b71), and that run went
through repair. It was then reported with a path listing grouped by start
and end point. Slack is from placement parasitics, SS with OCV for setup
and FF for hold.

Results
=======

The figures of the repaired tree are given in the following table.

==========================================  ==============================
Figure                                      top-cts-1 (11e1b71)
==========================================  ==============================
Gate copies                                 35 of 44 gates into 767 copies
Hold buffers (margin 20 ps)                 8,899
Latest clock_core register latency          583.6 ps (u_desc)
Partition clock pins                        113.0 ps (u_part2)
Setup WNS func                              -92.8 ps
Hold WNS                                    -128.4 ps
==========================================  ==============================

The worst setup groups are listed in the following table.

=============================================================  =========  ===========
Start and end                                                  Endpoints  Worst (ps)
=============================================================  =========  ===========
opi_valid to u_intake main and skid gates (ENA)                18         -92.8
Descriptor cache read data to its BIST collar's fail address   8          -82.1
u_part3/scan_out to the first top flip-flop of a segment (SI)  2          -47.8
l1r_data to the return registers (D)                           214        -41.7
Store buffer read data to the intake bus registers (D)         57         -38.8
l1r_tag to the return data gates (ENA)                         34         -35.3
l1q_ready to the arbiter's port gate (ENA)                     3          -28.5
=============================================================  =========  ===========

Diagnosis
=========

As in the partition, inputs that reach clock gate enables fail once the
tree exists: opi_valid, l1r_tag, l1q_ready and wb_ready. The gate copies
are clocked at the leaves, about 40 to 100 ps ahead of the flip-flops they
gate, and port budgets count from the flip-flops' mean arrival. The cure is
the partition's (review finding L5): registered gate enables and a late
select at the flip-flops. It is not made in this run's RTL.

The worst hold path runs from opi_data to the intake's skid register
(-128.4 ps, 98 endpoints). Those flip-flops sit behind late gate copies,
and the input's hold budget is zero from the mean arrival, so hold repair
would have to add delay to a path whose setup is also short. The same
spread fails the sign-off rule that registers on port paths lie within 5%
of the period of the mean arrival.

The BIST collar of the descriptor cache captures the macro's read data in
its fail-address register in the same cycle, and misses at speed by 82 ps.

Unchecked
=========

This run was replaced by a top built against the changed partition's
outline. No extraction or sign-off tool has seen it.
