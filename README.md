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

![Partition after placement](runs/pictures/lsu_part_place2.png)

The design is **not signed off**. It has been placed at both levels; no
clock tree, routing, GDS or sign-off run exists yet.

## Status

The following table holds the specification's targets against the measured
results, with the commit and run of each figure. Runs are listed in
runs/index.rst.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Load issue rate, 32-bit wave | 4 cycles | 4.00 | c7aac47, bench +test=workload |
| Load issue rate, 64-bit wave | 8 cycles | 8.00 | c7aac47, bench +test=workload |
| Load issue rate, 128-bit wave | 16 cycles | 16.00 | d6e4e4e, bench +test=workload |
| Sector to lane data | 10 edges | 9 | c7aac47, bench +test=latency |
| Bench runs | 10 of 10 pass | 10 of 10 | c7aac47, signoff bench at both levels |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30 and 17 of 20; top bars met | 808af8c and 0d16aaf, runs/mutants.rst |
| Partition setup WNS, placed, func / capture / bist | -45 ps or better | -9.3 ps (one endpoint) | c7aac47, part-place-2 |
| Partition setup WNS, placed, shift | -45 ps or better | +500.3 ps | c7aac47, part-place-2 |
| Top setup WNS, placed, func / capture / bist | -45 ps or better | **-635.6 ps (missed)** | e315af9, top-place-2 |
| Top setup WNS, placed, shift | -45 ps or better | **-694.5 ps (missed)** | e315af9, top-place-2 |
| Partition cells (estimate) | 26,000 | **71,373 (2.7 times)** | c7aac47, part-place-2 synthesis |
| Top cells (estimate) | 16,000 | **29,837 (1.9 times)** | e315af9, top-place-2 synthesis |
| Partition utilization | 53% | 53.2% placed | c7aac47, part-place-2 |
| Channels between partitions | 12 um at most | 11.97 um | top-place-1 (working tree of 05:30 UTC) |
| Band height | 75 um at least | 110.4 um | top-place-1 (working tree of 05:30 UTC) |
| Outline | 2:1, long side south | 612.9 x 306.7 um | top-place-1 (working tree of 05:30 UTC) |
| Band crossing, global route overflow | 0 | 0 on every layer | top-trial-route-1 (working tree of 05:30 UTC) |
| Partition scan chains | 8, within 5% of the mean | 8 of 1595 to 1596 (0.0%) | c7aac47, part-place-2 |
| Top scan chains | 32, within 5% of the mean | not stitched | none |
| SLVT share | 25% at most | 19.2% (partition) | c7aac47, part-place-2 |
| Static IR drop | 1.6% top, 0.8% partition | not run | none |
| Final-netlist BIST and scan shift | pass | BIST passes on the placed top with the globally routed partition, no final netlist yet; scan shift not run | e34a03c, runs/netsim1.rst |
| No unknown control output after reset (netlists) | none unknown | **scan_out[31:8] unknown on the placed top** | 2681956, runs/netsim1.rst |
| Clock tree, routing, DRC, LVS | clean | not run | none |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
specification lock, the reference model's self-test, the vector regeneration
check, the project scripts' self-tests, the sign-off command's design, bench
and mutant checks on both levels, the partition flow through global
placement with the placement and floorplan checks, and `signoff run --early`
on both levels. It ends with a line of passed and failed steps.

Other targets are listed by `make help`. `make part-place` and
`make top-place` take the levels through detailed placement and `make model`
runs the protocol models. The flow stops at placement today, so there is no
target yet for the full run to GDS and sign-off.

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform of the
flow, Verilator, Icarus Verilog, KLayout and Python 3.11. `make model` also
needs rumur, and `make part-picture` ImageMagick, both from the Debian
packages.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, macro models, open bench items (tb/pending) |
| model/ | bit-exact reference model, vector generator, Murphi protocol models |
| tests/cases/ | vectors and the project scripts' good and bad inputs |
| flow/ | constraints by mode, flow settings and Tcl hooks for both levels |
| scripts/ | project checks that the sign-off command does not make |
| signoff/ | sign-off configurations, the specification's limits, open items |
| doc/ | specification, interface specification, review table |
| runs/ | run table, run records, pictures and report excerpts |

## Open items

Every known miss stands in signoff/pending with its figure.

- The top level misses timing at placement (-635.6 ps). The L1 request
  arbiter's 345-bit multiplexer, the descriptor decode to the four command
  copies, and the scan_en tree in shift are the worst groups.
- The mutant check meets its bars at both levels. Three partition survivors
  cannot change an output (runs/mutants.rst); the top's survivors have no
  better tests yet.
- The top's 32 scan chains, the clock trees, routing, GDS, the hand-off views,
  power and IR, and the final-netlist BIST and scan simulations are not
  built yet.
