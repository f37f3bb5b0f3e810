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

The routed partition, run part-route-2 of commit e33bf60 (make
part-route-picture): the four staging register files and the
pending-element table along the north edge, and every port on the south
edge.

The design is **not signed off**. The partition of the previous build is
routed to GDS and has been through two ECO rounds. Its sign-off run 2
passed 21 checks (among them equiv, lvs, drc, routing, crossings, power,
ir, bench, coverage and mutants) and failed on setup (-38.3 ps), clock-pin
slew, the rtl proof of one address slot and two bench faults of the
gate-level runs (runs/signoff_part2.rst). The bench faults are mended, and
the partition is being rebuilt with its address registers declared a slot
at a time, which passes the rtl check on the placed database. The rebuild
routed with no violation but stopped at the final report on a floating
strap stub, which the flow now removes (runs/part_route2.rst). The top now
has an input stage at the L1 return pins. Its global route has no
overflow, its paths after the tree miss by up to 46.3 ps apart from the
partition scan outputs of the old partition views, and on the routes'
parasitics it reads -141.2 ps at 125 endpoints, against -366.5 ps at
3,446 before (runs/top_route3.rst). The top has no routed database, GDS or sign-off
run.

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
| Load issue rate, 32-bit wave | 4 cycles | 4.00 | 452c9d2, signoff bench (top) |
| Load issue rate, 64-bit wave | 8 cycles | 8.00 | 452c9d2, signoff bench (top) |
| Load issue rate, 128-bit wave | 16 cycles | 16.00 | 452c9d2, signoff bench (top) |
| Sector to lane data | 10 edges | 10 (wb_valid at edge 10, transfer at edge 11) | aee2800, bench +test=latency |
| Bench runs | every run passes | top 16 of 16, partition 14 of 14 | aee2800 (top), 7c496a6 (partition), signoff bench |
| Gate-level bench | every run passes | partition, synthesized and final netlists, every run at every seed | 5b4b51d, signoff gatesim on part-eco-2 |
| Coverage, lines and branches | 90% | partition 99.78% and 99.81%, top 99.77% and 99.48% | 7c496a6 (partition) and aee2800 (top), signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | 7c496a6 (partition), aee2800 (top), signoff mutants |
| Partition setup WNS, placed, func, capture, bist | -45 ps or better | +0.9 ps | 771c8ae with setup repair on placement, part-place-5 |
| Partition setup WNS, placed, shift | -45 ps or better | +550.3 ps | 771c8ae, part-place-5 |
| Partition setup and hold, routed, sign-off | 0 | **-38.3 ps**, +1.3 ps after part-eco-1; **-110.4 ps, -19.3 ps** after part-eco-2 (scan_in through a delay cell, see open items) | e4dba64, signoff-part-2; 452c9d2, signoff-part-3 |
| Top setup WNS, placed, func, capture, bist | -45 ps or better | -26.3 ps | 1f9583b, top-route-2b |
| Top setup WNS, placed, shift | -45 ps or better | +185.0 ps | 1f9583b, top-route-2b |
| Partition setup and hold, rebuilt, routed, before ECO | 0 | **-71.1 ps**, **-3.9 ps** (func); shift +374.2 ps | e33bf60, part-route-2 |
| Top setup and hold after the tree | 0 | **-213.9 ps** (partition scan outputs of the old views), functional paths **-46.3 ps**, hold +0.2 ps; shift +155.6 ps, hold **-64.1 ps** | 2dce1ad, top-route-3b |
| Top global route | 0 overflow | 0, 1,755,639 um, M7 9.3% used; setup **-141.2 ps** at 125 endpoints on its parasitics after repair_design (flow's mode), against -366.5 ps at 3,446 in top-route-2 | 2dce1ad, top-route-3b |
| Partition cells (estimate) | 26,000 | **73,512 (2.8 times)** | fcdf73b, signoff size |
| Top cells (estimate) | 16,000 | **35,080 (2.2 times)** | 2ce3d95, top-route-1 synthesis |
| Partition utilization | 53% | 52.9% at global placement | 2ce3d95, CI flow check |
| Channels between partitions | 12 um at most | 11.69 um | 2ce3d95, top-route-1 |
| Band height | 75 um at least | 107.5 um | 2ce3d95, top-route-1 |
| Outline | 2:1, long side south | 589.0 x 294.8 um | 2ce3d95, top-route-1 |
| Partition scan chains | 8, within 5% of the mean | 8 of 1595 to 1596 (0.05%), shift simulation PASS | e4dba64, part-eco-1 |
| Top scan chains | 32, within 5% of the mean | 32 segments of 353 to 354 top cells stitched, not traced on a final database | 2dce1ad, top-route-3b |
| SLVT share | 25% at most | partition 19.3%, top 10.0% | e4dba64, part-eco-1; 2ce3d95, top-route-1 |
| Partition clock insertion at SS and FF | fixed and documented | 327.5 and 163.5 ps (mean), spread 94.3 and 45.4 ps | e4dba64, make part-clock on part-eco-1 |
| Partition clock-pin slew at TT | 60 ps | **77.2 ps** at 285 pins (part-eco-1); gates resized in part-eco-2 | e4dba64, signoff-part-2 |
| Global route overflow | 0 | partition 0; top 0 | e33bf60, part-route-2; 2dce1ad, top-route-3b |
| Detailed route, GDS, DRC, LVS | clean | partition 0 router violations, GDS, DRC PASS, LVS PASS; top not routed | e4dba64, signoff-part-2 |
| Static IR drop | 1.6% top, 0.8% partition | partition 0.412% (store) and 0.749% (BIST group 1), restated 0.575% and 0.925% of its 1.0% share; top not run | e4dba64, make power-part, make ir-budget-part |
| Final-netlist BIST | every macro passes, fault reported | passes on the placed top of top-route-3b with the placed rebuilt partition; no final top netlist | 2dce1ad, make bist-netlist, runs/top_route3.rst |
| No unknown control output after reset (netlists) | none unknown | PASS on the placed top and partition netlists; final netlists not run | 2dce1ad, make xcheck-netlist on top-route-3b and part-route-2 |
| Scan shift on final netlists | every chain | partition PASS (8 chains); top not run | e4dba64, make scan-shift-lsu_part |
| Sign-off, both levels, every mode | SIGNOFF PASS | partition SIGNOFF FAIL (21 checks pass; slack, clocks, rtl, gatesim and a stale pending row fail) on part-eco-1; a partial run on part-eco-2; top not run | e4dba64, signoff-part-2; 452c9d2, signoff-part-3 |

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

- The partition is being routed again from global routing after the
  strap-stub fix. Its ECO rounds, views, final database and sign-off run
  follow. Before any ECO round the rebuild reads setup -71.1 ps (req_ready
  into the request output state through a 108-load buffer) and hold
  -3.9 ps. Sign-off run 3 of the previous build had read -110.4 ps on
  scan_in[0], which the rebuild's port buffers at the pins replace.
- The top's sign-off waits for the rebuilt partition's views. With the
  old views, the worst paths after the tree are partition scan outputs
  into top scan inputs (-213.9 ps), whose port buffers stood beside the
  logic in those views, then wb_valid into the writeback merge's gate
  enables (-46.3 ps) and the descriptor cache's BIST write data (-45.0 ps).
  Shift hold misses by 64.1 ps on TAP control bits into the BIST scheduler
  after the clock root delay.
- The top has no routed database, GDS or final netlist, so its sign-off,
  flat timing, scan trace and final-netlist simulations are open.
- The bench's checks that no staging macro gets two read addresses in a
  cycle and that beat_ready stays high out of reset need signals inside
  the design, which the sign-off bench may not reach. They wait for
  assertions in the RTL.
- The store stream takes 35.6 cycles a wave in the bench against the plan's
  estimate of 20. The specification sets no target for it.
