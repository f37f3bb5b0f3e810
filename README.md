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

The routed partition, run part-route-1b of commit 2ce3d95: the four staging
register files and the pending-element table along the north edge, and
every port on the south edge.

The design is **not signed off**. Both levels are placed, clocked and globally
routed with no overflow. The partition is routed with no router violation and
has a GDS (run part-route-1b). The top's detailed routing was stopped in its
first iteration once its RTL changed (commit 65a388f). The
partition's first sign-off run had not ended when this build was stopped
(runs/signoff_part1.rst).

## Status

The following table holds the specification's targets against the measured
results, with the commit and run of each figure. Runs are listed in
runs/index.rst, and every miss stands in signoff/pending with its figure.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Load issue rate, 32-bit wave | 4 cycles | 4.00 | 65a388f, signoff bench (top) |
| Load issue rate, 64-bit wave | 8 cycles | 8.00 | 65a388f, signoff bench (top) |
| Load issue rate, 128-bit wave | 16 cycles | 16.00 | 65a388f, signoff bench (top) |
| Sector to lane data | 10 edges | 9 | 65a388f, bench +test=latency |
| Bench runs | every run passes | 11 of 11 | 65a388f, signoff bench (top) |
| Coverage, lines and branches | 90% | partition 99.55% and 99.44%, top 99.64% and 99.28% | fcdf73b (partition) and 65a388f (top), signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | fcdf73b (partition) and 65a388f (top), runs/mutants.rst |
| Partition setup WNS, placed, func, capture, bist | -45 ps or better | -33.3 ps (run 1a), **-55.3 ps (run 1b)** | 11e1b71 and 2ce3d95, part-route-1a and 1b |
| Partition setup WNS, placed, shift | -45 ps or better | +549.0 ps | 2ce3d95, part-route-1b |
| Partition setup and hold after the tree | 0 | **-32.0 ps**, +10.0 ps | 2ce3d95, part-route-1b |
| Top setup WNS, placed, func, capture, bist | -45 ps or better | -1.9 ps | 2ce3d95, top-route-1 |
| Top setup WNS, placed, shift | -45 ps or better | +156.0 ps | 2ce3d95, top-route-1 |
| Top setup and hold after the tree | 0 | **-109.6 ps, -137.2 ps** | 2ce3d95, top-route-1 |
| Partition cells (estimate) | 26,000 | **73,517 (2.8 times)** | fcdf73b, part-route-1b synthesis |
| Top cells (estimate) | 16,000 | **35,080 (2.2 times)** | 2ce3d95, top-route-1 synthesis |
| Partition utilization | 53% | 52.9% at global placement | 2ce3d95, CI flow check |
| Channels between partitions | 12 um at most | 11.69 um | 2ce3d95, top-route-1 |
| Band height | 75 um at least | 107.5 um | 2ce3d95, top-route-1 |
| Outline | 2:1, long side south | 589.0 x 294.8 um | 2ce3d95, top-route-1 |
| Partition scan chains | 8, within 5% of the mean | 8 of 1595 to 1596 (0.0%) | 2ce3d95, part-route-1b |
| Top scan chains | 32, within 5% of the mean | 32 segments stitched, not traced on a final database | 2ce3d95, top-route-1 |
| SLVT share | 25% at most | partition 20.1%, top 10.0% | 2ce3d95, CI flow check and top-route-1 |
| Partition clock latency at SS | fixed and documented | 290 to 396 ps | 2ce3d95, part-route-1b |
| Global route overflow | 0 | partition 0; top 0 | 2ce3d95, part-route-1b and top-route-1 |
| Detailed route, GDS, DRC, LVS | clean | partition 0 router violations, GDS written, LVS PASS, DRC not ended; top stopped in its first iteration | 2ce3d95 |
| Static IR drop | 1.6% top, 0.8% partition | partition 0.412% (store window), restated 0.575% of its 1.0% share; top not run | 2ce3d95, runs/signoff_part1.rst |
| Final-netlist BIST | every macro passes, fault reported | passes on the globally routed partition under the placed top; no final netlist | e34a03c, runs/netsim1.rst |
| No unknown control output after reset (netlists) | none unknown | **scan_out[31:8] unknown on the placed top** | 2681956, runs/netsim1.rst |
| Scan shift on final netlists | every chain | not run (no final netlist) | none |
| Sign-off, both levels, every mode | SIGNOFF PASS | partition: run stopped before a verdict; structure and electrical (slew) FAIL, 14 checks PASS (equiv, lvs, routing, crossings, bench, coverage among them); top not run | 2ce3d95, runs/signoff_part1.rst |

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

- The design misses timing after the clock tree at both levels. In the
  partition, wb_ready selects 289 flip-flops of the late-ready registers
  (-32.0 ps). At the top, inputs still reach clock gate enables
  (opi_valid, l1r_tag, l1r_valid, -109.6 ps). Commit 65a388f makes the
  partition's change there too (review finding L6), after that run, and no
  top tree has been built with it yet. The descriptor cache's BIST collar
  compares read data in the cycle it arrives (-84.4 ps) and is unchanged.
- Top hold after the tree misses by 137.2 ps on scan steps between
  segments and by 79.8 ps at the descriptor cache's data inputs.
- Partition placement of the current flow misses its target by 10.3 ps
  (-55.3 ps); the run before it, with the macros 0.134 um higher, met it.
- The top has no routed database, GDS or final netlist in this build, so
  its sign-off, flat timing, scan trace and final-netlist simulations are open.
- The partition's sign-off run had not reached slack, DRC, gatesim or its
  verdict. Its structure check fails on the unread test_mode input, and its
  electrical check on slew at up to 191 pins (0.383 ns against 0.32 ns),
  because repair after global routing was skipped. The
  top has no routed database, so flat timing, the top's scan trace and the
  final-netlist BIST and scan shift are open.
- The four-state check finds scan_out[31:8] unknown after reset on the
  stitched top, since those chains end in flip-flops without reset.
- RTL freeze is not declared: the descriptor cache's BIST collar is due
  for a registered compare, and the top's new gate enables have not been
  through a clock tree.
- The store stream takes 35.6 cycles a wave in the bench against the plan's
  estimate of 20. The specification sets no target for it.
