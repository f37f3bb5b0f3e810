.. ----------------------------------------------------------------------------
.. make_signoff3.rst : the third make signoff run, on the mended RTL
.. ----------------------------------------------------------------------------

=============================
Make Signoff, Run 3
=============================

.. sectnum::
   :suffix: .

Run
===

make signoff on a clean clone of the mended RTL, with an empty build
folder, on a new machine (15 cores, 47 GB). The partition's base build ran
first from commit 074df0b (00:51 UTC), and the clone was then brought
forward to each later commit, so that the content keys decide which stage
runs again. The last commit, ea52906, holds every RTL mend, the shared bump
array and the flow fixes of section 2. Its make signoff began at 03:59:49:
the partition's base stages and its ECO round were reused, and the rest of
the partition, its lane and the top's build ran from there. The run was
stopped in the top's global-route stage, before the top's detailed route,
because it could not end in the time left.

Partition build
===============

The pack stage's open writes make the partition larger. Its floorplan
reads 12,197.6 um2 of cells and macros, a core of 23,003 um2 at 53% and a
die of 130.001 x 187.437 um (make-signoff-2: 127.016 x 183.088 um).

=================================================  =================================
Stage                                              Result
=================================================  =================================
Synthesis                                          77,415 cells, 2 min 14 s
Global placement                                   4 min 15 s
Tree                                               5 min 30 s
Global route                                       0 overflow, 687,089 um, setup
                                                   -31.2 ps on the flow's reading
Detailed route                                     30 min 28 s, 0 violations
Base build in all                                  about 52 minutes
ECO round (variant eco)                            setup -34.0 to +8.0 ps, hold -3.7
                                                   to +10.0 ps on its reading (109
                                                   resized, 83 hold buffers); every
                                                   net routed again, 0 violations,
                                                   about 33 minutes
Vt round (variant vt)                              2 swaps; setup +4.9 to +6.5 ps,
                                                   hold +5.3 ps on the new
                                                   extraction
Final report, views                                7 minutes
=================================================  =================================

The ECO round failed twice on this partition before the round of commit
31ee75c ran clean:

* Its incremental global route stopped with GRT-0116 (congestion), where
  the base build had routed with no overflow. Commit d1c6acc left the
  congestion to the detailed router (-allow_congestion).
* The detailed route then stopped with
  ``[ERROR DRT-1231] Pin u_beats/ring_data\[0\]\[513\]$_DFF_P_/SI does not
  have access point``, on a flip-flop that the round had not touched.
  Commit 31ee75c routes every signal net again from its guide, as the
  second round does. The round puts no buffer on a setup path, so the nets
  that its repair read keep their drivers, and the Vt round reads the new
  extraction.

The Vt round then stopped without its input extraction: starting, it had
removed the eco variant's final stage, which ranks after it in the flow
but is what it reads. Commit ea52906 limits that removal to the stage's own
variant and the level's views and bumps (scripts/stage_keys.py), checked on
the stored keys of this build before the rerun. An override on the first
command line (SIGNOFF_LOGS) had also keyed the first build apart from make
signoff's, which rebuilt the base stages once.

Partition sign-off
==================

**SIGNOFF FAIL lsu_part**, 26 checks pass; failed: rtl, goals, record;
not applicable: frozen, antenna, rebuilt, levels, faults (signoff 1.6d,
-j 4 beside the top's build, 04:13 to 05:14).

=========================  =====================  =====================
Figure                     make-signoff-2         make-signoff-3
=========================  =====================  =====================
Setup, SS (func)           +2.7 ps                +6.5 ps
Setup, TT and FF           +59.4, +89.9 ps        +65.5, +92.4 ps
Hold, FF                   +8.6 ps                +5.3 ps
Clock skew, port skew      67.0 ps, 38.2 ps       72.9 ps, 38.9 ps
Clock slew, TT             52.7 ps                59.7 ps
Synthesized cells          73,840                 77,410
Cell area                  11,063 um2             11,602 um2
Die                        23,255 um2             24,367 um2
Utilization, placed        56.3%                  56.0%
Power, store window        20.395 mW              21.685 mW
IR drop                    0.347%                 0.548%
Mutants, control mutants   --                     100%, 85%
=========================  =====================  =====================

The three failures:

* goals: ``fail die_area_um2: 24367 (at most 23400)``. The goal was set at
  the RTL freeze, and the outline is sized at the specification's 53%.
* record: seven figures moved beyond runs/signoff.csv by more than 2%
  (cell, core and die area, power, synthesized cells, timed endpoints,
  wire), all with the pack change. The file is renewed with --record on
  the next sign-off.
* rtl: ``fail registers: 2197 of 13195 registers' next states differ from
  the RTL: g_staging[0].u_staging.u_collar.expect_q[0], ...`` and ``fail
  macros: 4 of 720 macro inputs differ from the RTL:
  g_staging[3].u_staging.u_macro/wen_in, ...``, with 356 RTL and 296
  netlist registers left without a partner. The unmatched registers are
  those without a reset (u_pack's data path, u_extract's present and
  entry_error, the staging wrappers' test_addr and test_wpat). The
  wrappers and extract are unchanged since make-signoff-2, whose rtl check
  passed 7 of 7 items under an earlier signoff; here the check has 6
  items. The bench passes on the synthesized and the final netlist
  (gatesim 22 of 22), and equiv proves the final netlist equal to
  synthesis. The cause was not found in this run.

Top build
=========

The top was built from the partition's new views at 14 threads. Its
floorplan is 601.074 x 300.780 um (180,791 um2, 60.2% at the floorplan),
with the partitions at y = 110.970 um and 11.695 um channels.

=================================================  =================================
Stage                                              Result
=================================================  =================================
Synthesis to placement                             04:12 to 04:23
Tree (04:23 to 04:38)                              866 gate copies of at most 12
                                                   sinks within 40 um; partition
                                                   pins from the port at 173.8 to
                                                   310.4 ps slow; register tree
                                                   at 636.4 ps; setup +0.1 ps
                                                   and hold +10.0 ps after repair
                                                   (218 hold buffers)
Global route                                       0 overflow, 1,759,694 um, 20 min
                                                   33 s
repair_design after global routing                 still running when the run was
                                                   stopped
=================================================  =================================

The repair after global routing is the slow part of the top's global-route
stage (about 50 minutes in make-signoff-2 and top-route-9, cause unknown
until now). Four stack samples of its process, taken with gdb 90 s apart
from 05:16, 15 minutes into the repair (1,000 nets repaired every 90 s or
so, about 950 buffers by then), show the same call chain each time::

   rsz::RepairDesign::makeRepeater
   rsz::Resizer::resizeToTargetSlew
   est::EstimateParasitics::ensureWireParasitic
   grt::GlobalRouter::updateDirtyRoutes
   grt::FastRouteCore::run
   grt::FastRouteCore::check2DEdgesUsage   (from getOverflow2D, getOverflow2Dmaze)

Every repeater that repair_design inserts makes the global router route
the dirty nets again, and each such route scans the usage of every 2D edge
of the top's grid, so the repair's time grows with its buffers times the
grid. Fewer buffers after global routing (repairing more before it), or a
repair on placement estimates there, would shorten the stage. Neither has
been tried.

Not run
=======

* The top's detailed route, its sign-off, power runs, flat timing and
  scripts, so the shared bump array's IR drop is not measured and the top
  of the mended RTL is not signed off.
* The partition lane's power runs passed (store window 21.685 mW, drop
  0.548%; BIST window 35.914 mW, drop 0.682%), and make ir-budget restated
  them at 0.759% and 0.842% of the partition's 1.0% share (pass). Its scan
  trace, balance, shift, SLVT share and xcheck steps had not given their
  verdicts when this record was written.
