# ----------------------------------------------------------------------------
# config.mk : lsu_part flow settings
# ----------------------------------------------------------------------------
# DONT_USE_CELLS must come from make's command line (see flow.mk), because
# the platform overwrites the variable when it is set here.

LSU_CONFIG_DIR                := $(dir $(lastword $(MAKEFILE_LIST)))
export LSU_ROOT               ?= $(realpath $(LSU_CONFIG_DIR)/../..)
export LSU_FLOW                = $(LSU_ROOT)/flow

export DESIGN_NAME             = lsu_part
export DESIGN_NICKNAME         = lsu_part
export PLATFORM                = asap7

# ============================================================================
# Synthesis
# ============================================================================

LSU_RTL                       := $(sort $(wildcard $(LSU_ROOT)/rtl/*.sv))
export VERILOG_FILES          ?= $(LSU_ROOT)/rtl/lsu_pkg.sv \
                                 $(foreach file,$(LSU_RTL),$(if $(filter lsu_pkg.sv lsu_top%.sv,$(notdir $(file))),,$(file)))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(LSU_FLOW)/sdc/lsu_part.sdc
export LSU_SDC                 = $(SDC_FILE)
export SIGNOFF_MODE           ?= flow

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing repair ahead of placement works from wire-load estimates and ran
# for many minutes at 90,000 cells. Synthesis buffers are dropped instead,
# and placement repairs with wires.
export REMOVE_ABC_BUFFERS      = 1

export MACRO_LIB_DIR           = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS         = $(MACRO_LIB_DIR)/fakeregfile_64x64.lib

# ============================================================================
# Corners
# ============================================================================

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold margin on top of the SDC's 8 ps hold uncertainty. At 20 ps every
# direct scan step fell short and took a buffer (14,400 in the first tree
# run); 10 ps keeps the 4 to 6 ps by which flat timing reads a block's hold
# worse than the block alone.
export HOLD_SLACK_MARGIN       = 10
# Setup is repaired 20 ps past zero ahead of routing: on part-eco-6's
# routed database the flow's placement estimate read -26.8 ps where
# sign-off read -74.6 ps, and run part-route-3 went from -18.4 ps after
# the tree to -80.6 ps on its extraction.
export SETUP_SLACK_MARGIN      = 20

# typical timing view only
export TYPICAL_LIB_FILES       = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Flops become scan flops ahead of the floorplan, so the outline is sized
# from the scanned netlist. The aspect ratio is the plan's 118 by 81 um,
# which gives the top its 2:1 die with four partitions in a row.
export PRE_FLOORPLAN_TCL       = $(LSU_FLOW)/scripts/scan_swap.tcl
export CORE_UTILIZATION        = 53
export CORE_ASPECT_RATIO       = 1.457
export CORE_MARGIN             = 2.16

export FOOTPRINT_TCL           = $(LSU_FLOW)/scripts/part_pins.tcl
export MACRO_PLACEMENT_TCL     = $(LSU_FLOW)/scripts/part_macros.tcl
export STAGE_MACRO_PATTERN     = *stag*
export PENDING_MACRO_PATTERN   = *pend*
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2

# Keep-outs go in after the stock macro placer, which would count them as
# occupied area and refuse the floorplan (MPL-0065).
export POST_MACRO_PLACE_TCL    = $(LSU_FLOW)/scripts/macro_keepouts.tcl

export PDN_TCL                 = $(LSU_FLOW)/scripts/pdn_part.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export TNS_END_PERCENT         = 100

# Chains are stitched in placement order once global placement has run,
# and each register file's tied pins share one tie cell (tie_merge.tcl).
# Cells that placement and repair add get their supply pins joined at once.
export SCAN_CHAINS             = 8
export POST_GLOBAL_PLACE_TCL   = $(LSU_FLOW)/scripts/part_post_gp.tcl
# Setup is repaired on the global placement too (post_resize_repair.tcl,
# which joins the new cells' supplies): without it the placed partition
# missed by 55.3 ps (run part-route-1b), with it +0.9 ps (run part-place-5).
export POST_RESIZE_TCL         = $(LSU_FLOW)/scripts/post_resize_repair.tcl
export POST_DETAIL_PLACE_TCL   = $(LSU_FLOW)/scripts/supply_connect.tcl

# ============================================================================
# Clock tree
# ============================================================================

# LVT, the first flavour named, gives the tree's buffers. Trunks are judged
# with M5's resistance (pre_cts.tcl).
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L

# The builder otherwise puts the clock gates on a tree of their own and
# delays the register tree to match, by 200 ps of delay buffers. With the
# gates copied down to the leaves they are ordinary sinks of one tree.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export PRE_CTS_TCL             = $(LSU_FLOW)/scripts/pre_cts.tcl

# Wide clock gates are copied so that each copy drives one leaf's worth of
# flops and sits at the leaves (icg_clone.tcl).
# ICGx2 copies driving 11 or 12 flip-flops gave 77.2 ps of clock-pin slew
# at TT against 60 ps (sign-off run 2).
export ICG_CLONE_SINKS         = 12
export ICG_CLONE_CELL          = ICGx4_ASAP7_75t_L
export ICG_MACRO_CELL          = ICGx5_ASAP7_75t_L

# Port budgets follow the tree's mean arrival, so repair waits for the SDC
# to be read again once the tree exists.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(LSU_FLOW)/scripts/post_cts.tcl

# Chains are stitched again leaf by leaf once the tree exists, so that
# neighbours in a chain share a clock net and need no hold buffers.
export POST_CTS_SCAN_TCL       = $(LSU_FLOW)/scripts/scan_restitch.tcl

# Port registers more than 20 ps before the mean clock arrival get a buffer
# on their leaf after the tree (port_clock_balance.tcl), as the second ECO
# round did by hand: in run part-route-2 the worst setup paths ended on
# req_ready's output-state registers, which sat 21 ps before the mean.
# Scan and test controls reach every flip-flop and are not port paths.
export BALANCE_CLOCK           = clk_core
export BALANCE_SCOPE           = ports
export BALANCE_TOLERANCE_PS    = 20
export BALANCE_CELL            = BUFx4_ASAP7_75t_L
export BALANCE_SKIP_PORTS      = scan_en test_mode

# ============================================================================
# Routing
# ============================================================================

# Repair after global routing ran 25 minutes on the partition and gained
# 6.7 ps (-33.5 to -26.8 ps), so it is skipped. Timing is judged on the
# routed database, and the last misses go to an ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

# M5 straps are cut where they run over a macro's pin column, which the
# router could not leave (DRT-0255).
export PRE_GLOBAL_ROUTE_TCL    = $(LSU_FLOW)/scripts/pin_strap_cut.tcl

# ============================================================================
# Finishing
# ============================================================================

# The register file's abstract has no layout to merge.
export GDS_ALLOW_EMPTY         = fake.*
export SKIP_REPORT_METRICS     = 1
