.. ----------------------------------------------------------------------------
.. make_signoff5.rst : the fifth make signoff run: the partition signed off
..                     again, the top built to global routing twice
.. ----------------------------------------------------------------------------

=============================
Make Signoff, Run 5
=============================

.. sectnum::
   :suffix: .

Run
===

make signoff in the keyed clone of part-rebuild-1 (the same build folder on
the same machine, 15 cores, 47 GB), started at 15:55 UTC on commit 129918d
and pulled forward while it ran; each stage below names the commit whose
inputs it read. Probes beside it ran in folders of their own with three or
four threads.

The run was started once more at 16:04 on commit cb3d655. Its first start
had found every partition stage from global placement on out of date and
removed them, although no partition input had changed: build/ is a link out
of the checkout, and stage_keys.py matched the paths in a stage's command
to the stored outputs by the link's path while it stores them by their real
path, so global placement took the digest of its own 3_3_place_gp.odb into
its key and ran again whenever that file existed. Commit cb3d655 compares
real paths. After this run, a dry run of the same stage reads
``stage_keys: lsu_part/base/gp would be reused``.

Partition
=========

Build
-----

Synthesis and floorplan were reused (part-rebuild-1's keys); every later
stage ran at 12 threads on commit cb3d655, whose partition inputs are those
of part-rebuild-1.

=================  ===========  =====================
Stage              Time         Note
=================  ===========  =====================
Global placement   5 min 14 s
Placement          1 min 55 s
Tree               6 min 59 s
Global route       5 min 9 s
Detailed route     32 min 41 s
Finish             4 min 13 s
ECO round          38 min 22 s  shared the cores with the probes
ECO final          4 min 14 s
Vt round           4 min 31 s
Vt final           4 min 20 s
Views              3 min 32 s
=================  ===========  =====================

Sign-off
--------

The partition lane ran ``signoff run signoff/lsu_part.toml -j 4`` on the
final database (variant vt) from 17:56 UTC::

   SIGNOFF OPEN lsu_part (not signed off): 27 passed; open: rtl, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals part-rebuild-1's (runs/part_rebuild1.rst): setup
+2.808 ps at SS, hold +8.535 ps at FF, clock slew 57.1 ps at TT, clock skew
74.0 ps, port skew 38.5 ps, power 21.873 mW, IR drop 0.412%, die
24,348.6 um2, 540,708 um of wire, 77,423 synthesized cells. The build is
therefore repeatable from global placement on. The open items are the same:
``fail die_area_um2: 24349 (at most 23400)`` and the rtl check's
``fail registers: 2197 of 13195`` and ``fail macros: 4 of 720``.

The lane's other steps all passed: power-part.store, power-part.bist,
ir-budget-part (store 0.412% restated 0.570%, BIST 0.682% restated 0.841%,
both within the partition's 1.0% share), part-scan-trace, scan balance,
SLVT share, scan shift, xcheck and xcheck-elaborated.

rtl check: a trial on the names
-------------------------------

``signoff run signoff/lsu_part.toml --only rtl`` on two floorplan databases
(not layouts), each about 5 minutes: one of the flow's synthesis as built,
one of a synthesis that maps every array to flip-flops before Yosys's
memory passes (memory_collect and memory_map in the canonicalize step, so
that no array is widened and renamed). The first read 2,200 of 13,198
registers failing, with 353 and 293 registers without a partner; the second
77 and 17 without a partner, but 2,475 of 13,473 failing, u_extract.present
(64 bits with a synchronous reset, named alike on both sides) among them.
The names are therefore not the cause, and the synthesis was left as it is.

Top
===

Findings before the top started
-------------------------------

* **IR.** scripts/ir_probe.tcl (commit 1e262eb) loads a floorplan with the
  partitions (21.87 mW each) and the memory macros (6 and 3 mW) as its only
  loads, 105.5 mW in all, feeds VDD at the points of a bump file and reads
  the drop with the sign-off check's layer resistances. On the top's
  floorplan of the current RTL, with CI's partition views: 1.33% with the
  1.6 um M8 and M9 straps every 8 um, 1.11% with 1.8 um straps every 6 um,
  worst at the east store buffer macros both times. The old mesh
  regenerates the committed bump file byte for byte. Commit 1e262eb takes
  the new mesh (96 strap feeds a rail, were 72).
* **Scan stitch.** A trial top placed from the same floorplan stopped in
  global placement: ``[ERROR FLW-0987] top_scan_stitch: a tck run of
  segment 26 can only end on a synchronizer's first stage``. The run of
  that clock in segment 26 was a single first stage, which commit 7fb23ac's
  swap inside the run cannot mend. Commit 1a6b2d5 trades it for a cell of
  the same clock from the nearest segment that has two; the trial then
  read ``u_tap/g_status_sync\[49\].u_sync/stage1$_DFF_P_ of segment 26
  trades places with u_tap/g_status_sync\[37\].u_sync/q$_DFF_P_ of segment
  27`` and stitched 32 segments of 356 to 357 cells.
* **xcheck on the netlists.** The failure of make-signoff-4 repeats on the
  top's synthesized netlist (CI's build of commit 129918d) with
  part-rebuild-1's final partition netlist. A dump of the top and u_part0
  shows the unknown start in u_part0's u_request row count two core cycles
  after the reset: its next state is formed by AO, OA and MAJ gates over
  the row queue's parts bits, which have no reset and which the RTL masks
  with an empty queue. signoff/pending's xcheck_netlist row gives the
  chain.

First build (commit 1e262eb, then 1a6b2d5)
------------------------------------------

Synthesis 1 min 34 s, floorplan 1 min 21 s, global placement 5 min 1 s,
placement 3 min 30 s, tree 15 min 20 s. Stitch: 32 segments of 356 to 357
cells, no exchange needed. On the tree (placement estimates for signal
nets), setup read -5.7 ps at SS with 3 failing endpoints (opi_valid into
u_intake's skid register, l1r_data into u_ret). The store buffer's path
from u_sbuf/sdq_ready[0] to g_request[0].entry_q[3], which make-signoff-4
read at -127.8 ps once routed, read +11.1 ps: the register stood at
x = 417 um, and the path ran west to the enable gate at partition 0's pins
(x = 121 um) and back east to the entry register beside the macros
(x = 561 um), 1,459 ps of arrival.

Global routing then stopped nine overflow iterations in: ``[ERROR GRT-0183]
Net net15868: heap underflow during 3D maze routing``, on a net of the
store buffer's read data into u_intake's bus registers beneath the
partitions. The iteration-5 congestion report held 12,392 entries, most
over the partitions, where the top has no horizontal layer.

Second build (commit 016fef5)
-----------------------------

Commit 016fef5 puts each sdq_ready register, with the inverter on its
output, beneath its partition's sdq_ready pin after global placement, and
the top was built again from global placement (synthesis and floorplan
reused). On its tree the path to g_request[0].entry_q[3] read +4.4 ps and
the path into sdq_ready[0] +1.0 ps (it had read +184.3 ps): the
placement's repair buffered the inverter's net with the enable gate on the
far branch, so the path still runs east to x = 259 um and back. The move
does not give what it was made for.

Global routing of this build ended with 0 overflow and 1,766,030 um of
wire. The stage ended at 21:04 UTC after 6,538 s: repair_design inserted
3,503 buffers in 2,708 nets (about 74 minutes), and repair_timing then read
293 setup endpoints and left 13, at -9.8 ps on the flow's reading, with
hold at +10.0 ps after 194 hold buffers. Its database is kept under its
key; detailed routing had just started when the session ended and is not
part of this record.

A global route of the same tree outside the flow (commit 016fef5's tree,
the flow's global-route options, GRT parasitics, flow mode, SS, before any
repair) read:

* setup -54.1 ps, TNS -2.79 ns, 224 failing endpoints: 70 from wb_ready
  into u_wbm's port_beat registers, 39 and 18 from l1q_ready into u_arb's
  l1q_wdata and l1q_addr, 31 from wb_ready into u_wbm's skid_beat, 21 from
  opi_data into u_intake's main_beat, 8 from the store buffer macros' read
  data into u_intake's bus registers, and 37 others;
* the store buffer paths: into g_request[0].entry_q[3] +56.3 ps, into
  request[0] +65.0 ps, into sdq_ready[0] -11.4 ps;
* on the path from l1q_ready to u_arb/l1q_addr[33] (-45.7 ps), the capture
  register's clock, behind clock gate copy u_arb/u_port_gate/u_icg_copy16,
  arrives at 559.4 ps, 80.6 ps before the port budgets' reference
  register (640.0 ps), and an OA211x2 drives 31.9 fF with 144 ps of slew.
  port_clock_balance.tcl pads port registers whose clock arrives more than
  30 ps early; why it left this one was not traced.

make-signoff-4's global-route figures were noted only for its worst paths
(-48.1 ps from input ports), so whether the move of commit 016fef5 helps
the store buffer once routed is not shown by this run.

Not run
=======

Detailed routing, finishing and every sign-off step of the top; no top
layout picture was made of this run.
