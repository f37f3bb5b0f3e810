# ----------------------------------------------------------------------------
# flow.mk : OpenROAD flow targets for both levels
# ----------------------------------------------------------------------------
# Include from the top Makefile. FLOW_WORK holds each level's results, logs
# and reports under results/asap7/LEVEL/base and the like.

FLOW_HOME     ?= /opt/orfs/flow
LSU_ROOT      ?= $(CURDIR)
FLOW_WORK     ?= $(LSU_ROOT)/build/flow
FLOW_CORES    ?= 8

# The platform overwrites DONT_USE_CELLS from a design config, so the stock
# list plus DFFHQx4, which has no scan twin, goes on the command line.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_PART = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
            DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_part/config.mk
ORFS_TOP  = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
            DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_top/config.mk

PART_RESULTS = $(FLOW_WORK)/results/asap7/lsu_part/base
TOP_RESULTS  = $(FLOW_WORK)/results/asap7/lsu_top/base
PART_REPORTS = $(FLOW_WORK)/reports/asap7/lsu_part/base
TOP_REPORTS  = $(FLOW_WORK)/reports/asap7/lsu_top/base

# ============================================================================
# Partition
# ============================================================================

.PHONY: part-synth part-floorplan part-gp part-place part-check part-modes part-abstract

part-synth:
	$(ORFS_PART) synth

part-floorplan:
	$(ORFS_PART) floorplan

# global placement, the stage that CI reaches
part-gp:
	$(ORFS_PART) $(PART_RESULTS)/3_3_place_gp.odb

part-place:
	$(ORFS_PART) place

FLOW_MODES ?= func shift capture bist

# every mode on the globally placed database
part-check: part-gp
	for mode in $(FLOW_MODES); do \
	  $(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
	    CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=$$mode || exit 1; \
	done

# slack in every mode on the detailed placement
part-modes: part-place
	for mode in $(FLOW_MODES); do \
	  $(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_$$mode \
	    CHECK_ODB=$(PART_RESULTS)/3_place.odb SIGNOFF_MODE=$$mode || exit 1; \
	done

# one session a corner, so each view keeps its own clock-to-output
PART_ABSTRACT_ODB ?= $(PART_RESULTS)/3_place.odb

part-abstract:
	for corner in slow fast typical; do \
	  $(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/part_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=$(PART_ABSTRACT_ODB) ABSTRACT_CORNER=$$corner || exit 1; \
	done

# ============================================================================
# Top
# ============================================================================

.PHONY: top-synth top-floorplan top-gp top-place top-trial top-modes

# the top reads the partition through its abstract and timing views
top-synth: part-abstract
	$(ORFS_TOP) synth

top-floorplan:
	$(ORFS_TOP) floorplan

top-place:
	$(ORFS_TOP) place

# slack in every mode on the detailed placement, without placing again
top-modes:
	for mode in $(FLOW_MODES); do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_$$mode \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb SIGNOFF_MODE=$$mode || exit 1; \
	done

# band trial: the partitions stand as blocks, the placed top is routed globally
top-gp:
	$(ORFS_TOP) $(TOP_RESULTS)/3_3_place_gp.odb

top-trial: top-gp
	$(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/top_trial_route.tcl RUN_LOG_NAME_STEM=trial_route \
	  TRIAL_ODB=$(TOP_RESULTS)/3_3_place_gp.odb

# ============================================================================
# Floorplan and scan targets
# ============================================================================

.PHONY: flow-ci floorplan-check part-floorplan-check top-floorplan-check

# what CI runs: the partition through global placement and both checks
flow-ci: part-check part-floorplan-check

PART_CHECK_ODB ?= $(PART_RESULTS)/3_3_place_gp.odb
TOP_CHECK_ODB  ?= $(TOP_RESULTS)/3_3_place_gp.odb

floorplan-check: part-floorplan-check

part-floorplan-check:
	$(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PART_CHECK_ODB)

top-floorplan-check:
	$(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_CHECK_ODB)
