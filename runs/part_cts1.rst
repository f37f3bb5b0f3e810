.. ----------------------------------------------------------------------------
.. part_cts1.rst : first partition clock trees
.. ----------------------------------------------------------------------------

=============================
Partition Clock Tree, Run 1
=============================

.. sectnum::
   :suffix: .

Runs
====

Four trial trees were built on a placed partition (RTL of commit cf281b2)
in sessions of their own, each followed by the SDC read again with the
built tree and a slack report without repair. The settings that came out of
them went into the flow, and the partition of commit a20b01f went through
make part-cts at eight threads (make part-modes-cts for the report). Slack
is from placement parasitics at SS with OCV, and hold from the fast corner.

Results
=======

The trials and the flow's run are compared in the following table.

===========================================  ==========  =========  =============================
Tree                                         WNS (ps)    TNS (ns)   Clock arrival at flip-flops
===========================================  ==========  =========  =============================
Stock builder, no copies of clock gates      -362.6      --         359 to 493 ps, gates at 217
Gate copies of 24, builder's own mode        -216.3      -17.4      gate tree 167 ps ahead
Gate copies of 24, -no_insertion_delay       -169.2      -12.5      275 to 525 ps (macros last)
Gate copies of 12, -no_insertion_delay       -300.4      --         276 to 422 ps (macros last)
Flow run part-cts-1 (a20b01f), repaired      -86.4       -5.24      279 to 422 ps (macros last)
===========================================  ==========  =========  =============================

The flow's run gave these further figures:

=======================================  =====================================
Figure                                   part-cts-1
=======================================  =====================================
Clock gates copied                       46 of 56, into 641 copies of 12 sinks
Clock leaves after the restitch          1,900
Hold buffers                             15,019
Setup WNS func / shift (ps)              -86.4 / +434.8
Hold WNS (ps), TNS (ns)                  -73.2, -2.50
=======================================  =====================================

Diagnosis
=========

The stock builder placed a clock gate with 945 flip-flops near the root, so
its enable lost about 240 ps against the flip-flops that launch it. Copies
of each wide gate, at most 12 sinks each, sit at the leaves. In its own
mode the builder then put all gates on a tree of their own and delayed the
register tree by about 200 ps of delay buffers (65 of them), so the tree is
built with -no_insertion_delay and every gate copy is an ordinary sink.

The first flow run without the restitch found 14,785 hold endpoints, most of
them scan steps between flip-flops of different leaves, and hold repair did
not converge (TNS from -10.46 to -9.50 ns after 14,123 buffers), so it was
stopped. With the chains stitched again leaf by leaf the scan steps left
the hold list (248 of about 2,800 endpoints below zero), and repair
finished with 15,019 buffers, most of them within the 20 ps hold margin.

The worst setup paths left run from req_ready and wb_ready to the enables
of gate copies (-86.4 ps): the partition's port budget leaves 312 ps inside
the partition, and a gate's setup takes 55 to 100 ps of it. The worst hold
path is scan_in[7] to its chain's first flip-flop (-63.2 ps), whose clock
arrives 68 ps after the mean. The register files are clocked about 140 ps
after the flip-flops, because their clock gate (ICGx2) drove the 25 fF
clock pin from afar with a 160 ps slew. Later runs take an ICGx5 beside
each macro's clock pin.

Unchecked
=========

Parasitics are estimated from placement. No extraction, and no sign-off
tool, has seen this tree.
