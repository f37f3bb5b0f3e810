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

The routed top, run top-route-7 (make top-picture): the four partitions
in a row with empty channels between them, the band of top logic beneath
and the descriptor cache's column to the east.

The design is **not signed off** as a whole. The partition is: sign-off
run 8 reads **SIGNOFF PASS lsu_part** in every mode and corner (27 checks
pass, the rest not applicable; runs/signoff_part8.rst), on the final
database of run part-vt-3. That database is a full rebuild on the RTL
change of commit f46329c (part-route-4, 50 minutes at twelve threads),
one ECO round that routed only the changed nets again (part-eco-7), and
49 endpoint registers swapped to SLVT (part-vt-3); setup is +2.7 ps at
SS and hold +8.6 ps at FF (runs/part_route4.rst).

The top is not signed off. It was rebuilt on the signed-off partition
(run top-route-7: ICGx4 gate copies, constant bits folded across modules,
global routing in 22 minutes and detailed routing to 0 violations in
1 h 07 min; runs/top_route7.rst). Its sign-off run 2 reads SIGNOFF FAIL
with 24 checks passing, rtl, levels, goals, DRC and LVS among them
(runs/signoff_top2.rst). Open: setup -82.8 ps at SS (u_arb's clock-gate
enables and u_intake registers behind slewed inputs) and hold -11.3 ps at
FF; slew over 0.32 ns at 1,208 pins; clock slew 131.6 ps at TT and port
skew 62.9 ps; IR drop 7.96% against 1.6%; and macros fails, since this
trial build placed the top on the partition's tree-stage abstract. Each
has its row in signoff/pending. No ECO round has run on this top.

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
| Bench runs | every run passes | partition 14 of 14, top 16 of 16 | signoff-part-8 on part-vt-3; signoff-top-2 on top-route-7 |
| Gate-level bench | every run passes | partition and top, synthesized and final netlists, 22 of 22 each | signoff gatesim in signoff-part-8 and signoff-top-2 |
| Coverage, lines and branches | 90% | partition and top pass (make ci at every landing; the partition's coverage check in signoff-part-8); figures of the freeze: partition 99.78% and 99.81%, top 99.77% and 99.49% | signoff-part-8; 68e01e0 (top), runs/rtl_freeze.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass their bars (signoff-part-8; make ci); figures of the freeze: partition 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | signoff-part-8; 68e01e0 (top) |
| Partition setup WNS, placed, func, capture, bist | -45 ps or better | +0.9 ps | 771c8ae with setup repair on placement, part-place-5 |
| Partition setup WNS, placed, shift | -45 ps or better | +550.3 ps | 771c8ae, part-place-5 |
| Partition setup and hold after the tree (flow's mode) | 0 | **-8.1 ps**, +10.0 ps (2,765 hold buffers, 20 ps setup margin) | 30103d5 with RTL f46329c, part-route-4 |
| Partition setup and hold, routed, sign-off | 0 | setup +2.7 ps at SS, +59.4 at TT, +89.9 at FF (func, capture, bist), shift +390.8 ps; hold +12.8, +13.0, +8.6 ps; before the rounds -21.5 ps setup, -38.8 ps output setup and -2.2 ps hold (signoff --only slack on part-route-4) | signoff-part-8 on part-vt-3 |
| Top setup WNS, placed, func, capture, bist | -45 ps or better | +0.2 ps (flow's mode) | top-route-7 |
| Top setup and hold after the tree (flow's mode) | 0 | +0.6 ps, hold +10.0 ps (969 hold buffers); shift hold -71.9 to +10.0 ps by mode_hold_repair (73 buffers); tree stage 10 minutes | top-route-7 |
| Top global route | 0 overflow | 0, 1,705,486 um, 14 extra iterations (22 min); on its parasitics setup +0.1 ps and hold +10.0 ps after repair (176 hold buffers) | top-route-7 |
| Top setup and hold, routed, sign-off | 0 | **-82.8 ps** setup at SS (584 endpoints: u_arb's held-data clock-gate enables from req_ready[0], u_intake's g_bus[0].data_q registers), met at TT and FF; hold **-2.6 ps** at SS, **-7.6 ps** at TT, **-11.3 ps** at FF (5, 6 and 45 endpoints); run 1 on top-route-6c read -80.6 ps and -58.7 ps | signoff-top-2 on top-route-7 |
| Top slew and capacitance, sign-off | 0.32 ns, 92.16 fF | **1,208 pins** over 0.32 ns at SS (worst 0.630 ns), 4 pins over 92.16 fF (worst 104.3 fF); run 1: 1,768 pins | signoff-top-2 on top-route-7 |
| Top clock slew at TT and port clock skew | 60 ps, 5% of the period | **131.6 ps** (134 of 11,307 clock pins over), port skew **62.9 ps** at SS (10 of 1,985 port registers over); run 1 with ICGx2 copies: 209.9 ps, 642 pins, 101.7 ps | signoff-top-2 on top-route-7 |
| Partition cells (estimate) | 26,000 | **73,840 (2.8 times)** | signoff size in signoff-part-8 |
| Top cells (estimate) | 16,000 | **37,641 (2.4 times)** | top-route-7 synthesis |
| Partition utilization | 53% | 53% at the floorplan, 51% after placement; 56.3% in sign-off's reading of the final database | part-route-4; signoff-part-8 |
| Channels between partitions | 12 um at most | 11.77 um | 869e6a4, top-route-5 |
| Band height | 75 um at least | 107.5 um | 869e6a4, top-route-5 |
| Outline | 2:1, long side south | 590.4 x 295.4 um | 869e6a4, top-route-5 |
| Partition scan chains | 8, within 5% of the mean | 8 of 1,595 to 1,596 (0.047%), traced on the final database, shift simulation PASS | part-vt-3 (make part-scan-trace, scan-shift-lsu_part, scan-balance-lsu_part) |
| Top scan chains | 32, within 5% of the mean | 32 of 1,947 to 1,948 (0.039%) through top and partitions, traced on the final databases, shift simulation PASS | top-route-7 with part-vt-3 (make top-scan-trace, scan-balance-lsu_top, scan-shift-lsu_top) |
| SLVT share | 25% at most | partition 18.9%, top 13.4% (top cells only) | part-vt-3 and top-route-7 (make slvt-share-lsu_part, slvt-share-lsu_top) |
| Partition clock insertion at SS and FF | fixed and documented | 324.3 and 163.1 ps (mean), spread 73.3 and 36.6 ps, now the top's PART_CLOCK_INSERTION; top-route-7 was balanced to part-route-4's 323.7 and 162.7 | make part-clock on part-vt-3 and on part-route-4 |
| Partition clock pins at the top | partition insertion behind the top's mean | 251.7 to 273.7 ps at SS against 258.9 (FF 136.6 to 178.9 against 144.5; u_part0's pin 34 ps late at FF) | top-route-7 tree |
| Partition clock-pin slew at TT | 60 ps | 52.7 ps | signoff-part-8 on part-vt-3 |
| Partition port clock skew | 5% of the period | 38.2 ps (every clock item of sign-off passes) | signoff-part-8 on part-vt-3 |
| Global route overflow | 0 | partition 0; top 0 | part-route-4; top-route-7 |
| Detailed route, GDS, DRC, LVS | clean | partition 0 router violations (part-route-4 and part-eco-7), GDS, DRC PASS, LVS PASS; top 0 router violations after 10 iterations (1 h 07 min at 12 threads), GDS, DRC PASS, LVS PASS | signoff-part-8 on part-vt-3; top-route-7, signoff-top-2 |
| Static IR drop | 1.6% top, 0.8% partition | partition 0.347% (store, 20.4 mW) and 0.749% (BIST group 1, 34.4 mW), restated 0.484% and 0.925% of its 1.0% share (IR BUDGET PASS); top **7.96%** of VDD and **3.32%** of VSS at the store buffer macro u_sbuf/g_macro[3] | make power-part and ir-budget-part on part-vt-3; signoff-top-2 on top-route-7 |
| Flat timing across the hierarchy | 0 | setup **-573.7 ps** at SS into the partitions (func, capture, bist), hold **-59.0 ps**; every session also fails on SDC warnings for the partitions' scan_in pins; not traced | make flat-timing on top-route-7 and part-vt-3 |
| Final-netlist BIST | every macro passes, fault reported | PASS on the final netlists | make bist-netlist on top-route-7 and part-vt-3 |
| No unknown control output after reset (netlists) | none unknown | PASS on the final netlists | make xcheck-netlist on top-route-7 and part-vt-3 |
| Scan shift on final netlists | every chain | partition PASS (8 chains), top PASS (32 chains) | make scan-shift-lsu_part on part-vt-3, scan-shift-lsu_top on top-route-7 |
| Sign-off, both levels, every mode | SIGNOFF PASS | partition **SIGNOFF PASS** (27 checks pass); top SIGNOFF FAIL: 24 pass, macros fails (tree-stage abstract in this trial build), slack, electrical, clocks and ir open | signoff-part-8 on part-vt-3; signoff-top-2 on top-route-7 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
specification lock, the reference model's self-test, the vector regeneration
check, the project scripts' self-tests (with the scan trace's netlist
cases), the sign-off command's design, bench, mutant and coverage checks on
both levels, the partition flow through global placement with the placement
and floorplan checks, and `signoff run --early` on both levels. It ends with
a line of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each level in every mode, and then the project's own
scripts (`make scripts-check`: IR restatement, four-state reset check, scan
balance, SLVT share, scan shift simulation on the final netlists, flat
timing across the hierarchy). Other targets are listed by `make help`, and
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

- The top (runs/signoff_top2.rst), each with its row in signoff/pending:
  setup -82.8 ps at SS on u_arb's held-data clock-gate enables and on
  u_intake registers behind slewed inputs; hold -11.3 ps at FF at 45
  endpoints; slew over 0.32 ns at 1,208 pins and capacitance at 4, on
  nets that the top's repair read with global-route parasitics and no
  slew margin; clock slew 131.6 ps at TT behind ICGx4 gate copies whose
  twelve sinks lie far apart (the copies need clustering by distance as
  well as by count) and port skew 62.9 ps; the static IR drop of 7.96% at
  the east store buffer macro against 1.6%; and the macros miss of this
  trial build, which placed the top on the partition's tree-stage
  abstract. No ECO round has run on this top: the one round tried on the
  earlier top (top-eco-1) did not finish its incremental global route.
- make signoff, which rebuilds both levels from a clean checkout, has not
  yet run end to end; this session's results came from its stages run by
  hand as each record says (runs/part_route4.rst, runs/top_route7.rst).
- The threshold-voltage round's pick session holds cells that are already
  SLVT, since OpenROAD's swap move sized 17 of them up in run part-vt-2,
  which the round's own check stopped (runs/part_route4.rst).
- The top's two scan_en branch buffers had their supply pins on no net
  in a routed database (global_connect leaves held cells alone); the
  final report joins them (supply_connect.tcl), and the grid check passes
  on top-route-7.
- Flat timing across the hierarchy (make flat-timing) fails in every
  mode: setup -573.7 ps at SS into the partitions, hold -59.0 ps, SDC
  warnings on the partitions' scan_in pins and 2,351 drivers without
  extraction in each session; not traced (runs/top_route7.rst).
- make power-runs on top-route-7 reads 7.10% (store) and 4.06% (BIST
  group 0) of VDD at u_sbuf/g_macro[3], and make ir-budget fails on the
  top's windows: their --only power,ir reports count 11.8 and 9.7 mW of
  macro power, below the four partitions' 4 x 20.4 mW, where the whole
  sign-off run 2 counted 93.4 mW; not traced further. The script now
  reads a check whose miss is listed as open as measured (it had stopped
  on 'did not run (status open)').
- The top's detailed route (about 27 GB) and the partition's (about 30
  GB) cannot run together on this machine. The partition's ECO round
  (26.6 GB) ran beside the top's global routing.
- The bench's checks that no staging macro gets two read addresses in a
  cycle and that beat_ready stays high out of reset need signals inside
  the design, which the sign-off bench may not reach. They wait for
  assertions in the RTL.
- The store stream takes 35.6 cycles a wave in the bench against the plan's
  estimate of 20. The specification sets no target for it.
