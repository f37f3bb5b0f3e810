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

The routed top of make-signoff-4 (commit 85d48be, the mended RTL): the four
partitions in a row with empty channels between them, the band of top
logic beneath and the macro column to the east.

**The design is not signed off.** The RTL carries five mends (a BIST start
between two beats, an INVAL write during a core reset, a snapshot while the
descriptor unit waits, one store write per sector, a fabric reset against a
snapshot in flight), each with a bench case that fails before it
(runs/bench_mends1.rst), and the top's IR check reads one shared 50 um bump
array. make-signoff-4 (commit 85d48be, runs/make_signoff4.rst) laid out the
top of this RTL on make-signoff-3's partition layout and signed both off.
The partition, rebuilt from an empty folder on the current RTL and signed
off again (part-rebuild-1, runs/part_rebuild1.rst), reads SIGNOFF OPEN: it
meets timing, and its die-area goal and rtl check stand in
signoff/pending. The top misses setup, hold, slew and its
IR share, and its crossings and gate-level bench checks failed; those two
are mended in later commits (7fb23ac and 1a6b2d5, 60eb0af), the bench
shown on that run's netlists, the crossing not yet laid out.
make-signoff-5 (runs/make_signoff5.rst) signed the partition off again with
the same figures, widened the top's M8 and M9 mesh for its IR share
(commit 1e262eb, measured so far only by a probe) and built the top to
global routing; that top has not been routed or signed off. Release 1.0
has not been cut.

## Status

The following table holds the specification's targets against the measured
results. Partition figures come from part-rebuild-1 (commit 1c603a2, whose
partition inputs are those of the current commit; make-signoff-5 read the
same figures on commit cb3d655), top figures from
make-signoff-4 (commit 85d48be) unless the row says otherwise. Runs are
listed in runs/index.rst.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Load issue rate, 32, 64 and 128-bit waves | 4, 8, 16 cycles | 4, 8, 16 (sign-off bench) | 4, 8, 16 |
| Sector to lane data | 10 cycles | 10 | 10 |
| Bench, coverage, mutants | pass | pass (mutants 100% and 85% control) | bench 16 of 16 and coverage pass; mutants not read in make-signoff-4, pass in make ci |
| Gate-level bench | pass | 22 of 22 | **0 of 22** in the run; 22 of 22 on the same netlists with commit 60eb0af |
| Setup, all modes, SS with OCV | 0 | +2.8 ps | **-127.8 ps** (435 endpoints) |
| Hold, all modes, SS, TT and FF | 0 | +8.5 ps at FF | **-15.0 ps** at FF (52 endpoints), -4.6 ps at TT |
| Slew 0.32 ns, capacitance | no violation | clean | slew at **117 pins**, capacitance clean |
| Clock slew at TT, port clock skew | 60 ps, 5% of the period | 57.1 ps, 38.5 ps | pass |
| Clock domain crossings | pass | pass | **19 of 20** (a scan lockup latch behind a synchronizer's first stage; mended in 7fb23ac and 1a6b2d5, not laid out) |
| Static IR drop, each level's share | partition 1.0%, top 2.0% (3% in all) | 0.412% drop in sign-off; restated 0.570% and 0.841% in make-signoff-5 | store stream **2.153%** restated (1.519% drop), BIST 1.199% and 1.161%, on the shared array with the old mesh; the new mesh (commit 1e262eb) read 1.11% against 1.33% in a probe, not yet signed off |
| Flat timing across the hierarchy | 0 | -- | not read in make-signoff-4; make-signoff-2 read setup **-210.4 ps**, hold **-51.5 ps** |
| Outline | 2:1, long side south, goals 23,400 and 174,500 um2 | 129.952 x 187.366 um, **24,349 um2** | 601.074 x 300.780 um, **180,791 um2** |
| Partition utilization, channels | 53%, 12 um at most | 56.4% placed | channels 11.695 um |
| Scan | 32 chains within 5% of the mean | pass in make-signoff-4 | trace, balance and shift pass |
| SLVT share | 25% at most | pass in make-signoff-4 | pass |
| Four-state reset of lsu_top, final-netlist BIST | pass | -- | RTL and elaborated RTL pass, final netlists **fail** (l1q_valid[0], l1q_write[0] unknown; traced to four-state pessimism over the partition's unreset row-queue bits, signoff/pending); BIST not read |
| DRC, LVS | clean | clean | detailed route 0 violations, LVS clean; drc check not read |
| RTL against final netlist (rtl check) | pass | **fails** (signoff/pending) | pass, 6 of 6 |
| Cells (estimate) | 26,000 and 16,000 | 77,423 synthesized (3.0 times) | 38,174 synthesized in make-signoff-3 (2.4 times) |

'Not read' marks a step of make-signoff-4 that had not given its verdict
when that run's build was lost with its machine.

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

- The top's setup (-127.8 ps at SS, worst inside the store buffer's
  request logic), hold at input ports (-15.0 ps at FF) and slew at the
  store buffer's read data nets (117 pins); no ECO round has completed on
  the top. make-signoff-5 moved the store buffer's ready registers
  (commit 016fef5); a global route of its tree read the store buffer's
  paths at +56.3 and -11.4 ps and its worst paths at input ports (-54.1 ps,
  a capture clock 81 ps early behind a clock gate copy), and whether the
  move helps once routed is not yet shown.
- The top's store-stream IR drop, restated 2.153% against its 2.0% share,
  on the shared 50 um bump array, with the old M8 and M9 mesh; the wider
  mesh of commit 1e262eb is measured only by a probe.
- The crossing check's scan lockup latch behind a synchronizer's first
  stage, mended in the scan scripts (commits 7fb23ac and 1a6b2d5) and not
  yet routed.
- The four-state reset check on the final netlists (l1q_valid[0] and
  l1q_write[0] unknown): four-state pessimism of the gates over the
  partition's unreset row-queue bits, which the RTL masks; not mended.
- Flat timing, the final-netlist BIST run and the top's record were not
  read in make-signoff-4; runs/signoff.csv holds make-signoff-1's top.
- Both die-area goals: the pack stage's open writes grow the partition to
  24,349 um2 at 53% utilization and the top to 180,791 um2.
- The partition's rtl check on signoff 1.6d, cause not found; a trial
  showed that the register names that synthesis changes are not it.
- make signoff from an empty build takes about 6 hours; the top's repair
  after global routing takes about an hour of it
  (runs/make_signoff3.rst gives the cause).
