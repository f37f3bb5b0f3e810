.. ----------------------------------------------------------------------------
.. make_signoff2.rst : the second full make signoff run
.. ----------------------------------------------------------------------------

=============================
Make Signoff, Run 2
=============================

.. sectnum::
   :suffix: .

Run
===

make signoff on a clean clone of commit 933399c (RTL of commit f46329c),
in a folder of its own with an empty build folder, from 05:06:35 UTC.
The target as committed there (Makefile, section "Full build and
sign-off") is that of make-signoff-1 (runs/make_signoff1.rst) with the
scan traces and xcheck-elaborated in its lanes (commit 28feadb) and flat
timing at the end of the top's power lane (commit aa53884); the top's
flow adds the grid, gate-copy span and repair margins of commit 0716bd0
and the partition clock feeds cut into short segments (commit 933399c).

The top's build ended at 10:15 with its GDS, and its three lanes then
ran to their end: the run's last verdict came at 11:04 UTC (5 h 58 min
in all). Nothing was run by hand inside the target. An earlier version
of this record said that the run had been stopped in the top's lanes;
that was wrong, since the target had gone on after the work around it
had stopped, and its verdicts file and lane logs (build/signoff-logs)
hold every step's verdict. The top's sign-off was run once more on the
same folder by the lane target alone (make signoff-lane-top-signoff,
from 12:51), which gave the same figures to the tenth of a picosecond.

Build
=====

=================================================  ===========================
Stage                                              Result
=================================================  ===========================
Partition to GDS (make part-final)                 05:06 to 06:16; detailed
                                                   route 39 min 47 s, 0
                                                   violations (the project's
                                                   test command ran beside it
                                                   from 05:09 to 05:35)
Partition ECO round (flow variant eco)             06:16 to 06:41
Partition threshold-voltage round (variant vt)     06:41 to 06:47; 49 endpoint
                                                   registers to SLVT
Partition views, one session a corner              06:47 to 06:50
Top to GDS (make top-final)                        06:50 to 10:15; tree stage
                                                   14 min, global route stage
                                                   1 h 26 min, detailed route
                                                   1 h 29 min, 0 violations
Top bump feed points (make top-bumps)              10:15; 72 VDD bumps (150
                                                   strap feeds) and 60 VSS
                                                   (125) on the 8 um grid
=================================================  ===========================

The partition's rounds gave make-signoff-1's figures: 49 endpoint
registers swapped, and sign-off's setup and hold slack equal to the
tenth of a picosecond (section 3.1).

The top's tree stage, against make-signoff-1:

=================================================  ===============  ===============
Figure                                             make-signoff-1   make-signoff-2
=================================================  ===============  ===============
Gate copies (icg_clone.tcl)                        787              867 (sinks
                                                                    within 40 um)
Buffers that cut the partition feeds               --               12 (segments
                                                                    of 60 um at
                                                                    most)
Register tree mean arrival, slow                   581.1 ps         637.3 ps (7
                                                                    buffers at the
                                                                    root)
Partition clock pins, slow (aim)                   247.0 to 261.7   303.7 to 325.9
                                                   ps (256.1)       ps (313.0)
Port registers outside 30 ps of the mean           --               198 late, 0
                                                                    early
Setup WNS after the tree's repair (flow's mode)    -5.3 ps          +0.1 ps
Hold buffers after the tree                        1,276            1,690 (cells
                                                                    named hold in
                                                                    4_1_cts.odb)
Shift-mode hold buffers                            100              87 (its log;
                                                                    1,705 hold
                                                                    cells after)
Tree stage                                         14 min           14 min
Wire length after global routing                   1,715,301 um     1,714,231 um
Global route                                       21 min           22 min
repair_design after global routing (margins)       854 buffers      3,397 buffers
                                                   (none)           in 2,508 nets,
                                                                    248 resized
                                                                    (slew 30%,
                                                                    capacitance
                                                                    20%); 2,656
                                                                    slew and 4
                                                                    capacitance
                                                                    misses; 53 min
Setup WNS after repair_timing (flow's mode)        +0.1 ps          -23.7 ps (1
                                                                    endpoint,
                                                                    u_part0/
                                                                    cmd_valid)
Hold buffers after global routing                  75               148
Global route stage                                 42 min           1 h 26 min
=================================================  ===============  ===============

Verdicts
========

=============================  ==============================================
Step                           Verdict
=============================  ==============================================
part-build                     passed (05:06 to 06:50)
signoff-part                   passed: SIGNOFF PASS lsu_part (06:50 to
                               07:43)
power-part.store               passed (20.395 mW, drop 0.347%)
power-part.bist                passed (34.430 mW, drop 0.749%)
ir-budget-part                 passed (restated 0.484% and 0.925% of 1.0%)
part-scan-trace                passed: 8 chains
scan-balance-lsu_part          passed: 8 chains of 1,594 to 1,595 flip-flops
                               (12,758, mean 1,594.8)
slvt-share-lsu_part            passed (18.876%)
scan-shift-lsu_part            passed: SCAN SHIFT PASS through all 8 chains
                               on the final netlist
xcheck                         FAILED: Icarus rejects rtl/lsu_top_arb.sv
                               lines 204 to 218 (listed in signoff/pending)
xcheck-elaborated              passed (the partition lane ended at 08:07)
top-build                      passed (06:50 to 10:15, section 3.2)
signoff-top                    FAILED: SIGNOFF FAIL lsu_top, 25 checks pass
                               (section 3.3; 10:15 to 11:04)
power-top.store                FAILED only on the stale pending row
                               lsu_top:ir: 112.193 mW, drop 1.312% (pass)
power-top.bist                 FAILED only on that row: 102.072 mW, drop
                               0.758% (pass)
ir-budget                      passed: the top restated 1.867% (store) and
                               1.001% (BIST group 0) of its 2.0% share
flat-timing                    FAILED: setup -210.4 ps at SS, hold -51.5 ps
                               at SS and -31.6 ps at FF (section 3.4)
top-scan-trace                 passed: 32 chains
scan-balance-lsu_top           passed
slvt-share-lsu_top             passed
scan-shift-lsu_top             passed
xcheck-netlist                 passed
two-state-check                passed
bist-netlist                   passed
=============================  ==============================================

The run gave 24 verdicts: 19 passed and 5 failed (xcheck, signoff-top,
the two top power runs on a pending row that no longer matches a miss,
and flat-timing).

Every step of the partition's lane gave its verdict, the scan steps
that make-signoff-1 failed on a missing chain report among them.

Partition sign-off
------------------

**SIGNOFF PASS lsu_part**, 28 checks pass; not applicable: frozen,
antenna, rebuilt, levels, goals, faults. Its figures are make-signoff-1's:
setup +2.7, +59.4, +89.9 ps at SS, TT and FF (func, capture, bist),
shift +390.8 ps; hold +12.8, +13.0, +8.6 ps; clock skew 67.0 ps, port
skew 38.2 ps, clock slew 52.7 ps; 73,840 synthesized cells; 20.4 mW in
the store window; IR drop 0.347%; coverage 99.78% of lines and 99.81% of
branches; control mutants 85% (17 of 20). It ran from 06:50 to 07:50
(-j 4 beside the top's build).

Top build
---------

The top's build began at 06:50 at 11 threads beside the partition's
lane, from the partition's final views (variant vt).

* Tree stage (07:02 to 07:18): icg_clone.tcl made 867 gate copies with
  their sinks within 40 um (787 in make-signoff-1). The feed cut of
  commit 933399c put 12 buffers into the four partition clock feeds;
  fed from the port, the pins then read 306.1, 208.4, 170.5 and 269.2 ps
  at SS, so the register tree's root was delayed by 7 buffers to a mean
  arrival of 637.3 ps (332.7 ps at FF), 56 ps later than make-signoff-1's
  581.1 ps, and the pins were padded to 303.7 to 325.9 ps against an aim
  of 313.0 (the mean less the partition's 324.3 ps). The later root adds
  on-chip variation to every path of the top. 198 port registers lie
  more than 30 ps after the mean; port_clock_balance delays only early
  ones and found none. Repair after the tree: setup +0.1 ps, hold +10.0 ps.
* Global route stage (07:18 to 08:44, 1 h 26 min): 0 overflow and
  1,714,231 um of wire (22 min); repair_design with the 30% slew and 20%
  capacitance margins of commit 0716bd0 found 2,656 slew and 4
  capacitance misses on global-route parasitics and inserted 3,397
  buffers in 2,508 nets, resizing 248 cells, in 53 minutes, the longest
  step of the stage (make-signoff-1, without margins: 854 buffers);
  repair_timing left setup at -23.7 ps at one endpoint, the partition
  input u_part0/cmd_valid, and added 148 hold buffers.
* Detailed route (from 08:50): pin access 3 minutes, the 0th iteration with 43,527
  violations (23 min 40 s at 11 threads), the 1st with 11,064, and 0
  violations after the 8th; 1 h 29 min, 33.4 GB at its peak. The flow's
  final report and GDS followed at 10:15.

Top sign-off
------------

**SIGNOFF FAIL lsu_top**, 25 checks pass; failed: ir and record; open:
slack, clocks and electrical; not applicable: frozen, rebuilt, antenna,
faults. Against make-signoff-1's:

=================================================  ===============  ===============
Figure                                             make-signoff-1   make-signoff-2
=================================================  ===============  ===============
Setup at SS, func and capture                      -87.2 ps (555    -122.9 ps (735
                                                   endpoints)       endpoints, TNS
                                                                    -20.86 ns)
Setup at TT                                        met              -1.0 ps (2
                                                                    endpoints)
Hold at SS, TT and FF (func, shift, capture)       -14.8, -1.4,     -5.4, -9.4,
                                                   -3.2 ps          -10.6 ps (3 to
                                                                    5 endpoints)
Slew over 0.32 ns, SS                              1,358 pins       167 pins (worst
                                                                    0.565 ns)
Capacitance over 92.16 fF                          2 pins           0
Clock slew at TT (60 ps)                           129.2 ps, 114    67.1 ps, 1 pin
                                                   pins             (u_sbuf/
                                                                    rd_steer[4])
Port clock skew at SS (44.6 ps)                    76.8 ps          passes
Static IR drop, store window (1.6%)                7.97%            1.312%
Cell area                                          8,069.9 um2      8,832.1 um2
=================================================  ===============  ===============

The worst setup path is again the store buffer macros' read address from
u_sbuf's request registers, the worst hold path an input port into
u_intake's skid register; runs/top_clock_paths1.rst gives the clock
paths of the 20 worst of each and their causes. The ir check fails only
on its pending row, which no longer matches a miss, and record on the
figures that moved (cell area and setup slack against runs/signoff.csv).
The grid of commit 0716bd0 thus meets the drop limit: the store window
reads 112.193 mW and 1.312%, the BIST window 102.072 mW and 0.758%, and
make ir-budget restates them to 1.867% and 1.001% of the top's 2.0%
share (pass).

Flat timing
-----------

make flat-timing read setup -210.4 ps at SS (func, capture and bist, 228
endpoints) and hold -51.5 ps at SS and -31.6 ps at FF. The worst setup
path runs from u_desc/cmd_valid[0] at the east end of the band to
u_part0's cmd_in_valid register: one BUFx4 drives 81 fF over the band,
and the partition's first input buffer reads 604.5 ps behind it. The
beat_store net of make-signoff-1's worst path (-164.6 ps) is the same
kind of long wire.

Probes of make-signoff-1's top
==============================

Before this run, in OpenROAD and OpenSTA sessions kept outside the
repository, on make-signoff-1's top databases (the logs of these probes
were on the machine that ran them and are not kept):

* The flow's own extraction (6_final.spef) and sign-off's SS parasitics
  gave the same slack: setup -87.19 ps (u_sbuf/request[1] into the store
  buffer macro's raddr_in[2]), hold -14.76 ps at SS (u_part0/req_wdata[23]
  into u_arb/g_held[0].wdata_q[23]) and +11.5 ps on that path at FF. The
  flow's repair after global routing had read +0.1 ps, so the gap lies
  between the global route's estimate and the extraction, not between
  the flow and sign-off.
* Partition clock feeds (top-feed-probe-1): the pins' arrivals at SS as
  the tree stage estimated them (M5's clock wire RC) and as extracted,
  against an aim of 256.1 ps: u_part0 261.7 and 173.7 ps, u_part1 250.8
  and 226.0, u_part2 247.0 and 235.7, u_part3 258.4 and 247.3. u_part0's
  last segment, 144 um (100 um on M6 and 44 um on M7 once routed), read
  84.2 ps estimated and 31.6 ps extracted, while the register tree's mean
  agreed (581.1 ps estimated, 578.3 extracted). A partition pin that
  arrives early lets its outputs race into u_arb, which is the hold miss
  above; commit 933399c cuts each feed into segments of at most 60 um so
  that a segment's estimate and its extraction stay close.
* The worst clock slew at TT (129 ps) is behind
  u_arb/u_port_gate/u_icg_gclk_copy25, a gate copy whose sinks lay far
  apart; the span of 40 um of commit 0716bd0 is in this run's tree.
* ECO round on the routed top (eco_route.tcl, from make-signoff-1's
  6_1_fill.odb with its 6_final.spef; clock gates resized above 80 ps of
  output slew, slew and capacitance margins of 20% and 10%, a setup
  margin of 10 ps). Before the round: setup -87.2 ps (TNS -14.124 ns),
  hold -14.8 ps. The round resized 12 clock gates, added 14 port clock
  buffers, repaired 2,019 slew misses (1,371 buffers, 212 resized) and
  595 setup endpoints, for -45.1 ps (TNS -0.869 ns) and hold +10.0 ps on
  the round's own estimate, changing 1,961 cells and moving 5,628
  neighbours; 10,077 nets lost their wires. Its incremental global route
  (3,196 nets to route again) did not end: top-eco-2 (with
  -allow_congestion) was stopped after 50 minutes and top-eco-2b (with
  -allow_congestion and 5 congestion iterations) after about 40, both
  inside the maze router's rip-up and reroute (gdb stacks in
  FastRouteCore::mazeRouteMSMD under GlobalRouter::updateDirtyRoutes).
  No routed ECO database exists for the top.

What this run leaves open
=========================

The top is not signed off: setup at SS (store buffer read address and
read data, wb_ready into u_wbm's skid registers), hold on four input
ports at FF, slew at 167 pins and clock slew at one pin (section 3.3),
and flat timing. The regenerated bump file (signoff/lsu_top_bumps.toml,
written by make top-bumps in the run's checkout) is the one this
sign-off read; the committed copy still holds the old grid's points, and
make signoff writes it again.

The run's length is itself open: the partition's build took 1 h 44 min
(24 minutes more than in make-signoff-1, with the project's test command
beside it for 26 minutes and a detailed route of 40 minutes against 25),
the top's global route stage 1 h 26 min, twice make-signoff-1's, for the
repair of 2,656 slew misses under the new margins, and its detailed
route 1 h 29 min (make-signoff-1: 1 h 08 min). Reckoned from
these stages and make-signoff-1's lanes (about 55 minutes after the
top's build), the whole target now needs about six hours from a clean
checkout; this run measured 5 h 58 min (section 1).

No ECO round has completed on the top: the round of section 4 repairs
on make-signoff-1's database, but its incremental global route did not
end on a detailed-routed top with 10,077 nets stripped.
