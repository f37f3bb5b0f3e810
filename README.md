# Ontario-LSU

Ontario-LSU is the typed-buffer load-store unit of a GPU shader core compute
unit, built in ASAP7 for a 1.12 GHz core clock at SS (0.63 V, 100 C). It
decodes 128-bit buffer descriptors from a 256-entry descriptor cache, steers
32-lane operations to four copies of one hardened eight-lane partition
(`lsu_part`, placed as `u_part0` to `u_part3` under the top level `lsu_top`),
moves 32-byte sectors over one L1 port, converts and swizzles packed and
normalized formats, and writes lane data back to the register file. Stores
are converted, packed and written with a byte mask. The block has 25 SRAM
macros, an AHB-Lite register port on the fabric clock, an IEEE 1149.1 TAP
and its own memory BIST.

![Partition after detailed routing](runs/pictures/lsu_part_route.png)

The routed partition's final database, run part-vt-3 on run part-route-4
(make part-route-picture): the four staging register files and the
pending-element table along the north edge, and every port on the south
edge.

![Top after detailed routing](runs/pictures/lsu_top_route.png)

The routed top of the first full make signoff run, make-signoff-1 (make
top-picture on its database): the four partitions in a row with empty
channels between them, the band of top logic beneath and the descriptor
cache's column to the east.

The design is **not signed off** as a whole. The partition is: sign-off
run 8 reads **SIGNOFF PASS lsu_part** in every mode and corner (27 checks
pass, the rest not applicable; runs/signoff_part8.rst), on the final
database of run part-vt-3. That database is a full rebuild on the RTL
change of commit f46329c (part-route-4, 50 minutes at twelve threads),
one ECO round that routed only the changed nets again (part-eco-7), and
49 endpoint registers swapped to SLVT (part-vt-3); setup is +2.7 ps at
SS and hold +8.6 ps at FF (runs/part_route4.rst).

The top is not signed off. The first full `make signoff` run from a
clean checkout (make-signoff-1, commit 3f6c435, 4 h 04 min;
runs/make_signoff1.rst) rebuilt both levels to GDS: the partition again
reads SIGNOFF PASS, with the same figures as run 8, and the top, built
this time from the partition's final views, reads SIGNOFF FAIL with 25 checks passing (its
sign-off step was killed for memory in the run and run again on its
folder; macros fails only on a pending row that no longer matches a
miss, now removed). Open at
the top: setup -87.2 ps at SS (the store buffer macros' read address from
u_sbuf's request registers) and hold -14.8 ps at SS (partition outputs
into u_arb); slew over 0.32 ns at 1,358 pins; clock slew and port skew;
IR drop 7.97% against 1.6%. Each has its row in signoff/pending. The
top's flow has since been changed for these misses (a denser M8 and M9
grid, gate copies kept within 40 um, repair margins after global
routing, partition clock feeds cut into segments of at most 60 um). The
second full run (make-signoff-2, commit 933399c;
runs/make_signoff2.rst) signed the partition off again, with every step
of its lane passing but xcheck, and took the top on this flow through
its tree (setup +0.1 ps, hold +10.0 ps) and global route (0 overflow,
setup -23.7 ps at one endpoint after repair) to a detailed route with
0 violations and its GDS; the run was then stopped, for lack of time,
before the top's sign-off and scripts gave a verdict. No
ECO round has completed on the top.

## RTL freeze

The RTL is frozen at commit 68e01e0 (runs/rtl_freeze.rst). From that
commit on, an RTL change needs a reason from a report line, a review
finding or a failing test, named in its commit message.

One change has been made since: the partition frees an operation-context
FIFO entry at extraction's merge stage, the entry's last reader, instead
of when beat assembly takes the load's last row. Its reason is the
sign-off goals check on the top (bench_load_b32_cycles_per_wave 4.04
against 4, two extra cycles over 47 waves): the L1 return input stage of
commit aee2800 made each entry live 64 cycles, so the 16-entry FIFO
stalled address generation once every 16 waves. After it, signoff --only
lock,design,bench,goals passes on the top (4, 8 and 16 cycles a wave,
16 of 16 bench runs) and on the partition (14 of 14 bench runs), and
make ci's coverage and mutant checks pass on both levels. The routed
databases recorded below predate it, except where a row names a later
partition run. Coverage (90% of
lines and branches) and the mutant bars are checked on both levels by
`make ci` at every landing commit.

## Status

The following table holds the specification's targets against the measured
results, with the commit and run of each figure. Runs are listed in
runs/index.rst, and every miss stands in signoff/pending with its figure.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Load issue rate, 32-bit wave | 4 cycles | 4.00 (4.04 at the RTL freeze; context FIFO entry now freed at extraction's merge stage) | RTL change after the freeze (see RTL freeze), signoff --only lock,design,bench,goals on the top, and the top bench in make ci |
| Load issue rate, 64-bit wave | 8 cycles | 8.00 | 14959bf, top bench in make ci |
| Load issue rate, 128-bit wave | 16 cycles | 16.00 | 14959bf, top bench in make ci |
| Sector to lane data | 10 edges | 10 (wb_valid at edge 10, transfer at edge 11) | 14959bf, top bench in make ci |
| Bench runs | every run passes | partition 14 of 14, top 16 of 16 | signoff-part-8 on part-vt-3; signoff-top-2 on top-route-7; the same in make-signoff-1; partition again in make-signoff-2 |
| Gate-level bench | every run passes | partition and top, synthesized and final netlists, 22 of 22 each | signoff gatesim in signoff-part-8 and signoff-top-2 |
| Coverage, lines and branches | 90% | partition and top pass (make ci at every landing; the partition's coverage check in signoff-part-8); figures of the freeze: partition 99.78% and 99.81%, top 99.77% and 99.49% | signoff-part-8; 68e01e0 (top), runs/rtl_freeze.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass their bars (signoff-part-8; make ci); figures of the freeze: partition 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | signoff-part-8; 68e01e0 (top) |
| Partition setup WNS, placed, func, capture, bist | -45 ps or better | +0.9 ps | 771c8ae with setup repair on placement, part-place-5 |
| Partition setup WNS, placed, shift | -45 ps or better | +550.3 ps | 771c8ae, part-place-5 |
| Partition setup and hold after the tree (flow's mode) | 0 | **-8.1 ps**, +10.0 ps (2,765 hold buffers, 20 ps setup margin) | 30103d5 with RTL f46329c, part-route-4 |
| Partition setup and hold, routed, sign-off | 0 | setup +2.7 ps at SS, +59.4 at TT, +89.9 at FF (func, capture, bist), shift +390.8 ps; hold +12.8, +13.0, +8.6 ps; before the rounds -21.5 ps setup, -38.8 ps output setup and -2.2 ps hold (signoff --only slack on part-route-4) | signoff-part-8 on part-vt-3; the same in make-signoff-1 and make-signoff-2 |
| Top setup WNS, placed, func, capture, bist | -45 ps or better | +0.2 ps (flow's mode) | top-route-7 |
| Top setup and hold after the tree (flow's mode) | 0 | +0.1 ps, hold +10.0 ps (1,690 hold buffers); shift-mode hold repair 87 buffers; 867 gate copies within 40 um; partition clock feeds cut by 12 buffers, pins at 303.7 to 325.9 ps at SS against an aim of 313.0; tree stage 14 minutes (make-signoff-1: -5.3 ps, 1,276 buffers) | make-signoff-2 (commit 933399c) |
| Top global route | 0 overflow | 0, 1,714,231 um (22 min); repair with 30% slew and 20% capacitance margins: 2,656 slew misses, 3,397 buffers in 2,508 nets (53 min); on its parasitics setup **-23.7 ps** after repair (1 endpoint, u_part0/cmd_valid), 148 hold buffers (make-signoff-1, no margins: 1,715,301 um, 854 buffers, +0.1 ps) | make-signoff-2 (commit 933399c) |
| Top setup and hold, routed, sign-off | 0 | **-87.2 ps** setup at SS (555 endpoints: u_sbuf's request registers into the store buffer macros' read address, u_arb's clock-gate enables, u_intake's g_bus registers), met at TT and FF; hold **-14.8 ps** at SS, **-1.4 ps** at TT, **-3.2 ps** at FF (11, 1 and 4 endpoints); top-route-7 read -82.8 ps and -11.3 ps | make-signoff-1 (its sign-off, run again on the same folder) |
| Top slew and capacitance, sign-off | 0.32 ns, 92.16 fF | **1,358 pins** over 0.32 ns at SS (worst 0.680 ns), 2 pins over 92.16 fF (worst 95.7 fF); top-route-7: 1,208 pins | make-signoff-1 |
| Top clock slew at TT and port clock skew | 60 ps, 5% of the period | **129.2 ps** (114 of 11,307 clock pins over), port skew **76.8 ps** at SS (36 of 1,985 port registers over); top-route-7: 131.6 ps, 62.9 ps | make-signoff-1 (its sign-off, run again) |
| Partition cells (estimate) | 26,000 | **73,840 (2.8 times)** | signoff size in signoff-part-8 |
| Top cells (estimate) | 16,000 | **37,632 (2.4 times)** | make-signoff-1 (sign-off size) |
| Partition utilization | 53% | 53% at the floorplan, 51% after placement; 56.3% in sign-off's reading of the final database | part-route-4; signoff-part-8 |
| Channels between partitions | 12 um at most | 11.77 um | 869e6a4, top-route-5 |
| Band height | 75 um at least | 107.5 um | 869e6a4, top-route-5 |
| Outline | 2:1, long side south | 590.4 x 295.4 um | 869e6a4, top-route-5 |
| Partition scan chains | 8, within 5% of the mean | 8 of 1,594 to 1,595 (12,758 flip-flops, 0.05%), traced on the final database, shift simulation PASS | make-signoff-2 (the target's own part-scan-trace, scan-balance-lsu_part and scan-shift-lsu_part); make-signoff-1 (run by hand after the target, which lacked the trace) |
| Top scan chains | 32, within 5% of the mean | 32 of 1,947 to 1,948 (62,328 flip-flops, 0.04%) through top and partitions, traced on the final databases, shift simulation PASS | make-signoff-1 (top-scan-trace, scan-balance-lsu_top and scan-shift-lsu_top run after the target) |
| SLVT share | 25% at most | partition 18.9%, top 13.4% (top cells only) | make-signoff-2 (slvt-share-lsu_part); make-signoff-1 (slvt-share-lsu_top) |
| Partition clock insertion at SS and FF | fixed and documented | 324.3 and 163.1 ps (mean), spread 73.3 and 36.6 ps, now the top's PART_CLOCK_INSERTION; top-route-7 was balanced to part-route-4's 323.7 and 162.7 | make part-clock on part-vt-3 and on part-route-4 |
| Partition clock pins at the top | partition insertion behind the top's mean | 251.7 to 273.7 ps at SS against 258.9 (FF 136.6 to 178.9 against 144.5; u_part0's pin 34 ps late at FF) | top-route-7 tree |
| Partition clock-pin slew at TT | 60 ps | 52.7 ps | signoff-part-8 on part-vt-3 |
| Partition port clock skew | 5% of the period | 38.2 ps (every clock item of sign-off passes) | signoff-part-8 on part-vt-3 |
| Global route overflow | 0 | partition 0; top 0 | make-signoff-1 |
| Detailed route, GDS, DRC, LVS | clean | partition 0 router violations, GDS, DRC PASS, LVS PASS; top 0 router violations after 10 iterations (1 h 08 min at 11 threads), GDS, DRC PASS (0), LVS PASS | make-signoff-1 |
| Static IR drop | 1.6% top, 0.8% partition | partition 0.347% (store, 20.4 mW) and 0.749% (BIST group 1, 34.4 mW), restated 0.484% and 0.925% of its 1.0% share (IR BUDGET PASS); top **7.97%** of VDD and **3.32%** of VSS at the store buffer macro u_sbuf/g_macro[3] (111.2 mW), restated **11.35%** (store), 6.51% and 6.28% (BIST) of its 2.0% share; the grid of commit 0716bd0 read 1.12% and 1.13% in a probe of top-route-7's database | make-signoff-1 (power runs with the levels check and ir_budget.py of 8f2f587); the partition's figures again in make-signoff-2 |
| Flat timing across the hierarchy | 0 | func: setup **-164.6 ps** at SS (into u_part0 over a 96 fF net to four partitions), hold **-61.7 ps** at SS and **-30.1 ps** at FF; top-route-7 in every mode: -82.8 ps, -59.0 and -33.5 ps. The script at make-signoff-1's commit read -605.8 ps from 246 scan paths left at one period and failed on 2,351 open drivers; both fixed in 2fe76c1 | make flat-timing of 2fe76c1 on make-signoff-1 (func) and on top-route-7 |
| Final-netlist BIST | every macro passes, fault reported | PASS on the final netlists | make-signoff-1 (bist-netlist) |
| No unknown control output after reset (netlists) | none unknown | PASS on the final netlists; on the RTL, PASS as Yosys elaborates it (xcheck-elaborated), while Icarus rejects rtl/lsu_top_arb.sv (xcheck, listed) | make-signoff-1 (xcheck-netlist, xcheck, xcheck-elaborated) |
| Scan shift on final netlists | every chain | partition PASS (8 chains), top PASS (32 chains) | make-signoff-1 (run after the target's trace step was added) |
| Sign-off, both levels, every mode | SIGNOFF PASS | partition **SIGNOFF PASS** (28 checks pass); top SIGNOFF FAIL: 25 pass, macros fails on a stale pending row, slack, electrical, clocks and ir open | make-signoff-1 (the top's sign-off run again on its folder after being killed for memory); earlier signoff-part-8 and signoff-top-2 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
specification lock, the reference model's self-test, the vector regeneration
check, the project scripts' self-tests (with the scan trace's netlist
cases), the sign-off command's design, bench, mutant and coverage checks on
both levels, the partition flow through global placement with the placement
and floorplan checks, and `signoff run --early` on both levels. It ends with
a line of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the sign-off command on each level in every mode, the power runs of each
window, and the project's own scripts (scan trace, balance and shift
simulation on the final netlists, SLVT share, IR restatement, four-state
reset checks on the RTL and the final netlists, final-netlist BIST, flat
timing across the hierarchy). The partition is built first; its sign-off
lane then runs beside the top's build, and the top's sign-off, power runs
and scripts run side by side, with pinned thread counts. It ends with one
verdict line a step and a count. Its first full run took 4 h 04 min
(runs/make_signoff1.rst); the second, on the top's later flow, was
stopped in the top's lanes after 5 h 26 min, its top built to GDS in
3 h 25 min
(runs/make_signoff2.rst). `make signoff-build` runs both builds alone,
and the lanes run on their own as `make signoff-lane-part`,
`signoff-lane-top-signoff`, `signoff-lane-top-power` and
`signoff-lane-top-scripts`. Other targets are listed by `make help`, and
`make model` runs the protocol models.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys, the ASAP7 platform
of the flow, Verilator, Icarus Verilog, KLayout and Python 3.11. `make model`
also needs rumur, and the picture targets ImageMagick, both from the Debian
packages.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and macro models |
| model/ | bit-exact reference model, vector generator, Murphi protocol models |
| tests/cases/ | vectors and the project scripts' good and bad inputs |
| flow/ | constraints by mode, flow settings and Tcl hooks for both levels |
| scripts/ | project checks that the sign-off command does not make |
| signoff/ | sign-off configurations, the specification's limits, open items |
| doc/ | specification, interface specification, review table |
| runs/ | run table, run records, pictures and report excerpts |

## Open items

- The top (runs/make_signoff1.rst), each with its row in signoff/pending:
  setup -87.2 ps at SS (the store buffer macros' read address, u_arb's
  clock-gate enables, u_intake registers behind slewed inputs); hold
  -14.8 ps at SS on partition outputs into u_arb; slew over 0.32 ns at
  1,358 pins and capacitance at 2, on nets that the top's repair read
  with global-route parasitics and no margin; clock slew 129.2 ps at TT
  behind gate copies whose sinks lie far apart, and port skew 76.8 ps at
  SS; the static IR
  drop of 7.97% at the east store buffer macro against 1.6%. The flow of
  commit 0716bd0 answers the slew, clock slew and IR misses (repair
  margins of 30% and 20%, gate copies within 40 um, M8 and M9 straps a
  pair every 8 um, which a probe of top-route-7 read at 1.12%); in
  make-signoff-2 it reached a routed top and GDS, not yet sign-off. No ECO round has completed on the top: the rounds tried
  (top-eco-1 on an earlier top; top-eco-2 and top-eco-2b on
  make-signoff-1's, which repaired setup to -45.1 ps on their own
  estimate) did not finish their incremental global route
  (runs/make_signoff2.rst, section 4).
- The top's tree in make-signoff-2 has its register root 56 ps later
  than make-signoff-1's (637.3 ps at SS), since the buffers that cut the
  partition feeds slowed u_part0's feed to 306.1 ps; the later root adds
  on-chip variation to every top path. The top's repair after global
  routing with the new margins took 53 minutes (3,397 buffers).
- make signoff's first run (make-signoff-1) lacked the scan traces, so
  four scan steps failed on a missing chain report; they were run by hand
  afterwards and pass, and the target traces both levels from commit
  28feadb. Its flat timing and top power runs were those of commit
  3f6c435 (mended in 2fe76c1 and 8f2f587), and its top sign-off was
  killed for memory when runs were started beside it by hand, and run
  again on the same folder (runs/make_signoff1.rst). In make-signoff-2
  the partition's lane ran every step with these changes and each gave
  its verdict (the scan trace, balance and shift pass); the top's lanes
  have not run end to end since.
- make signoff now needs about six hours from a clean checkout
  (make-signoff-2: partition 1 h 44 min, the top's global route stage
  1 h 26 min, detailed route 1 h 29 min, then about an hour of lanes),
  so a run must be planned to that length. The partition's ECO and
  threshold-voltage rounds rerun at every call, and the flow's stages
  rerun by file dates, not by their inputs' content.
- make xcheck fails: Icarus rejects the top arbiter's RTL
  (rtl/lsu_top_arb.sv lines 204 to 218, a loop variable in an index of a
  two-dimensional packed array), so the four-state bench does not run on
  the RTL as written; make xcheck-elaborated runs it on the RTL as Yosys
  elaborates it and passes.
- The threshold-voltage round's pick session holds cells that are already
  SLVT, since OpenROAD's swap move sized 17 of them up in run part-vt-2,
  which the round's own check stopped (runs/part_route4.rst).
- The top's two scan_en branch buffers had their supply pins on no net
  in a routed database (global_connect leaves held cells alone); the
  final report joins them (supply_connect.tcl), and the grid check passes
  on top-route-7.
- Flat timing across the hierarchy fails (make-signoff-1, func): setup
  -164.6 ps at SS on the top's net from u_intake/beat_store to the four
  partitions' inputs (one BUFx5 at 96 fF, 511 ps of wire and hold
  buffer, which the partition's Liberty view reads shorter than flat
  timing does), hold -61.7 ps at SS on input ports into u_intake (flat
  timing references the port budgets to a partition register near the
  mean arrival of all registers, which the top's own sign-off does not)
  and -37.6 ps on partition outputs into u_arb, whose clock arrives 74 ps
  after the launching partition register at FF. Its two faults of
  earlier runs, the scan_in bound read as no valid endpoint and 2,351
  open drivers counted as unannotated, are mended (commit 2fe76c1).
- The top's power runs counted no partition when run without the levels
  check (29.8 of 111.4 mW); from commit 8f2f587 they take it along, and
  make ir-budget measures every window (top 11.35% restated against
  2.0%).
- Memory: the top's detailed route (about 27 GB) and the partition's
  (about 30 GB) cannot run together on this machine, and the top's
  sign-off (about 10 GB in its main process) was killed when flat timing
  and two power runs were started beside it.
- The bench's checks that no staging macro gets two read addresses in a
  cycle and that beat_ready stays high out of reset need signals inside
  the design, which the sign-off bench may not reach. They wait for
  assertions in the RTL.
- The store stream takes 35.6 cycles a wave in the bench against the plan's
  estimate of 20. The specification sets no target for it.
