.. ----------------------------------------------------------------------------
.. netsim1.rst : first netlist BIST and X-check runs
.. ----------------------------------------------------------------------------

====================================
Netlist BIST and X Check, Run 1
====================================

.. sectnum::
   :suffix: .

Runs
====

make bist-netlist and make xcheck-netlist were brought up on netlists that
came before the final ones, with NETLIST_lsu_top and NETLIST_lsu_part
pointing at them. The synthesized netlists are the flow's 1_2_yosys.v, and a
top synthesized with Yosys outside the flow (ASAP7 RVT cells, no scan) stood
in while the flow's top was still in synthesis. The placed netlists were
written by OpenROAD's write_verilog from the flow's 3_place.odb of each
level, so they carry the scan flip-flops, lockup latches and tap cells. The
partition after its clock tree (4_cts.odb) adds 697 clock gate copies and
the clock buffers, and the globally routed one (5_1_grt.odb) the repair
that follows global routing. The Verilator build ran on three jobs and the simulations
on one thread.

Results
=======

The BIST runs are given in the following table. A run is the build and the
clean and fault simulations of one call of scripts/bist_netlist.py. From
commit 0e44e1d a third simulation puts one stuck bit in every group.

=======================================  ==========================  ==========  ===========  ===========  ========
Top netlist                              Partition netlist           Commit      Build (s)    Runs (s)     Result
=======================================  ==========================  ==========  ===========  ===========  ========
Yosys outside the flow, no scan          flow 1_2_yosys.v            dcfc846     438          4 and 3      PASS
Yosys outside the flow, no scan          placed, scan stitched       2681956     720          19 and 22    PASS
flow 1_2_yosys.v                         flow 1_2_yosys.v            6246bc2     297          3 and 4      PASS
flow 1_2_yosys.v                         flow 1_2_yosys.v            0e44e1d     346          3, 4 and 4   PASS
flow 1_2_yosys.v                         placed, scan stitched       2681956     783          27 and 33    PASS
placed, scan stitched                    after clock tree            2681956     857          15 and 12    PASS
placed, scan stitched                    globally routed             e34a03c     955          11 and 9     PASS
flow 1_2_yosys.v                         1_2_yosys.v, probe below    2681956     334          4 and 4      FAIL
=======================================  ==========================  ==========  ===========  ===========  ========

Each passing run ended with these lines, and the run at 0e44e1d found the
stuck bits of the third simulation at addresses 200, 63, 37, 0 and 18 of
groups 0 to 4:

::

    BIST fault group 2 macro 1 (u_part1 staging 1): PASS, fault found at address 37
    BIST NETLIST clean run: PASS
    BIST NETLIST fault run: PASS
    BIST NETLIST PASS

The core clock ran at its 892 ps period. The poll that saw bit 51 low came
9.4 us after the start on BIST_CTRL, with polls 1.34 us apart, well within
the bench's limit of 60 us.

The last run was a probe of the check itself. In a copy of the partition's
synthesized netlist, bit 5 of the write data of staging macro 2 was tied to
0. Both runs failed on that macro in all four partitions, at the first
address, where element 1 writes AAh:

::

    BIST clean group 1 macro 2 (u_part0 staging 2): FAIL, failed at address 0
    BIST clean group 4 macro 2 (u_part3 staging 2): FAIL, failed at address 0
    BIST NETLIST clean: 4 of 25 macros failed

The X-check runs are given in the following table.

=======================================  ==========================  ==========  ===========  ==============================
Top netlist                              Partition netlist           Commit      Time (s)     Result
=======================================  ==========================  ==========  ===========  ==============================
Yosys outside the flow, no scan          flow 1_2_yosys.v            dcfc846     70           PASS
flow 1_2_yosys.v                         flow 1_2_yosys.v            6246bc2     69           PASS
placed, scan stitched                    placed, scan stitched       2681956     170          FAIL, scan_out[31:8] unknown
placed, scan stitched                    after clock tree            2681956     178          FAIL, scan_out[31:8] unknown
placed, scan stitched                    globally routed             e34a03c     226          FAIL, scan_out[31:8] unknown
=======================================  ==========================  ==========  ===========  ==============================

Diagnosis
=========

The placed top fails the X check on 24 of its 32 scan outputs, in every
sample after reset:

::

    XCHECK scan_out[8] is x at 163013 ps
    XCHECK scan_out[31] is x at 163013 ps
    XCHECK FAIL: 192 unknown control output bits over 8 samples

Stitching ends each chain in a top flip-flop near the east edge, and the
scan output is that flip-flop's output through buffers. In functional mode
it shows the flip-flop's data. scan_out[8] is driven by u_desc/dec_base[21],
a decoded descriptor field behind the decode clock gate, which has no reset
and is loaded only by an operation. scan_out[0] to scan_out[7] end in the
descriptor cache's collar, whose flip-flops are reset, and read 0. The RTL
drives scan_out with 0, so make xcheck on the RTL cannot see this. No fix has
been made. The miss stands in signoff/pending.

Before these runs, make two-state-check found that the two-state form of
DFFASRHQNx1 lost a set that was still held when reset fell. The form was
made level-sensitive, and every sequential cell of the kit has agreed with
its four-state model since (527,868 outputs compared, none differ).

Not run
=======

No run used the final netlists. The partition's detailed routing of this
build stopped on DRT-0255 at the pins of staging macro 2, so it wrote no
6_final.v, and the top had reached placement. No delays were read in any
run.
