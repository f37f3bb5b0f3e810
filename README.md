# Ontario-LSU

Ontario-LSU is the typed-buffer load-store unit of a GPU shader core compute
unit, built in ASAP7 for a 1.12 GHz core clock at SS (0.63 V, 100 C). It
decodes 128-bit buffer descriptors from a 256-entry descriptor cache, steers
32-lane operations to four copies of one hardened eight-lane partition
(`lsu_part`, placed as `u_part0` to `u_part3` under the top level `lsu_top`),
moves 32-byte sectors over one L1 port, converts and swizzles packed and
normalized formats, and writes lane data back to the register file. It has
25 SRAM macros, an AHB-Lite register port on the fabric clock, an IEEE
1149.1 TAP, full scan and its own memory BIST.

![Top after detailed routing](runs/pictures/lsu_top_route.png)

The routed top of make-signoff-2 (commit 933399c): the four partitions in a
row with empty channels between them, the band of top logic beneath and the
macro column to the east.

**The design is not signed off.** The RTL now carries five mends (a BIST
start between two beats, an INVAL write during a core reset, a snapshot
while the descriptor unit waits, one store write per sector, a fabric reset
against a snapshot in flight), each with a bench case that fails before it
(runs/bench_mends1.rst), and the top's IR check reads one shared 50 um bump
array. The partition was laid out again on this RTL in make-signoff-3
(commit ea52906, runs/make_signoff3.rst) and meets timing, but reads
SIGNOFF FAIL on its die-area goal, its record and the rtl check, each with
its row in signoff/pending. The top of the mended RTL has been placed and
clock-tree built but not routed or signed off. Its last sign-off is
make-signoff-2's (commit 933399c), on the RTL before the mends and the
earlier bump pattern, which read SIGNOFF FAIL. Release 1.0 has not been
cut.

## Status

The following table holds the specification's targets against the measured
results. Partition figures come from make-signoff-3 (commit ea52906, mended
RTL), top figures from make-signoff-2 (commit 933399c, RTL before the
mends) unless the row says otherwise. Runs are listed in runs/index.rst.

| Target | Specification | Partition, make-signoff-3 | Top, make-signoff-2 |
|---|---|---|---|
| Load issue rate, 32, 64 and 128-bit waves | 4, 8, 16 cycles | 4, 8, 16 (sign-off bench, mended RTL) | 4, 8, 16 |
| Sector to lane data | 10 cycles | 10 | 10 |
| Bench, gate-level bench, coverage, mutants | pass | pass (coverage, mutants 100% and 85% control) | pass; bench and mutants on the mended RTL in make ci |
| Setup, all modes, SS with OCV | 0 | +6.5 ps | **-122.9 ps** (735 endpoints) |
| Hold, all modes, SS, TT and FF | 0 | +5.3 ps at FF | **-10.6 ps** at FF (5 endpoints) |
| Slew 0.32 ns, capacitance | no violation | clean | slew at **167 pins**, capacitance clean |
| Clock slew at TT, port clock skew | 60 ps, 5% of the period | 59.7 ps, 38.9 ps | **67.1 ps** at one pin, port skew passes |
| Static IR drop, each level's share | partition 1.0%, top 2.0% (3% in all) | 0.759% and 0.842% restated (0.548% and 0.682% drop) | 1.312% drop, fed from the earlier bump pattern of twice the specified density; not measured from the shared array |
| Flat timing across the hierarchy | 0 | -- | setup **-210.4 ps**, hold **-51.5 ps** |
| Outline | 2:1, long side south, goals 23,400 and 174,500 um2 | 130.001 x 187.437 um, **24,367 um2** | make-signoff-3's floorplan: 601.074 x 300.780 um, **180,791 um2** |
| Partition utilization, channels | 53%, 12 um at most | 53.0% at the floorplan, 56.0% placed | channels 11.695 um (make-signoff-3's floorplan) |
| Scan | 32 chains within 5% of the mean | see runs/make_signoff3.rst | 32 of 1,947 to 1,948 flip-flops, shift passes |
| SLVT share | 25% at most | see runs/make_signoff3.rst | 12.8% (top cells only) |
| Final-netlist BIST, four-state reset | pass | -- | pass |
| DRC, LVS | clean | clean | clean |
| RTL against final netlist (rtl check) | pass | **fails** (signoff/pending) | pass |
| Cells (estimate) | 26,000 and 16,000 | 77,410 synthesized (3.0 times) | 38,174 synthesized in make-signoff-3 (2.4 times) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
specification lock, the reference model's self-test, the vector check, the
project scripts' self-tests, the sign-off command's design, bench, mutant
and coverage checks on both levels, the partition's flow through global
placement with the placement and floorplan checks, and `signoff run
--early` on both levels.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each level in every mode, the power runs, and the project's own scripts
(scan trace, balance and shift, SLVT share, IR restatement, four-state
reset checks, final-netlist BIST, flat timing). It ends with one verdict
line a step and a table of stage times. make-signoff-2 took 5 h 58 min
from a clean checkout.

Every flow stage of both levels and every step of make signoff's lanes
runs through `scripts/stage_keys.py`. A stage is keyed on the stored key
of the stage before it and on the content of what it reads: RTL and SDC,
the hook scripts that `flow/stages.toml` gives it, the `config.mk`
settings its scripts read, the partition views for the top, its command
line and the tool versions. A stage whose key matches and whose outputs
exist is reused, so a second `make signoff` rebuilds only what changed;
any other stage runs again with every stage built on it. Every file under
flow/scripts must belong to a stage or be listed as none
(`make stage-keys-check`).

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys, the ASAP7 platform
of the flow, Verilator, Icarus Verilog, KLayout and Python 3.11. `make model`
also needs rumur, and the picture targets ImageMagick.

## Hand-off

| Item | Where |
|---|---|
| GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, both levels | `make views` into build/views, with a manifest (flow/views.mk) |
| Scan chain list and TAP vector listing of the BIST run | `make testdoc` (scripts/testdoc.mk) |
| Specification, interface, review | doc/plan.rst, doc/interface.rst, doc/design_review.rst |
| Scan and BIST description for test | doc/test.rst |
| Integration notes | doc/integration.rst |

The top's views are the ones chip integration places 64 times. Its timing
models carry no on-chip variation, and a partition pin's input transition is
not modelled, so figures read through them are estimates (runs/views1.rst,
doc/integration.rst).

## Open items

Each miss stands in signoff/pending with its figure and cause:

- The top of the mended RTL must be routed and signed off, with its IR
  check on the shared bump array and flat timing. make-signoff-3 built it
  through the tree (setup +0.1 ps, hold +10.0 ps on the flow's reading) and
  global routing (0 overflow, 1,759,694 um); the run ended there
  (runs/make_signoff3.rst).
- Both die-area goals: the pack stage's open writes grow the partition to
  24,367 um2 at 53% utilization and the top's floorplan to 180,791 um2.
- The partition's rtl check on signoff 1.6d (cause not found) and its
  record figures, which runs/signoff.csv renews on the next sign-off.
- make-signoff-2's top misses, on the RTL before the mends: setup at SS
  (the store buffer's read address and data across the band, wb_ready into
  u_wbm's skid registers), hold on input ports into u_intake at FF, slew at
  167 pins, clock slew at one pin, flat timing (long nets into the
  partitions), and its record.
- No ECO round has completed on the top.
- No make signoff has run to its end on the mended RTL. make-signoff-3's
  partition took about 1 h 50 min to its views, and its keyed stages were
  reused after two fixes of the partition's ECO round and one of the keys.
