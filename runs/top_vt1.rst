.. ----------------------------------------------------------------------------
.. top_vt1.rst : the top's threshold-voltage round and its sign-off
.. ----------------------------------------------------------------------------

=================================
Top Threshold-Voltage Round 1
=================================

.. sectnum::
   :suffix: .

Run
===

The top's ECO rounds that insert and resize cells must route their nets
again, and on the top that lost their gains (runs/top_eco3.rst): its
incremental global route does not end, and routing every net afresh
changed every wire. Run top-vt-1 is a round that touches no wire. It
takes the routed base top of make-signoff-5b (signed off as signoff-top-3)
and changes only the threshold-voltage flavour of cells, which in the kit
keeps each cell's footprint, pin shapes and layout but for the implant
layers. The round reads sign-off's own extraction of the base top, so its
reading of the result is what sign-off reads.

``make top-vt-final FLOW_CORES=8`` ran in the keyed clone of make-signoff-5
(15 cores, 47 GB) on commit e5064e6 (04:28 to 04:44 UTC), every stage
before it reused under its key, and the full sign-off (signoff-top-5) and
make signoff's top lanes followed on the result.

The round (flow/scripts/top_vt_swap.tcl) is the partition's round of
eco_vt_swap.tcl, sourced unchanged, with the top's own swaps after
repair_timing's, in this order:

==========================  ==================================================
Swap                        Rule
==========================  ==================================================
Setup (repair_timing)       the resizer's swap move alone; cells without an
                            allowed faster flavour of their own are held, and
                            a change of footprint is turned into the same
                            flavour of the old cell
Registers                   launching and capturing registers of paths still
                            under 10 ps, one flavour faster
Slew                        the driver of each pin over its slew limit, one
                            flavour faster, two passes
Port clock skew             the clock gate of each port register more than
                            40 ps after the mean arrival, or the leaf buffer
                            above a gate already in the fastest flavour
Hold                        on each endpoint under 3 ps of hold slack, the
                            data-path cell with the most setup slack (40 ps
                            at least), one flavour slower, up to eight passes
==========================  ==================================================

Three trials of the pick session came first, each stopped by a check of
its own: the first on an OpenSTA assertion, since the hold pass read the
points of path ends found before a swap had rebuilt the timing graph (the
pass now collects the pins first); the second and third by the round's
footprint check, on HB4xp67_ASAP7_75t_R taken to BUFx4_ASAP7_75t_SL and
BUFx5_ASAP7_75t_L taken to BUFx6f_ASAP7_75t_SL by the resizer's swap move
(such cells are now held, and a change of footprint is turned into a swap).
The first trial had no register or slew swaps yet; the second and third
read the run's figures below up to their stop.

Round
=====

=================================================  ============================
Step                                               Result
=================================================  ============================
Sign-off's extraction of the base top              ``signoff run --only
                                                   parasitics``, 7 min
Start (that extraction, both corners loaded)       setup -145.5 ps (TNS
                                                   -10.34 ns), hold -4.5 ps
Setup swaps (repair_timing)                        446, and one size change
                                                   turned into a swap
Register swaps                                     223 of 225 registers on 222
                                                   endpoints
Slew swaps                                         51; 102 pins over, then 68
Port skew swaps                                    2 gate copies
                                                   (u_ret/u_in_gate/u_icg_copy24,
                                                   25) and leaf buffer
                                                   clkbuf_leaf_17_clk_core;
                                                   latest port register +53.7 ps
                                                   over the mean, then +39.9 ps
Hold swaps                                         26; 27 endpoints under 3 ps
                                                   had no cell left to swap
Cells in another flavour                           745 (706 to SLVT, 13 to LVT,
                                                   26 to RVT)
Apply session                                      every one of 54,274 nets
                                                   keeps its wire; setup
                                                   -39.7 ps (TNS -2.46 ns),
                                                   hold -1.3 ps
Stage, with the extraction                         13 min 6 s; final report
                                                   and GDS 2 min 56 s
=================================================  ============================

Sign-off
========

signoff-top-5 ran ``signoff run signoff/lsu_top.toml -j 4 --out
build/signoff-vt/lsu_top`` (signoff 1.6d, 04:46 to 06:34 UTC) on commit
c3f712f, which names the round's final database (``top_variant = "vt"``),
while make signoff's top lanes ran beside it. That commit changed
signoff/lsu_top.toml, which the round's extraction step reads, so make
keys the round apart from run top-vt-1 and would run it again.

It read **SIGNOFF FAIL lsu_top**: 24 checks pass (among them lvs, drc in
6,485 s, routing, crossings 20 of 20, equiv, rtl 6 of 6, gatesim, bench
16 of 16, mutants, coverage, power, ir), and clocks fails only because
nothing failed under its pending row any more (the port skew is met), a
row that this record removes. Slack, electrical, levels, goals and record
are open under their rows. The run took 1 h 48 min.

==========================  ========================  ==========================
Item                        Base (signoff-top-3)      vt (signoff-top-5)
==========================  ========================  ==========================
Setup at SS                 -145.5 ps, 505            **-39.7 ps**, 124
                            endpoints, TNS -10.37 ns  endpoints, TNS -2.45 ns
Worst setup paths           sdq_ready[1] to           sdq_ready[0] to its own D
                            g_request[1].entry_q[5]   (-39.7 ps); l1q_ready into
                                                      u_arb's l1q registers
                                                      (114 endpoints, -39.0 ps)
Setup at TT and FF          +47.4 ps, +104.1 ps       +56.6 ps, +104.3 ps
Hold at FF                  -3.9 ps, 10 endpoints     **-1.5 ps**, 2 endpoints
                                                      (l1r_data[107], [110] into
                                                      u_ret/in_data)
Hold at SS and TT           -1.0 ps, +1.6 ps          +3.9 ps, +6.2 ps
Slew over 0.32 ns           99 pins at SS, 43 at TT,  **57 pins** at SS, 30 at
                            38 at FF                  TT, 34 at FF, worst
                                                      0.4531 ns at
                                                      u_intake/g_bus[0].data_q[23]/D
Port skew at SS             50.6 ps (22 registers)    **39.5 ps**, 0 of 1,985
                                                      over 44.6 ps (earliest
                                                      u_bist_sched/block_issue)
SLVT share                  13.40%                    14.79%
==========================  ========================  ==========================

Lanes
=====

make signoff's top lanes (``make signoff-lane-top-power`` and
``signoff-lane-top-scripts``, run top-lanes-1) ran beside signoff-top-5 on
the same databases, after ``make top-bumps`` on the round's final database
had rewritten the bump list byte for byte.

==========================  ==================================================
Step                        Result
==========================  ==================================================
power-top.store, .bist      pass: 116.99 mW and 1.111% in the store window,
                            106.73 mW and 0.802% in BIST group 0
ir-budget                   IR BUDGET PASS: top 1.574% (store), 1.057% and
                            1.023% (BIST) of 2.0%; partition 0.570% and
                            0.841% of 1.0%
flat-timing                 **FLAT TIMING FAIL**: setup -39.66 ps at SS (4
                            endpoints); hold -39.58 ps at SS (111 endpoints,
                            opi_data into u_intake) and -27.26 ps at FF (519,
                            l1r_data into u_ret first), with the port budgets
                            referred to a partition register; across the
                            boundary setup -33.20 ps into u_part0 and hold
                            -21.05 ps at FF out of u_part1 (u_request's
                            output register to u_arb/g_held[1].ctrl_q[14]),
                            which sign-off reads at +1.0 ps through the
                            partition's view
top-scan-trace              SCAN TRACE PASS
scan-balance-lsu_top        SCAN BALANCE PASS, 0.061% from the mean
slvt-share-lsu_top          SLVT SHARE PASS, 14.79%
scan-shift-lsu_top          SCAN SHIFT PASS
xcheck-netlist              **XCHECK FAIL**: l1q_valid[0] and l1q_write[0]
                            unknown at all 8 samples (16 bits), as on
                            make-signoff-4's netlists (four-state pessimism
                            over the partition's unreset row-queue bits,
                            signoff/pending)
two-state-check             TWO STATE PASS: 527,868 outputs compared, 0 differ
bist-netlist                BIST NETLIST PASS (clean, fault and spread runs)
==========================  ==================================================

Findings
========

- Flavour swaps alone took the top's setup from -145.5 to -39.7 ps and
  its TNS from -10.37 to -2.45 ns, and sign-off read the round's own
  figure to the 0.1 ps, since no wire changed.
- The two hold endpoints left, l1r_data[107] and [110] into u_ret/in_data,
  run through a hold buffer HB4xp67_ASAP7_75t_R and two BUFx2_ASAP7_75t_R,
  already the slowest flavours: only a faster capture clock (the gate copy
  u_ret/u_in_gate/u_icg_copy9 in a faster flavour) or a new delay cell can
  mend them.
- The setup paths left are wire-bound, with their cells already in the
  fastest flavour. The store buffer's ready loop runs from the ready
  register beneath partition 0's pins (x = 116 um) to the request logic at
  x = 419 um, beside the grant logic, and back: about 600 um of wire in one
  cycle. The l1q_ready input reaches u_arb's l1q registers through a
  four-level buffer tree (384 ps from the port to a register's D), and the port budget's
  reference register stands at the mean arrival while these registers'
  clock, read early with the 5% derate, arrives 98 ps before the
  reference's late reading.
- The slew left is at the ends of long read-data nets into u_intake's bus
  registers, where the driver's flavour no longer decides the slew.
- A global route of make-signoff-5b's 5_1_grt.odb outside the flow, read
  with the global-route estimates in this session, failed the same paths
  as sign-off (worst -346.9 ps at u_sbuf/g_request[0].entry_q[2], then
  the ready loop, u_intake's bus registers and u_arb's gate enables;
  sdq_ready[1] to g_request[1].entry_q[5] at -113.1 ps, sign-off -145.5
  ps), where the flow's own global-route stage had ended at -9.8 ps
  worst in the resizer's reading after its repair (runs/make_signoff5.rst).
  The probe's route did not take the flow's layer adjustments or its
  pre-route hook (pin_strap_cut.tcl), so it is not the stage's route, but
  it shows that the stage's final figure is not a reading of its own
  result: the repair's changed nets are not routed again before that
  figure, which is a likely cause, not a traced one.
- The next layout should keep each partition's request, ready and
  next-state logic together beneath its pins with only the grant crossing
  the band, and place u_arb's l1q registers compactly at the l1q ports;
  the placement estimates and global-route repair did not see these paths
  (make-signoff-5b read -9.8 ps after its global-route repair).
