.. ----------------------------------------------------------------------------
.. part_cts2.rst : partition tree with ready inputs on clock gates
.. ----------------------------------------------------------------------------

=============================
Partition Clock Tree, Run 2
=============================

.. sectnum::
   :suffix: .

Run
===

The partition of commit 67edc22 (RTL of commit a20b01f, the ICGx5 macro
gates and the tie merge) went through make part-final at eight threads. Its
tree database was reported in func mode with flow/scripts/report_modes.tcl
and with a path listing grouped by start and end point. The run was left
going at low priority through global routing, where its repair did not
converge (1,247 endpoints, TNS -20.4 ns), and served only to find the causes
below. No detailed route of it is recorded.

Results
=======

The figures of the tree database are given in the following table, with
placement parasitics at SS with OCV for setup and at FF for hold.

==========================================  ================================
Figure                                      part-cts-2 (67edc22)
==========================================  ================================
Gate copies                                 46 of 56 gates into 641 copies
Hold buffers (margin 20 ps)                 14,613
Setup WNS / TNS func                        -95.6 ps / -5.32 ns
Hold WNS / TNS                              -71.9 ps / -1.77 ns
Port buffers, mean distance from pin        40.8 um (474 of 1,373 over 20 um)
==========================================  ================================

The worst setup groups are listed in the following table.

=============================================================  =========  ===========
Start and end                                                  Endpoints  Worst (ps)
=============================================================  =========  ===========
wb_ready to u_beats/u_out_gate copies (ENA)                    23         -95.6
req_ready to u_request/u_out_gate copies (ENA)                 29         -81.0
wb_ready to u_beats/u_ready_state flip-flops (D)               16         -67.4
req_ready to u_request/u_pick_gate copies (ENA)                5          -46.4
req_ready to u_request/u_ready_state flip-flops (D)            14         -27.8
ret_data to u_extract/stage_wr_data (D)                        10         -9.9
=============================================================  =========  ===========

Diagnosis
=========

Every group above starts at an input port. The port's own net cost 110 to
131 ps, with a 154 to 212 ps slew, because timing-driven placement had
pulled wb_ready's buffer 139.5 um from its pin, and the outside driver
(BUFx2 in the SDC) charged that wire. At the gate copies, the ICG's setup
(51.8 ps) and its clock one level above the flip-flops took the rest.

Two changes followed. Port buffers are moved to their pins after global
placement (flow/scripts/port_buffer_place.tcl, at both levels), and the
ready inputs select the load at the flip-flops while the clock gates open on
registered state (review finding L5). The hold margin fell from 20 to 10 ps
on top of the SDC's 8 ps hold uncertainty, because at 20 ps nearly every
direct scan step took a buffer.

The worst hold endpoint, scan_in[7] to the first flip-flop of chain 7
(-71.9 ps), was not repaired, and is open.

Detailed routing of this run's globally routed database, with the tie merge
and the strap cut of commit d50d063 in the flow, stopped again in its first
iteration on DRT-0255 at staging macro 2's pin column (x 55.86 to 59.85
um, five nets, among them stage_rd_data[75] and the macro's wclk). The
macros differ only in their track phase. Macro 2's west edge at 56.106 um
has an M5 track but no M3 track inside its pins, and macro 3 at 79.488 um
has both. Macro 0, with neither, showed no error, so the phase is the likely
cause but is not proven. The register files now stand on a 0.432 um grid
(flow/scripts/part_macros.tcl), which gives every one of them macro 3's
phase.

Unchecked
=========

Parasitics are estimated from placement. No extraction or sign-off tool has
seen this tree.
