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

The routed partition, run part-route-3 of commit 869e6a4 (make
part-route-picture): the four staging register files and the
pending-element table along the north edge, and every port on the south
edge.

![Top after its clock tree](runs/pictures/lsu_top_cts.png)

The top after its tree stage, run top-route-6 of commit a826943 (make
top-picture): the four partitions in a row with empty channels between
them, the band of top logic beneath and the descriptor cache's column to
the east.

The design is **not signed off**. The partition is routed to GDS with no
router violation. Its final database is that of two ECO rounds on run
part-route-3 (runs part-eco-5 and part-eco-6): the late port registers'
clock gates moved one buffer up the tree, repair on each round's
extraction, and every net routed again. Its sign-off run 6 leaves only
setup open: -74.6 ps at SS (246 endpoints, TT -9.7 ps, FF met), on the
fan-outs of the ready inputs and on buffers that the rounds added and
read as wire-free. Slew and port clock skew, open in run 4, pass
(runs/part_eco5.rst, runs/part_eco6.rst, runs/signoff_part6.rst). The top feeds the
partition clock pins from the clock port and delays its own register tree
to match the partition's insertion delay. With the channels between
partitions kept free of cells, it routed globally with no overflow in
half the earlier time and stood at -2.6 ps setup and +10.0 ps hold after
repair (run top-route-6, runs/top_route6.rst). The top has no detailed
route, GDS or sign-off run.

## RTL freeze

The RTL is frozen at commit 68e01e0 (runs/rtl_freeze.rst). From that
commit on, an RTL change needs a reason from a report line, a review
finding or a failing test, named in its commit message. Coverage (90% of
lines and branches) and the mutant bars are checked on both levels by
`make ci` at every landing commit.

## Status

The following table holds the specification's targets against the measured
results, with the commit and run of each figure. Runs are listed in
runs/index.rst, and every miss stands in signoff/pending with its figure.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Load issue rate, 32-bit wave | 4 cycles | **4.04** (two cycles over 47 measured waves) | 14959bf (RTL 68e01e0), top bench in make ci |
| Load issue rate, 64-bit wave | 8 cycles | 8.00 | 14959bf, top bench in make ci |
| Load issue rate, 128-bit wave | 16 cycles | 16.00 | 14959bf, top bench in make ci |
| Sector to lane data | 10 edges | 10 (wb_valid at edge 10, transfer at edge 11) | 14959bf, top bench in make ci |
| Bench runs | every run passes | top 16 of 16, partition 14 of 14 | 14959bf, make ci; signoff-part-6 on part-eco-6 |
| Gate-level bench | every run passes | partition, synthesized and final netlists, 22 of 22 | signoff gatesim in signoff-part-6 on part-eco-6 |
| Coverage, lines and branches | 90% | partition 99.78% and 99.81%, top 99.77% and 99.49% | signoff-part-6; 68e01e0 (top), runs/rtl_freeze.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | signoff-part-6; 68e01e0 (top) |
| Partition setup WNS, placed, func, capture, bist | -45 ps or better | +0.9 ps | 771c8ae with setup repair on placement, part-place-5 |
| Partition setup WNS, placed, shift | -45 ps or better | +550.3 ps | 771c8ae, part-place-5 |
| Partition setup and hold after the tree (flow's mode) | 0 | **-18.4 ps**, +10.0 ps (1,609 hold buffers) | 869e6a4, part-route-3 |
| Partition setup and hold, routed, sign-off | 0 | **-74.6 ps** at SS (246 endpoints: 123 from wb_ready, 80 from req_ready), TT **-9.7 ps**, FF met; output setup **-1.1 ps**; hold +8.4 ps | signoff-part-6 on part-eco-6 (run 5 on part-eco-5: -96.5 ps) |
| Top setup WNS, placed, func, capture, bist | -45 ps or better | +0.3 ps (flow's mode) | a826943, top-route-6 |
| Top setup and hold after the tree (flow's mode) | 0 | **-18.6 ps** at 194 endpoints, hold +10.0 ps (1,934 hold buffers); shift hold -80.7 to +10.1 ps by mode_hold_repair (146 buffers) | a826943, top-route-6 |
| Top global route | 0 overflow | 0, 1,734,774 um, 9 extra iterations (36 min); on its parasitics setup -2.6 ps at 6 endpoints and hold +10.0 ps after repair | a826943, top-route-6 |
| Partition cells (estimate) | 26,000 | **74,529 (2.9 times)** | signoff size in signoff-part-6 |
| Top cells (estimate) | 16,000 | **37,828 (2.4 times)** | 869e6a4, top-route-5 synthesis |
| Partition utilization | 53% | 53% at the floorplan, 51% after placement | 869e6a4, part-route-3 |
| Channels between partitions | 12 um at most | 11.77 um | 869e6a4, top-route-5 |
| Band height | 75 um at least | 107.5 um | 869e6a4, top-route-5 |
| Outline | 2:1, long side south | 590.4 x 295.4 um | 869e6a4, top-route-5 |
| Partition scan chains | 8, within 5% of the mean | 8 of 1,595 to 1,596 (0.047%), traced on the final database, shift simulation PASS | part-eco-6 (make part-scan-trace, scan-shift-lsu_part, scan-balance-lsu_part) |
| Top scan chains | 32, within 5% of the mean | 32 segments of 353 to 354 top cells stitched, not traced on a final database | 869e6a4, top-route-5 |
| SLVT share | 25% at most | partition 19.4%, top 10.0% | part-eco-6 (make slvt-share-lsu_part); 2ce3d95, top-route-1 |
| Partition clock insertion at SS and FF | fixed and documented | 334.8 and 168.1 ps (mean), spread 112.9 and 59.3 ps; the top was balanced to part-route-3's 336.4 and 169.0 | make part-clock on part-eco-6; 869e6a4, part-route-3 |
| Partition clock pins at the top | partition insertion behind the top's mean | 264.3 to 281.2 ps at SS against 273.6 (FF 145.2 to 181.7 against 149.0) | a826943, top-route-6 tree |
| Partition clock-pin slew at TT | 60 ps | passes | signoff-part-6 on part-eco-6 |
| Partition port clock skew | 5% of the period | passes (every clock item of sign-off); the first ECO round moved the request unit's 24 output clock gates one buffer up the tree | 420d8fc, signoff-part-5 on part-eco-5; signoff-part-6 |
| Global route overflow | 0 | partition 0; top 0 | 869e6a4, part-route-3 and top-route-5 |
| Detailed route, GDS, DRC, LVS | clean | partition 0 router violations, GDS, DRC PASS, LVS PASS; top 41,515 violations after the first iteration, 16,331 at 80% of the second, stopped | signoff-part-6 on part-eco-6; a826943, top-route-6 and 6b |
| Static IR drop | 1.6% top, 0.8% partition | partition 0.353% (store, 20.7 mW) and 0.767% (BIST group 1, 34.8 mW), restated 0.492% and 0.947% of its 1.0% share; top not run | f8fe026, make power-part and make ir-budget-part on part-route-3 |
| Final-netlist BIST | every macro passes, fault reported | passes on the placed top of top-route-3b with the placed rebuilt partition; no final top netlist | 2dce1ad, make bist-netlist, runs/top_route3.rst |
| No unknown control output after reset (netlists) | none unknown | PASS on the placed top and partition netlists; final netlists not run | 2dce1ad, make xcheck-netlist on top-route-3b and part-route-2 |
| Scan shift on final netlists | every chain | partition PASS (8 chains); top not run | 869e6a4, make scan-shift-lsu_part on part-route-3 |
| Sign-off, both levels, every mode | SIGNOFF PASS | partition SIGNOFF FAIL: slack open, electrical fails only on its stale pending row (removed), every other check passes; top not run | signoff-part-6 on part-eco-6 |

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

- The 32-bit load stream issues a wave every 4.04 cycles in the top's
  bench at the RTL freeze, against the goal of 4 (two extra cycles over
  the 47 measured waves). A partition starts a load only while its
  16-entry operation-context FIFO has room, and an entry is freed when
  beat assembly takes the load's last row. The L1 return input stage of
  commit aee2800 made each entry live 64 cycles, so the FIFO stalls
  address generation once every 16 waves. Freeing the entry at
  extract's merge stage, its last reader, read 4.00 with 16 of 16 bench
  runs passing in a scratch copy (signoff --only lock,design,bench). The
  change is in the partition's RTL, so it waits for the next partition
  build.
- Partition timing: sign-off run 6 reads setup -74.6 ps at SS (TT
  -9.7 ps) at 246 endpoints: 123 from wb_ready and 80 from req_ready,
  each fanning out to its unit's output and ready registers through
  AO21 or AND2 gates within the partition's 35% of the period, the
  request unit's registers clocked 35 ps before the register that the
  port budget counts from, since the first round lifted their gates; 42
  more from u_pack's p1_slot_valid and the intake's read pointer, which
  the first round had met. An ECO round reads each net that it adds as
  wire-free, and neither placement nor global-route estimates can stand
  in for them in the same session (runs/part_eco5.rst), so the rounds converge
  slowly (-80.6, -96.5, -74.6 ps). Both rounds route every net again
  (55 to 57 minutes at 14 threads), since incremental routes stopped on
  pins without access points (DRT-1231, runs/part_eco4.rst).
- The tree stage no longer pads clock gates behind port-register leaves;
  that rule is not run yet, since the partition has not been rebuilt.
- The top has no detailed route, GDS, final netlist or sign-off run, so
  its sign-off, flat timing, scan trace, power and IR windows and the
  final-netlist simulations are open. Run top-route-6 (channels between
  partitions kept free of cells) reached global routing with setup -2.6
  ps and hold +10.0 ps after repair. Its detailed route left 41,515
  violations after the first iteration (38.6 minutes at 14 threads); a
  second attempt stood at 16,331 at 80% of the second iteration when it
  was stopped to free memory for the partition's ECO route. Its partition clock pin farthest from the
  clock port arrives 32.7 ps late at FF, since wire delay shrinks less
  than buffer delay from SS to FF. Global routing still starts with
  about 8,900 overflowed tiles over the partitions, from nets in the
  band's top rows under the partitions' pins (runs/top_route6.rst). The
  top's runs read part-route-3's views; those of the final partition
  (part-eco-6, written by make part-abstract-final) have not been read by
  a top stage. The top's detailed route (about 25 GB) and the
  partition's (about 30 GB) cannot run together on this machine.
- The bench's checks that no staging macro gets two read addresses in a
  cycle and that beat_ready stays high out of reset need signals inside
  the design, which the sign-off bench may not reach. They wait for
  assertions in the RTL.
- The store stream takes 35.6 cycles a wave in the bench against the plan's
  estimate of 20. The specification sets no target for it.
