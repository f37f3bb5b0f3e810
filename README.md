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

The top's final database, signed off as signoff-top-5: the routed top of
make-signoff-5b (top inputs of commit 016fef5) after its threshold-voltage
round top-vt-1, which changes no shape that the picture shows. The four
partitions stand in a row with empty channels between them, the band of
top logic beneath and the macro column to the east, under the M8 and M9
mesh.

**The design is not signed off.** The RTL carries five mends (a BIST start
between two beats, an INVAL write during a core reset, a snapshot while the
descriptor unit waits, one store write per sector, a fabric reset against a
snapshot in flight), each with a bench case that fails before it
(runs/bench_mends1.rst). The partition, rebuilt on this RTL and signed off
again in make-signoff-5 (runs/make_signoff5.rst), reads SIGNOFF OPEN: it
meets timing, and its die-area goal and rtl check stand in
signoff/pending. The top of this RTL was routed from make-signoff-5b's
global route (runs/top_eco3.rst); its ECO rounds that insert cells had to
route every net again, which lost their gains. Its threshold-voltage round
(top-vt-1, runs/top_vt1.rst) swaps 745 cells to other flavours of the same
footprint and touches no wire, and sign-off of the result (signoff-top-5)
reads setup -39.7 ps, hold -1.5 ps at two input-port endpoints and slew at
57 pins, against -145.5 ps, -3.9 ps and 99 pins before; port clock skew,
crossings, lvs, gate-level bench and the IR share pass. Release 1.0 has not been cut.

## Status

The following table holds the specification's targets against the measured
results. Partition figures come from part-rebuild-1 (commit 1c603a2, whose
partition inputs are those of the current commit; make-signoff-5 read the
same figures on commit cb3d655), top figures from signoff-top-5, the full
sign-off of the top's final database (make-signoff-5b's routed top after
the threshold-voltage round top-vt-1 of commit e5064e6, runs/top_vt1.rst),
and the top's script lanes from make signoff's lane steps run beside it,
unless the row says otherwise. Runs are
listed in runs/index.rst.

| Target | Specification | Partition | Top |
|---|---|---|---|
| Load issue rate, 32, 64 and 128-bit waves | 4, 8, 16 cycles | 4, 8, 16 (sign-off bench) | 4, 8, 16 |
| Sector to lane data | 10 cycles | 10 | 10 |
| Bench, coverage, mutants | pass | pass (mutants 100% and 85% control) | bench 16 of 16, coverage and mutants pass |
| Gate-level bench | pass | 22 of 22 | 22 of 22 |
| Setup, all modes, SS with OCV | 0 | +2.8 ps | **-39.7 ps** (124 endpoints, TNS -2.45 ns); the routed base top read -145.5 ps (signoff-top-3) |
| Hold, all modes, SS, TT and FF | 0 | +8.5 ps at FF | **-1.5 ps** at FF (2 endpoints, input ports l1r_data[107] and [110]), +3.9 ps at SS, +6.2 ps at TT |
| Slew 0.32 ns, capacitance | no violation | clean | slew at **57 pins** at SS (30 at TT, 34 at FF), capacitance clean; 32 scan outputs without a port buffer |
| Clock slew at TT, port clock skew | 60 ps, 5% of the period | 57.1 ps, 38.5 ps | 51.2 ps, 39.5 ps at SS (0 of 1,985 port registers over 44.6 ps; the base top read 50.6 ps) |
| Clock domain crossings | pass | pass | pass |
| Static IR drop, each level's share | partition 1.0%, top 2.0% (3% in all) | 0.412% drop in sign-off; restated 0.570% and 0.841% in make-signoff-5 | 1.111% drop in the store stream, restated 1.574%; BIST 1.057% and 1.023% (make ir-budget on the final top; power 116.99 mW in the store window) |
| Flat timing across the hierarchy | 0 | -- | setup **-39.7 ps** at SS, hold **-39.6 ps** at SS and **-27.3 ps** at FF at input ports (port budgets referred to a partition register); across the boundary setup -33.2 ps, hold -21.1 ps at FF |
| Outline | 2:1, long side south, goals 23,400 and 174,500 um2 | 129.952 x 187.366 um, **24,349 um2** | 601.074 x 300.780 um, **180,726 um2** |
| Partition utilization, channels | 53%, 12 um at most | 56.4% placed | channels 11.695 um |
| Scan | 32 chains within 5% of the mean | pass in make-signoff-5 | trace, balance (0.061% from the mean) and shift pass |
| SLVT share | 25% at most | pass in make-signoff-5 | 14.79% (13.40% before the round) |
| Four-state reset of lsu_top, final-netlist BIST | pass | -- | RTL and elaborated RTL pass; on the final netlists **fail** (l1q_valid[0], l1q_write[0] unknown; traced to four-state pessimism over the partition's unreset row-queue bits, signoff/pending); final-netlist BIST and the two-state check pass |
| DRC, LVS | clean | clean | drc passes (379 of 1,891 windows, the command's draw), LVS clean, detailed route 0 violations |
| RTL against final netlist (rtl check) | pass | **fails** (signoff/pending) | pass, 6 of 6 |
| Cells (estimate) | 26,000 and 16,000 | 77,423 synthesized (3.0 times) | 38,165 synthesized (2.4 times) |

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

- The top's setup (-39.7 ps at SS, 124 endpoints), hold at two input
  ports (-1.5 ps at FF), slew at the ends of the long read-data nets into
  u_intake (57 pins) and the 32 scan outputs without a port buffer. The
  threshold-voltage round (make top-vt-final, flow variant vt) reaches
  this without touching a wire; every cell on the paths left is already in
  its fastest flavour (or, for hold, its slowest), so what is left needs a
  layout that keeps the store buffer's request loop and u_arb's l1q
  registers short (runs/top_vt1.rst). The rounds that insert cells (make
  top-eco-final, flow variant eco2) route every net again, since the top's
  incremental global route does not end, and lost their gains.
- The four-state reset check on the final netlists (l1q_valid[0] and
  l1q_write[0] unknown): four-state pessimism of the gates over the
  partition's unreset row-queue bits, which the RTL masks; not mended.
- Flat timing (make flat-timing) fails: hold at input ports, whose
  budgets it refers to a partition register, and hold out of the
  partitions, which flat timing reads 22 ps worse than the top's sign-off
  through the partition's view (u_part1's request outputs into u_arb,
  -21.1 ps at FF); where the difference arises is not traced.
- The top's record was not renewed (runs/signoff.csv holds make-signoff-1's
  top), since the top does not meet timing.
- Both die-area goals: the pack stage's open writes grow the partition to
  24,349 um2 at 53% utilization and the top to 180,726 um2.
- The partition's rtl check: synthesis merges registers that are equal in
  every state (the BIST engine's pattern bits and busy flag, a duplicated
  valid register in the extract stage), which the check leaves unmatched;
  module proofs found the synthesized logic equal to the RTL. The
  unmatched u_pack and u_extract registers are not explained.
- make signoff from an empty build takes about 6 hours; the top's repair
  after global routing takes about an hour of it
  (runs/make_signoff3.rst gives the cause), and its drc check two.
