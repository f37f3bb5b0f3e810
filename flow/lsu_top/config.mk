# ----------------------------------------------------------------------------
# config.mk : lsu_top flow settings
# ----------------------------------------------------------------------------
# DONT_USE_CELLS must come from make's command line (see flow.mk), because
# the platform overwrites the variable when it is set here.

LSU_CONFIG_DIR                := $(dir $(lastword $(MAKEFILE_LIST)))
export LSU_ROOT               ?= $(realpath $(LSU_CONFIG_DIR)/../..)
export LSU_FLOW                = $(LSU_ROOT)/flow

export DESIGN_NAME             = lsu_top
export DESIGN_NICKNAME         = lsu_top
export PLATFORM                = asap7

# The partition is hardened once and placed four times from its own views,
# those of its final database (flow variant vt).
export PART_VIEWS             ?= $(WORK_HOME)/results/asap7/lsu_part/vt
export PART_LEF                = $(PART_VIEWS)/lsu_part.lef
export PART_SLOW_LIB           = $(PART_VIEWS)/lsu_part_slow.lib
export PART_FAST_LIB           = $(PART_VIEWS)/lsu_part_fast.lib

# ============================================================================
# Synthesis
# ============================================================================

# The partition enters as its Liberty view, so its own sources stay out.
LSU_RTL                       := $(sort $(wildcard $(LSU_ROOT)/rtl/*.sv))
export VERILOG_FILES          ?= $(LSU_ROOT)/rtl/lsu_pkg.sv \
                                 $(foreach file,$(LSU_RTL),$(if $(filter lsu_pkg.sv lsu_part%.sv lsu_pack%.sv,$(notdir $(file))),,$(file)))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(LSU_FLOW)/sdc/lsu_top.sdc
export LSU_SDC                 = $(SDC_FILE)
export SIGNOFF_MODE           ?= flow

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross module boundaries: the store buffer's slot base is
# {slot, 2'd0}, and hierarchical synthesis kept bits [1:0] of hdr_next,
# hdr_head, op_sbase and cmd_sbase as 14 flip-flops without a reset that
# the RTL check folds (sign-off run 1 on top-route-6c, its rtl item).
export SYNTH_OPT_HIER          = 1

# Timing repair ahead of placement works from wire-load estimates, and on
# the partition it ran for many minutes. Synthesis buffers are dropped
# instead, and placement repairs with wires.
export REMOVE_ABC_BUFFERS      = 1

export MACRO_LIB_DIR           = $(PLATFORM_DIR)/lib/NLDM
export MACRO_LIBS              = $(MACRO_LIB_DIR)/fakeram_256x128.lib \
                                 $(MACRO_LIB_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                 $(PART_LEF)
export ADDITIONAL_LIBS         = $(MACRO_LIBS) $(PART_SLOW_LIB)

# ============================================================================
# Corners
# ============================================================================

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_FAST_LIB)
# Hold margin on top of the SDC's 8 ps hold uncertainty, as in the partition
# (8,899 hold buffers at 20 ps in the first top tree of this flow).
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# ============================================================================
# Floorplan
# ============================================================================

# The pre-floorplan hook sets the die from the partition outline: a row of
# four partitions 12 um apart, the macro column east of them and a band of
# at least 75 um beneath, on a 2:1 die.
export PRE_FLOORPLAN_TCL       = $(LSU_FLOW)/scripts/top_prefloorplan.tcl
export CORE_MARGIN             = 2.16
export PARTITION_GAP           = 12
export BAND_MIN_HEIGHT         = 75
export MACRO_CHANNEL           = 6

export FOOTPRINT_TCL           = $(LSU_FLOW)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL     = $(LSU_FLOW)/scripts/top_macros.tcl
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2

# Keep-outs go in after the stock macro placer, which would count them as
# occupied area and refuse the floorplan (MPL-0065).
export POST_MACRO_PLACE_TCL    = $(LSU_FLOW)/scripts/macro_keepouts.tcl
# ... and the channels between partitions carry only routing: a hard
# blockage keeps cells out of them (macro_keepouts.tcl gives the reason).
export CHANNEL_KEEPOUT_MASTER  = lsu_part

export PDN_TCL                 = $(LSU_FLOW)/scripts/pdn_top.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY           = 0.55
export TNS_END_PERCENT         = 100

# Placed by timing, so that port registers and the replicated selects sit
# near the pins they serve. Timing-driven placement had stopped in its
# rebuffering of a port buffer (RSZ-2008, wire step options empty). It has
# run through since the scan_en pin drives two buffers held from repair.
export GPL_TIMING_DRIVEN       = 1

# The placer's congestion estimate spreads each net over its bounding box,
# so nets between the band and the macro column load the partitions, which
# leave no layer below M7 to the top. It read 39% of the tiles as
# overflowed and never settled, so the band is judged by global routing.
export GPL_ROUTABILITY_DRIVEN  = 0

# Setup is repaired after resize, ahead of legalization. Repair stops
# (ODB-0372) if it tries to rebuffer a net held from repair, such as the
# scan_en pin's, so no path through that net may fail in the flow's mode.
# Ahead of it, wires longer than TOP_MAX_WIRE_UM are cut by buffers
# (top_post_resize.tcl): make-signoff-2's top kept nets of 300 to 500 um
# across the band, with 0.565 ns of slew at sign-off. A limit of 100 um
# took 4,996 buffers, and global routing then stayed at 3,675 overflow
# along the partitions' south edge (run top-route-8).
export POST_RESIZE_TCL         = $(LSU_FLOW)/scripts/top_post_resize.tcl
export TOP_MAX_WIRE_UM         = 200
export POST_DETAIL_PLACE_TCL   = $(LSU_FLOW)/scripts/supply_connect.tcl

# repair_design strings long-wire buffers along a net's straight line, over
# a partition where one runs from the band to the macro column. With the
# channels kept free, the nearest rows lie up to 100 um away, beyond the
# legaliser's default reach of 27 um (DPL-0036 on 20 such buffers).
export DETAIL_PLACEMENT_ARGS   = -max_displacement {150 100}

# The 32 chains run through the partitions and end in top segments,
# stitched by placement once global placement has run. Each macro's tied
# pins share one tie cell.
export POST_GLOBAL_PLACE_TCL   = $(LSU_FLOW)/scripts/top_post_gp.tcl
# scan_en's branch is split into regions once placed (scan_enable_tree.tcl)
export SCAN_ENABLE_NET         = scan_en_tree
export SCAN_ENABLE_REGIONS     = 8 4
export SCAN_ENABLE_CELL        = BUFx12f_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# As in the partition, clock gates are copied to the leaves and the tree is
# built with every copy as an ordinary sink. The partitions' clock pins are
# taken off for the build and tapped onto the built tree after it
# (top_part_clock.tcl), because the builder's own mode delayed the top's
# flip-flops by 914 ps to match the partitions' insertion delay.
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
# Unlike the partition, the top builds its tree with the gate copies'
# insertion delay counted (no -no_insertion_delay): on the placed top of
# commit 1f9583b the tree alone spread its registers over 462 to 683 ps at
# SS with the flag and over 431 to 572 ps (mean 470 ps) without it.
# The builder puts the gate copies on a tree of their own, as it does
# macros, and clustered them in fours over up to 366 um (make-signoff-2's
# tree, CTS-0029), so that gated registers of one module arrived 559 to
# 643 ps at SS in sign-off. Their clusters now take at most 12 copies
# within 50 um, as the register clusters do.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -macro_clustering_size 12 -macro_clustering_max_diameter 50 \
                                 -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL             = $(LSU_FLOW)/scripts/pre_cts.tcl
export CTS_LEVEL_TCL           = $(LSU_FLOW)/scripts/top_part_clock.tcl
# The partition's mean register clock latency at the slow and the fast
# corner in ps, on its routed database with its extraction (clock_latency.tcl
# on part-vt-3: 324.3 and 163.1 ps, spread 73.3 and 36.6 ps; run
# top-route-7 was built with part-route-4's 323.7 and 162.7 ps, read before
# the ECO rounds). The
# partitions' clock pins are fed that much ahead of the top registers'
# mean arrival (top_part_clock.tcl).
export PART_CLOCK_INSERTION    = 324.3 163.1
# the root delay of the top's register tree and the pins' own delay, each
# to within 10 ps of the aim (top_part_clock.tcl)
export PART_CLOCK_DELAY_CELL   = BUFx4_ASAP7_75t_L
export PART_CLOCK_TOLERANCE_PS = 10
# Feeds cut into segments of at most 60 um, so that their arrivals read at
# the tree stage hold once routed: on make-signoff-1 the pins, aimed at
# 256.1 ps at SS, arrived at 173.7, 226.0, 235.7 and 247.3 ps once
# extracted (u_part0's last segment, 144 um on M6 and M7, read 84.2 ps
# estimated and 31.6 ps extracted), and u_part0's outputs missed hold into
# u_arb by 14.8 ps at SS.
export PART_CLOCK_FEED_SEGMENT_UM = 60
# ICGx2 copies with 11 to 13 registers reached 209.9 ps of clock-pin slew
# at TT against 60 ps in sign-off run 1 on top-route-6c; the partition's
# ICGx4 copies of the same size pass.
export ICG_CLONE_SINKS         = 12
export ICG_CLONE_CELL          = ICGx4_ASAP7_75t_L
# With copies cut by count alone, the 12 sinks of some lay far apart: on the
# placement of run top-route-7 the widest copy's sinks spread over 127.6 um,
# 34 copies over 40 um, and sign-off run 2 read 131.6 ps of clock slew at
# TT behind such a copy (u_arb/u_port_gate). A copy's sinks now stay within
# 40 um in x and y (on that placement: 872 copies in place of 787, the
# widest 40.3 um after legalization).
export ICG_CLONE_SPAN          = 40
export ICG_MACRO_CELL          = ICGx5_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(LSU_FLOW)/scripts/post_cts.tcl

# Port registers whose clock arrives more than 30 ps before the mean get a
# buffer on their leaf (port_clock_balance.tcl), ahead of repair. On the
# tree of run top-route-2 that took 35 buffers, and u_ret's input registers
# of partition 0 had stood 88 ps before the mean.
export BALANCE_CLOCK           = clk_core
export BALANCE_SCOPE           = ports
export BALANCE_TOLERANCE_PS    = 30
export BALANCE_CELL            = BUFx4_ASAP7_75t_L
export BALANCE_SKIP_PORTS      = scan_en test_mode

# The fabric and TAP trees are delayed at their roots to the core clock's
# mean arrival (clock_root_delay.tcl), for shift, where one tester clock
# drives all three pins. On the tree of run top-route-3 that took 11 and 9
# buffers and shift hold went from -205.5 to -16.5 ps.
export ROOT_DELAY_CLOCKS       = clk_fabric tck
export ROOT_DELAY_TARGET       = clk_core
export ROOT_DELAY_CELL         = BUFx4_ASAP7_75t_L
export ROOT_DELAY_TOLERANCE_PS = 10

# Hold repair after the tree may use the kit's delay cells (post_cts.tcl).
export HOLD_DELAY_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Hold repair ran out of buffers (RSZ-0060, 11,587) on scan steps between
# leaves, so the segments are stitched again leaf by leaf after the tree.
export POST_CTS_SCAN_TCL       = $(LSU_FLOW)/scripts/top_scan_restitch.tcl

# ============================================================================
# Routing
# ============================================================================

# The top repairs after global routing, with the routes' parasitics, ahead
# of its single detailed route: after the tree of run top-route-2 its input
# ports missed by up to 82.5 ps over long wires, which placement estimates
# read short. (The partition skips it: 25 minutes for 6.7 ps, and its last
# misses went to its ECO round.)
export SKIP_INCREMENTAL_REPAIR = 0
# That repair fixes slew and capacitance with margins (repair_design's
# -slew_margin and -cap_margin, in percent): without them, sign-off run 2 on
# top-route-7 read slew over 0.32 ns at 1,208 pins at SS, up to 0.630 ns at
# the end of a 200 um net (place16049 to u_intake/g_bus[0].data_q[0], M2 to
# M6), and capacitance over the limit at 4 outputs.
export SLEW_MARGIN             = 30
export CAP_MARGIN              = 20

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# The band's long port nets took M2 and M3 while M7 stayed 7% used, and
# setup fell from -82.5 ps after the tree to -366.5 ps on the global routes
# (run top-route-2). Layer assignment weighs each net's resistance, and the
# worst tenth of the nets by slack go first.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                                 -critical_nets_percentage 10

# M5 straps are cut where they run over a macro's pin column, which the
# router could not leave (DRT-0255).
export PRE_GLOBAL_ROUTE_TCL    = $(LSU_FLOW)/scripts/pin_strap_cut.tcl

# ============================================================================
# Finishing
# ============================================================================

# The partition's layout is merged from its own GDS. The memory macros'
# abstracts have no layout.
export ADDITIONAL_GDS          = $(PART_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY         = fake.*
export SKIP_REPORT_METRICS     = 1

# The flow's final report skips its own IR analysis at the top: the grid's
# top straps run on M8 and M9, for which the kit's technology gives no
# resistance, and the analysis stops on PSM-0021 (run top-route-6c). The
# top's IR drop is measured by the sign-off command's ir check from the
# bumps, and by make power-runs.
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =

# held cells' supply pins, which global_connect leaves alone, are joined
# ahead of the final report (supply_connect.tcl)
export PRE_FINAL_REPORT_TCL    = $(LSU_FLOW)/scripts/supply_connect.tcl
