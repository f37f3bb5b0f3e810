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

**The design is not signed off.** The partition is: **SIGNOFF PASS
lsu_part** in every mode and corner, again in the last full `make signoff`
run (make-signoff-2, runs/make_signoff2.rst). The top reads SIGNOFF FAIL:
setup, hold, slew, clock slew and flat timing miss, each with its row in
signoff/pending. Release 1.0 has not been cut, since no `make signoff` run of
one commit has yet passed at both levels.

## Status

The following table holds the specification's targets against the measured
results. Runs are listed in runs/index.rst.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Load issue rate, 32, 64 and 128-bit waves | 4, 8, 16 cycles | 4, 8, 16 | 933399c, make-signoff-2 (sign-off bench, both levels) |
| Sector to lane data | 10 cycles | 10 | 933399c, make-signoff-2 |
| Bench, gate-level bench, coverage, mutants | pass | pass at both levels (coverage 99.77% and 99.49% at the top); mutants in make ci at every landing | 933399c, make-signoff-2; make ci |
| Setup, all modes, SS with OCV | 0 | partition +2.7 ps; top **-122.9 ps** (735 endpoints) | 933399c, make-signoff-2 |
| Hold, all modes, SS, TT and FF | 0 | partition +8.6 ps; top **-10.6 ps** at FF (5 endpoints) | 933399c, make-signoff-2 |
| Slew 0.32 ns, capacitance | no violation | partition clean; top slew at **167 pins**, capacitance clean | 933399c, make-signoff-2 |
| Clock slew at TT, port clock skew | 60 ps, 5% of the period | partition 52.7 ps, 38.2 ps; top **67.1 ps** at one pin, port skew passes | 933399c, make-signoff-2 |
| Static IR drop, each level's share | partition 1.0%, top 2.0% (3% in all) | partition 0.484% and 0.925% restated; top 1.867% and 1.001% restated (1.312% and 0.758% drop) | 933399c, make-signoff-2 (ir-budget) |
| Flat timing across the hierarchy | 0 | setup **-210.4 ps**, hold **-51.5 ps** | 933399c, make-signoff-2 |
| Outline | 2:1, long side south, goals 174,500 and 23,400 um2 | top 589.14 x 294.84 um (173,702 um2); partition 127.016 x 183.088 um (23,255 um2) | 933399c, as-built-1 |
| Partition utilization, channels | 53%, 12 um at most | 53.0% at the floorplan; 11.656 um | 933399c, as-built-1 |
| Scan | 32 chains within 5% of the mean | 32 of 1,947 to 1,948 flip-flops; shift simulation passes at both levels | 933399c, make-signoff-2 |
| SLVT share | 25% at most | partition 18.9%, top 12.8% (top cells only) | 933399c, make-signoff-2 |
| Final-netlist BIST, four-state reset | pass | pass | 933399c, make-signoff-2 |
| DRC, LVS | clean | clean at both levels | 933399c, make-signoff-2 |
| Cells (estimate) | 26,000 and 16,000 | 73,840 and 37,632 synthesized (2.8 and 2.4 times) | runs/sizing.rst, doc/plan.rst |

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

- Top setup at SS: the store buffer's read address and read data across the
  band, and wb_ready into u_wbm's skid registers (runs/top_clock_paths1.rst).
- Top hold on four input ports into u_intake at FF, slew at 167 pins, and
  clock slew at one pin.
- Flat timing: long single nets into the partitions (u_desc/cmd_valid[0]),
  which the partition's Liberty view reads up to 179 ps better than flat
  timing does.
- The record check of the top, whose figures moved beyond runs/signoff.csv.
- The top's next flow (store buffer read request beside its macros, wires
  cut at 200 um, gate copies clustered within 50 um; commit c5540d2) has
  reached global routing with 0 overflow in run top-route-9, where the
  flow's estimate reads setup -13.2 ps at 9 endpoints after repair; it has
  not been routed in detail or signed off (runs/top_route8.rst).
- No ECO round has completed on the top.
- make signoff needs about six hours from an empty build folder. Content
  keys let a later call reuse what has not changed, but no full keyed run
  has been made yet, so neither the reuse of every stage nor the stage-time
  table has been seen on a whole build.
