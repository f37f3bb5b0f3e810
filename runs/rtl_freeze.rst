.. ----------------------------------------------------------------------------
.. rtl_freeze.rst : RTL freeze
.. ----------------------------------------------------------------------------

=============================
RTL Freeze
=============================

.. sectnum::
   :suffix: .

Commit
======

The RTL is frozen at commit 68e01e0, the last commit that changes rtl/.
The partition's sources have not changed since commit 7c496a6; commits
aee2800 and 68e01e0 change only modules of the top (lsu_top, its
descriptor cache, writeback merge, store buffer collars, L1 return stage,
BIST scheduler and descriptor memory wrapper).

From this commit on, an RTL change needs a reason from a report line, a
review finding or a failing test, named in its commit message and in the
review table (doc/design_review.rst) where it is a review finding.

Figures at the freeze
=====================

=====================================  =======================  ====================  ======================
Figure                                 Partition                Top                   Run
=====================================  =======================  ====================  ======================
Bench runs                             14 of 14                 16 of 16              signoff bench
Line and branch coverage               99.78%, 99.81%           99.77%, 99.49%        signoff coverage
Mutants caught (bars 85% of 30,        30 of 30, 17 of 20       29 of 30, 20 of 20    signoff mutants
70% of 20 in control)
=====================================  =======================  ====================  ======================

The top's bench passes, but its 32-bit load stream issues a wave every
4.04 cycles at the freeze (make ci at commit 14959bf), against the goal of
4 (the top's sign-off goal bench_load_b32_cycles_per_wave). The top's
bench alone (signoff run --only bench, in work trees of both commits)
reads 4.00 at the parent of commit aee2800 and 4.04 at aee2800, whose L1
return input stage adds the cycle. This goal miss is listed in
signoff/pending and is a reason that an RTL change after the freeze may
cite.

The partition's figures are those of commit 7c496a6, whose partition
sources the freeze keeps. The top's are those of a signoff run of lock,
design, bench, mutants and coverage at commit 68e01e0. From the freeze
on, make ci runs the same checks on both levels (CI_CHECKS in the
Makefile), so each landing commit repeats them; the coverage bar of 90%
of lines and branches is the sign-off command's.

Runs that asked for the last changes
====================================

* L9 (commit aee2800): L1 return paths missed by 82.5 ps after the tree of
  run top-route-2.
* L8 (commit aee2800): the store buffer's BIST collar compare missed by
  79.6 ps in run top-route-2.
* L10 (commit 68e01e0): wb_valid into the writeback merge's gate enables
  missed by 46.3 ps after the tree of run top-route-3b.
* L11 (commit 68e01e0): BIST active into the descriptor cache's write data
  missed by 45.0 ps after the tree of run top-route-3b.
* Address generator slot-wise declarations (commit 7c496a6): the sign-off
  rtl check reported 82 registers of address slot 0 on run part-eco-1.

After the tree of run top-route-4 (runs/top_route4.rst), which has all of
these, no functional setup path of the top misses in the flow's report
sessions. The partition's remaining setup miss after routing (-71.1 ps in
run part-route-2, req_ready into the request output state through a
108-load buffer) is a buffering and placement fault: the RTL already
forms both outcomes ahead of req_ready, which only selects one.
