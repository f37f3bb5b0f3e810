.. ----------------------------------------------------------------------------
.. top_clock_paths1.rst : clock paths of the top's worst setup and hold paths
.. ----------------------------------------------------------------------------

==================================
Top Clock Paths, Run 1
==================================

.. sectnum::
   :suffix: .

Run
===

flow/scripts/clock_paths.tcl on the top's sign-off folder of
make-signoff-2 (commit 933399c; the lane's sign-off run again on the same
folder from 12:51 UTC, with the same figures as in the run). It reads the
libraries, the final database and the extraction that sign-off read for
one mode and corner, and the constraints that sign-off wrote back
(effective.sdc), with propagated clocks and on-chip variation as sign-off
times them. It reports the 20 worst setup and hold paths of each path
group in full_clock_expanded form, and scripts/clock_paths.py gives, for
each path, the launching and the capturing register's clock arrival, the
pin where the two clock paths part, its arrival, and the clock
reconvergence pessimism removal (CRPR) credit. Both scripts run outside
make; the command lines are::

   CLOCK_PATHS_SIGNOFF=build/signoff/lsu_top CLOCK_PATHS_MODE=func \
   CLOCK_PATHS_CORNER=SS CLOCK_PATHS_OUT=func_SS.rpt \
     openroad -no_init -exit flow/scripts/clock_paths.tcl
   python3 scripts/clock_paths.py func_SS.rpt

The slack of every path equals sign-off's own report to the tenth of a
picosecond (setup -122.9 ps at SS, hold -10.6 ps at FF). For a path from
an input port the launch column gives the clock arrival of the register
pin that the port budget counts from.

Clock structure as built
========================

The tree builder split clk_core into two trees, with its own log's words
"Clock net clk_core for macros has 912 sinks" (the 867 gate copies and
the other clock gates, whose insertion delay it counts as it does a
macro's) and "Clock net clk_core_regs for registers has 1358 sinks" (the
ungated flip-flops and gate-free clusters). Both hang below the seven
root delay buffers (part_clk_root_delay_*) and the port's first
repeater, and part at wire22272/Y, 241.8 ps after the clock edge at SS.
The gate tree clustered its sinks in fours with a cluster diameter of up
to 366 um (CTS-0029). The four partition clock pins hang on the clock
port through feeds of their own (part_clk_tap_*), so a path between a
partition and a top register parts at the port, 10 to 20 ps after the
edge.

Worst setup, func at SS
=======================

The 20 worst setup paths of clk_core are listed in the following table
(times in ps).

======  =====  ======  =======  =======  =====================================  =======================================
Slack   CRPR   Launch  Capture  Parting  Start                                  End
======  =====  ======  =======  =======  =====================================  =======================================
-122.9  31.9   635.1   571.1    241.8    u_sbuf/request[3]                      u_sbuf/g_macro[1] macro (raddr_in[3])
-121.6  31.9   635.1   571.2    241.8    u_sbuf/request[3]                      u_sbuf/g_macro[0] macro
-116.1  31.9   635.1   582.3    241.8    u_sbuf/request[3]                      u_sbuf/g_macro[3] macro
-115.3  31.9   635.1   581.6    241.8    u_sbuf/request[3]                      u_sbuf/g_macro[2] macro
-110.7  31.9   635.1   571.1    241.8    u_sbuf/request[3]                      u_sbuf/g_macro[1] macro
-109.7  31.9   635.1   571.2    241.8    u_sbuf/request[3]                      u_sbuf/g_macro[0] macro
-108.6  0.0    643.1    539.1   511.3    wb_ready                               u_wbm/skid_beat[151]
-107.3  0.0    643.1    539.1   511.3    wb_ready                               u_wbm/skid_beat[144]
-107.1  0.0    643.1    539.2   511.3    wb_ready                               u_wbm/skid_beat[147]
-106.9  0.0    643.1    540.4   511.3    wb_ready                               u_wbm/skid_beat[167]
-105.9  0.0    643.1    540.4   511.3    wb_ready                               u_wbm/skid_beat[166]
-105.7  37.1   674.6    551.6   287.0    u_sbuf/g_macro[0] macro (rclk)         u_intake/g_bus[0].data_q[59]
-105.3  0.0    643.1    539.2   511.3    wb_ready                               u_wbm/skid_beat[149]
-105.0  0.0    643.1    539.2   511.3    wb_ready                               u_wbm/skid_beat[140]
-104.3  31.9   635.1    582.3   241.8    u_sbuf/request[3]                      u_sbuf/g_macro[3] macro
-104.3  31.9   635.1    581.6   241.8    u_sbuf/request[3]                      u_sbuf/g_macro[2] macro
-103.9  0.0    643.1    539.2   511.3    wb_ready                               u_wbm/skid_beat[139]
-103.8  0.0    643.1    539.1   511.3    wb_ready                               u_wbm/skid_beat[150]
-103.7  0.0    643.1    539.1   511.3    wb_ready                               u_wbm/skid_beat[158]
-103.4  0.0    643.1    540.4   511.3    wb_ready                               u_wbm/skid_beat[164]
======  =====  ======  =======  =======  =====================================  =======================================

Three causes stand behind these paths, and none of them is a partition
clock feed:

* The store buffer's read address. u_sbuf/request[3] (x = 423 um) feeds
  the round-robin grant and the entry mux, whose cells lie at x = 260 to
  424 um, and the address then reaches the macros at x = 564 um: 928 ps
  of data path, in which the two gates at the ends of 115 and 126 um
  wires read 172 and 196 ps. The
  macro's read clock comes from the gate tree 64 ps before the request
  register's, and the two clock paths part at wire22272/Y, so 31.9 ps of
  the late and early difference is credited back.
* wb_ready into u_wbm's skid registers. The port budget counts from a
  gated register at 643.1 ps, while the skid registers' gate copy
  delivers the clock at 539 to 540 ps (capture, early), 104 ps sooner:
  two gated registers of one module, on the gate tree, 84 ps apart in
  nominal arrival (559 and 643 ps). The data path itself is 515 ps, of
  which one AO221x1 takes 232 ps.
* The store buffer's read data into partition 0's bus registers: the
  macro column stands at the east edge and u_intake/g_bus[0] beneath
  u_part0, 520 um away. Three buffers of 140 to 170 um each, partly on
  M2 and M3, take 415 ps, and sign-off reads 0.565 ns of slew at their
  ends (the electrical check's worst pins).

Worst hold
==========

The worst hold paths are at FF; the 20 worst are listed in the following
table (times in ps; the credit is the CRPR on the hold check).

======  =====  ======  =======  =======  ==========================================  ===================================
Slack   CRPR   Launch  Capture  Parting  Start                                       End
======  =====  ======  =======  =======  ==========================================  ===================================
-10.6   0.0    333.5   374.7    208.0    opi_data[133]                               u_intake/skid_beat[133]
-6.4    0.0    333.5   371.3    245.2    opi_mask[21]                                u_intake/skid_beat[290]
-4.5    0.0    333.5   376.1    208.0    opi_data[133]                               u_intake/main_beat[133]
-2.3    0.0    333.5   371.3    245.2    opi_mask[22]                                u_intake/skid_beat[291]
-0.3    16.4   317.1   366.9    118.1    u_sbuf/g_macro[2] collar lane_miss_q        u_desc/cmd_base[162]
1.2     16.4   326.8   356.0    118.1    u_bist_sched/u_engine/bist_rd               u_desc/u_ram macro
1.5     0.0    160.3   383.6    10.0     u_part1                                     u_arb/g_held[1].wdata_q[113]
1.6     16.4   330.3   374.4    118.1    u_desc/valid[156]                           u_intake/skid_beat[148]
2.7     16.4   331.4   374.7    118.1    u_sbuf/write_slot[19]                       u_intake/skid_beat[154]
3.7     27.6   333.0   381.1    208.6    u_arb/g_held[1].wdata_q[87]                 u_arb/l1q_wdata[87]
4.1     27.6   333.0   381.1    208.6    u_arb/g_held[1].wdata_q[88]                 u_arb/l1q_wdata[88]
4.2     0.0    333.5   374.7    208.0    opi_data[134]                               u_intake/skid_beat[134]
4.3     0.0    333.5   367.1    245.2    opi_mask[28]                                u_intake/skid_beat[297]
4.4     0.0    165.4   373.4    10.1     u_part2                                     u_arb/g_held[2].wdata_q[251]
4.5     27.6   333.0   381.1    208.6    u_arb/g_held[1].wdata_q[86]                 u_arb/l1q_wdata[86]
5.0     27.6   333.0   381.1    208.6    u_arb/g_held[1].wdata_q[89]                 u_arb/l1q_wdata[89]
5.2     0.0    333.5   371.3    245.2    opi_mask[23]                                u_intake/skid_beat[292]
5.3     27.6   333.0   381.1    208.6    u_arb/g_held[1].wmask_q[10]                 u_arb/l1q_wmask[10]
5.4     0.0    333.5   371.3    245.2    opi_mask[20]                                u_intake/skid_beat[289]
5.7     27.6   333.0   381.1    208.6    u_arb/g_held[1].wdata_q[84]                 u_arb/l1q_wdata[84]
======  =====  ======  =======  =======  ==========================================  ===================================

The four misses are input ports into u_intake's skid and main beat
registers, whose clock arrives 38 to 43 ps after the register the port
budgets count from (the same at SS: -5.4 ps, 561.3 against 627.5 ps).
Two paths from a partition into u_arb stand within 5 ps (+1.5 and +4.4
ps at FF, +7.5 ps at SS); they part at the clock port and get no credit,
so the whole of both clock paths, the partition pin at 160.3 ps and the
top register at 383.6 ps, carries on-chip variation.

Finding
=======

The partition branches that leave the clock port on their own cost the
boundary paths their credit, which leaves the worst of them at +1.5 ps
at FF, but they are not behind any miss of this run. The misses come
from the top's own tree, where gated and ungated registers part at the
root and gated registers of one module arrive up to 84 ps apart, and
from long wires across the band. A shared trunk for the partitions and
the top registers, and a shorter insertion, are therefore not taken up
in the next build; that build clusters the gate copies in twelves within
50 um, cuts wires over 100 um after placement and moves the store
buffer's read request beside its macros (commit 5d56acc). The partition
boundary's margin is the first thing to read again on its result.

Tree probe
==========

top-cts-probe-1 ran the tree stage (make do-cts, 4 threads) on
make-signoff-2's placement with the gate copies clustered in twelves
within 50 um (clock_tree_synthesis -macro_clustering_size 12
-macro_clustering_max_diameter 50), in a build folder of its own. The
following table compares it with the run's own tree stage.

=================================================  ===============  ===============
Figure                                             make-signoff-2   probe
=================================================  ===============  ===============
Gate-tree clusters (CTS-0019)                      229              83
Register mean arrival before the root delay, SS    431.5 ps         478.6 ps
Root delay buffers, mean after                     7, 637.3 ps      5, 634.2 ps
Post-tree setup repair, start                      -110.8 ps at     -87.3 ps at
                                                   1,307 endpoints  1,353 endpoints
Post-tree setup repair, end                        +0.1 ps          stopped at
                                                                    iteration 440,
                                                                    -47.4 ps
=================================================  ===============  ===============

The probe was stopped while its repair still ran, since it looked slower
than the run's; the run's own repair log, read afterwards, started from
a worse slack and ended at +0.1 ps, so the probe settles nothing about
the repair. Its tree is not measured, because the stage writes its
database only at its end. The next build takes the setting on the
evidence of section 2 (clusters 366 um wide) and is judged at its tree
and global route stages.

What was not read
=================

Only the func mode was reported (setup at SS, hold at SS and FF); capture
shares func's worst setup path and bist and shift did not miss. The TT
corner, where one setup path misses by 1.0 ps (wb_ready into
u_wbm/skid_beat[151]), was not reported.
