.. ----------------------------------------------------------------------------
.. signoff_part8.rst : partition sign-off run 8, the first SIGNOFF PASS
.. ----------------------------------------------------------------------------

=============================
Partition Sign-off, Run 8
=============================

.. sectnum::
   :suffix: .

Run
===

signoff run signoff/lsu_part.toml -j 4 --record, on the final database
of run part-vt-3 (flow variant vt: part-route-4, then the ECO round
part-eco-7 and the threshold-voltage round part-vt-3; runs/part_route4.rst),
with the RTL of commit f46329c and the configuration and flow committed
with this record. It took 45 minutes beside the top's detailed route.
The run wrote its figures to runs/signoff.csv. The excerpt
runs/excerpts/signoff_part8.txt holds its check lines.

Verdict
=======

**SIGNOFF PASS lsu_part**: 27 checks passed; not applicable: frozen,
antenna (the kit has no antenna rules), rebuilt, levels (the partition
holds no hardened block), goals (no bounded goal at this level), faults
and record (figures written, not compared). Every mode (func, shift,
capture, bist) and corner (SS, TT, FF) was judged.

The pending row lsu_part:slack was taken out before the run, so the slack
check judged the database with no open item.

Figures
=======

=================================================  ===========================
Figure                                             signoff-part-8
=================================================  ===========================
Setup slack, func, capture and bist (SS, TT, FF)   +2.7, +59.4, +89.9 ps
Setup slack, shift (SS)                            +390.8 ps
Hold slack (SS, TT, FF)                            +12.8, +13.0, +8.6 ps
Timed endpoints (all modes and corners)            122,620
Clock skew, port skew                              67.0 ps, 38.2 ps
Clock slew (TT)                                    52.7 ps
Synthesized cells                                  73,840
Die, core and cell area                            23,255, 21,929, 11,063 um2
Utilization (sign-off's reading)                   56.3%
Wire                                               510,120 um
Power (store window, TT)                           20.4 mW (leakage 0.90 mW,
                                                   clock 10.4 mW)
Static IR drop                                     0.347% (2.43 mV)
=================================================  ===========================

Sign-off run 7 (part-vt-1, runs/signoff_part7.rst) had left setup at
-51.2 ps. Between the two runs: the RTL change of commit f46329c, the
flow's fan-out cap of 24 and the tree stage's 20 ps setup margin (commit
30103d5), a full rebuild (part-route-4), one ECO round that routed only
the changed nets again, and 49 endpoint registers swapped to SLVT.

The partition's own sign-off passing lets the top's levels check read a
PASS report at build/signoff/lsu_part/report.json, once the top has a
sign-off run of its own on this partition.
