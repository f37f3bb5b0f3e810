.. ----------------------------------------------------------------------------
.. part_rebuild1.rst : the partition built again from an empty folder
.. ----------------------------------------------------------------------------

=============================
Partition Rebuild, Run 1
=============================

.. sectnum::
   :suffix: .

Run
===

make signoff-part-build, the first step of make signoff, on a clean clone
of commit 1c603a2 with an empty build folder, on a new machine (15 cores,
47 GB), from 10:01 to 11:46:55 UTC (1 h 46 min, 12 threads). The partition
RTL carries the assertion guard of commit 60eb0af, so no stage of an
earlier build could be reused. The partition's inputs are the same at
commit dcc0081. The sign-off command then ran on the result with -j 12
(SIGNOFF_PART_STAGE's final database, variant vt).

Build
=====

=================================================  =================================
Stage                                              Result
=================================================  =================================
Floorplan, global placement                        129.952 x 187.366 um (24,349 um2),
                                                   51% design utilization at
                                                   placement; global placement
                                                   4 min 18 s
Tree                                               6 min 25 s, 2,926 hold buffers
Global route                                       4 min 14 s, 0 overflow,
                                                   685,294 um
Detailed route                                     32 min 23 s, 0 violations
ECO round (variant eco)                            setup -34.4 to -4.8 ps, hold -1.0
                                                   to +10.0 ps on its reading (314
                                                   cells, 203 hold buffers); every
                                                   net routed again, 0 violations
Vt round (variant vt)                              28 swaps; setup -0.1 to +3.4 ps,
                                                   hold +8.5 ps on the new
                                                   extraction
=================================================  =================================

The build does not repeat make-signoff-3's figures exactly (that run's ECO
round ended at +8.0 ps and its Vt round made 2 swaps), and the die is
0.05 um narrower. make-signoff-3's partition was built in steps brought
forward over several commits, and this one from empty; the cause of the
difference was not traced.

Sign-off
========

``signoff run signoff/lsu_part.toml -j 12`` on the final database, 14:17
to 14:49 UTC::

   SIGNOFF OPEN lsu_part (not signed off): 27 passed; open: rtl, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares the sign-off figures with make-signoff-3's,
whose layout make-signoff-4 signed off.

=========================  =====================  =====================
Figure                     make-signoff-3         part-rebuild-1
=========================  =====================  =====================
Setup, SS (func)           +6.5 ps                +2.8 ps
Setup, TT and FF           +65.5, +92.4 ps        +57.8, +89.3 ps
Hold, FF                   +5.3 ps                +8.5 ps
Clock skew, port skew      72.9 ps, 38.9 ps       74.0 ps, 38.5 ps
Clock slew, TT             59.7 ps                57.1 ps
Synthesized cells          77,410                 77,423
Cell area                  11,602 um2             11,656 um2
Die                        24,367 um2             24,349 um2
Utilization, placed        56.0%                  56.4%
Power, store window        21.685 mW              21.873 mW
IR drop                    0.548%                 0.412%
Mutants, control mutants   100%, 85%              100%, 85%
=========================  =====================  =====================

The record check passes (26 of 26), so the figures lie within 2% of
runs/signoff.csv's. The two open items are those of make-signoff-3 and
make-signoff-4, with the same figures:

* goals: ``fail die_area_um2: 24349 (at most 23400)``.
* rtl: ``fail registers: 2197 of 13195 registers' next states differ from
  the RTL`` and ``fail macros: 4 of 720 macro inputs differ from the RTL``
  (the staging macros' wen_in), with 356 RTL and 296 netlist registers
  without a partner. The cause is still not found.

Not run
=======

The partition's power, IR restatement and script steps of make signoff's
lane, and the top. This rebuild is kept only as long as its machine, and
no top was built on it.
