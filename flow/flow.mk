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
            DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_top/config.mk \
            PART_VIEWS=$(PART_VIEWS)

PART_RESULTS = $(FLOW_WORK)/results/asap7/lsu_part/base
TOP_RESULTS  = $(FLOW_WORK)/results/asap7/lsu_top/base
# the top's final database: that of its threshold-voltage round (flow
# variant vt, make top-vt-final), the routed base variant with cells in
# other flavours of the same footprint (745 in run top-vt-1);
# TOP_FINAL_VARIANT=base or eco2
# selects the routed base or its ECO round (make top-eco-final), and the
# top_variant entry of signoff/lsu_top.toml's [vars] must then name it too
TOP_FINAL_VARIANT ?= vt
TOP_FINAL_TARGET   = $(if $(filter base,$(TOP_FINAL_VARIANT)),top-final,$(if $(filter vt,$(TOP_FINAL_VARIANT)),top-vt-final,top-eco-final))
TOP_FINAL          = $(FLOW_WORK)/results/asap7/lsu_top/$(TOP_FINAL_VARIANT)

# The partition's final database is that of its threshold-voltage round
# (flow variant vt, make part-vt-final), which its views, the top and
# sign-off read: the routed base variant mended on its own extraction by
# the ECO round (flow variant eco, make part-eco-final), then the
# registers at its last failing endpoints swapped to SLVT (runs part-eco-7
# and part-vt-3). PART_FINAL_VARIANT=base, eco or eco2 selects another
# variant, and signoff/lsu_part.toml must then name its files
# (-D part_variant=...).
PART_FINAL_VARIANT ?= vt
PART_FINAL          = $(FLOW_WORK)/results/asap7/lsu_part/$(PART_FINAL_VARIANT)
PART_FINAL_TARGET   = $(if $(filter base,$(PART_FINAL_VARIANT)),part-final,$(if $(filter eco,$(PART_FINAL_VARIANT)),part-eco-final,$(if $(filter eco2,$(PART_FINAL_VARIANT)),part-eco2-final,part-vt-final)))
# the variant whose views the top reads, and where part-abstract writes them
PART_VIEW_VARIANT  ?= $(PART_FINAL_VARIANT)
PART_VIEWS          = $(FLOW_WORK)/results/asap7/lsu_part/$(PART_VIEW_VARIANT)
PART_REPORTS = $(FLOW_WORK)/reports/asap7/lsu_part/base
TOP_REPORTS  = $(FLOW_WORK)/reports/asap7/lsu_top/base

# ============================================================================
# Stage keys
# ============================================================================
# Each stage below runs through scripts/stage_keys.py with the flow commands
# that make it. The script keys the stage on the stored key of the stage
# before it, the content of the files it reads (RTL, SDC, its own hook
# scripts from flow/stages.toml, the partition views for the top), the
# config.mk settings that its scripts read, the variables on its command
# line and the tool versions. A stage whose key and outputs are stored is
# not run: its outputs are touched in the flow's order, so that ORFS takes
# them as up to date. Any other stage has its outputs removed with those of
# every stage built on it, runs, and stores its key once it has passed.
# Thread counts (NUM_CORES, FLOW_CORES, the *_JOBS variables) are left out
# of every key, so a stage built with other thread counts is reused.

STAGE_KEYS = $(PYTHON) $(LSU_ROOT)/scripts/stage_keys.py --root $(LSU_ROOT) --work $(FLOW_WORK)

.PHONY: stage-keys-check
stage-keys-check:
	$(STAGE_KEYS) check

# The ORFS stages of one level, each after the one before it: the level's
# target prefix and name, its ORFS call, and further commands of its tree
# stage.
define orfs_stages
$(1)-synth:
	$$(STAGE_KEYS) stage $(2) synth --run '$$($(3)) synth'

$(1)-floorplan: $(1)-synth
	$$(STAGE_KEYS) stage $(2) floorplan --run '$$($(3)) floorplan'

$(1)-gp: $(1)-floorplan
	$$(STAGE_KEYS) stage $(2) gp --run '$$($(3)) $$(FLOW_WORK)/results/asap7/$(2)/base/3_3_place_gp.odb'

$(1)-place: $(1)-gp
	$$(STAGE_KEYS) stage $(2) place --run '$$($(3)) place'

$(1)-cts: $(1)-place
	$$(STAGE_KEYS) stage $(2) cts --run '$$($(3)) cts' $(4)

$(1)-grt: $(1)-cts
	$$(STAGE_KEYS) stage $(2) grt --run '$$($(3)) grt'

$(1)-route: $(1)-grt
	$$(STAGE_KEYS) stage $(2) route --run '$$($(3)) route'

$(1)-final: $(1)-route
	$$(STAGE_KEYS) stage $(2) finish --run '$$($(3)) finish'
endef

# ============================================================================
# Partition
# ============================================================================

.PHONY: part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-final part-check part-modes part-abstract part-abstract-cts part-abstract-final

# part-gp is the stage that CI reaches, and part-final adds fill,
# extraction, the final report and GDS
$(eval $(call orfs_stages,part,lsu_part,ORFS_PART))

# edits on a partition routed globally before they joined the flow's hooks
PART_ECO_EDITS ?= $(LSU_ROOT)/flow/scripts/tie_merge.tcl $(LSU_ROOT)/flow/scripts/pin_strap_cut.tcl

# The edited database is not keyed, so the keys from global routing on are
# dropped and a keyed build routes again.
part-eco-grt:
	$(STAGE_KEYS) forget lsu_part/base/grt
	$(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/eco_grt.tcl RUN_LOG_NAME_STEM=5_1_eco_grt \
	  ECO_EDITS="$(PART_ECO_EDITS)"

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

# the same after the tree, and on the routed database with its extraction
part-modes-cts: part-cts
	for mode in $(FLOW_MODES); do \
	  $(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_cts_$$mode \
	    CHECK_ODB=$(PART_RESULTS)/4_cts.odb CHECK_TREE=1 SIGNOFF_MODE=$$mode || exit 1; \
	done

part-modes-final: $(PART_FINAL_TARGET)
	for mode in $(FLOW_MODES); do \
	  $(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_final_$$mode \
	    CHECK_ODB=$(PART_FINAL)/6_final.odb CHECK_TREE=1 CHECK_SPEF=$(PART_FINAL)/6_final.spef \
	    SIGNOFF_MODE=$$mode || exit 1; \
	done

# one session a corner, so each view keeps its own clock-to-output; the
# views of the routed partition carry its extraction and its tree
PART_ABSTRACT_ODB  ?= $(PART_RESULTS)/3_place.odb
PART_ABSTRACT_SPEF ?=
PART_ABSTRACT_TREE ?= 0

part-abstract:
	$(STAGE_KEYS) stage lsu_part views $(foreach corner,slow fast typical,--run '$(ORFS_PART) \
	  FLOW_VARIANT=$(PART_VIEW_VARIANT) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/part_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_ODB=$(PART_ABSTRACT_ODB) ABSTRACT_SPEF=$(PART_ABSTRACT_SPEF) \
	  ABSTRACT_TREE=$(PART_ABSTRACT_TREE) ABSTRACT_CORNER=$(corner)')

# views with the built tree, early from the tree stage and finally from the
# routed database with its extraction
part-abstract-cts: part-cts
	$(MAKE) part-abstract PART_ABSTRACT_ODB=$(PART_RESULTS)/4_cts.odb PART_ABSTRACT_TREE=1 PART_VIEW_VARIANT=base

part-abstract-final: $(PART_FINAL_TARGET)
	$(MAKE) part-abstract PART_ABSTRACT_ODB=$(PART_FINAL)/6_final.odb PART_ABSTRACT_SPEF=$(PART_FINAL)/6_final.spef \
	  PART_ABSTRACT_TREE=1 PART_VIEW_VARIANT=$(PART_FINAL_VARIANT)

# ============================================================================
# Top
# ============================================================================

.PHONY: top-bumps top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final top-trial top-modes top-modes-cts top-modes-final

# The top reads the partition through its abstract and timing views
# (PART_VIEWS), written by part-abstract-final or, early, by part-abstract.
# Its tree stage ends with the shift-mode hold repair (mode_hold_repair.tcl),
# which rewrites 4_cts.odb, and the later stages start from that.
TOP_SHIFT_HOLD = --run '$(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/mode_hold_repair.tcl \
                 RUN_LOG_NAME_STEM=4_2_shift_hold MODE_HOLD_MODE=shift'

$(eval $(call orfs_stages,top,lsu_top,ORFS_TOP,$$(TOP_SHIFT_HOLD)))

# slack in every mode on the detailed placement, without placing again
top-modes:
	for mode in $(FLOW_MODES); do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_$$mode \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb SIGNOFF_MODE=$$mode || exit 1; \
	done

top-modes-cts: top-cts
	for mode in $(FLOW_MODES); do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_cts_$$mode \
	    CHECK_ODB=$(TOP_RESULTS)/4_cts.odb CHECK_TREE=1 SIGNOFF_MODE=$$mode || exit 1; \
	done

top-modes-final: top-final
	for mode in $(FLOW_MODES); do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/report_modes.tcl RUN_LOG_NAME_STEM=modes_final_$$mode \
	    CHECK_ODB=$(TOP_FINAL)/6_final.odb CHECK_TREE=1 CHECK_SPEF=$(TOP_FINAL)/6_final.spef \
	    SIGNOFF_MODE=$$mode || exit 1; \
	done

# bump feed points for the sign-off IR check, from the top's grid
TOP_BUMPS_ODB ?= $(TOP_RESULTS)/2_floorplan.odb

top-bumps:
	$(STAGE_KEYS) stage lsu_top bumps --run '$(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/top_bumps.tcl \
	  RUN_LOG_NAME_STEM=bumps BUMPS_ODB=$(TOP_BUMPS_ODB) BUMPS_TOML=$(LSU_ROOT)/signoff/lsu_top_bumps.toml'

# band trial: the partitions stand as blocks, the placed top is routed globally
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

# ============================================================================
# Scan chain descriptions
# ============================================================================

.PHONY: part-scan-trace top-scan-trace part-scan-trace-broken top-scan-trace-fanout scan-trace-cases

# Each level's scan_chains.txt, read by the shift test and the balance check
SCAN_TRACE          = $(LSU_ROOT)/flow/scripts/scan_trace.tcl
PART_TRACE_ODB     ?= $(PART_FINAL)/6_final.odb
TOP_TRACE_ODB      ?= $(TOP_FINAL)/6_final.odb
PART_CHAINS        ?= $(PART_REPORTS)/scan_chains.txt
PART_TRACE_VERILOG ?=
TOP_TRACE_VERILOG  ?=

# Tcl files sourced on the top database ahead of the trace, such as
# flow/scripts/top_scan_stitch.tcl on a database placed without that hook
TOP_TRACE_EDIT     ?=
SCAN_CASES_WORK     = $(FLOW_WORK)/scan_cases

part-scan-trace:
	$(ORFS_PART) run RUN_SCRIPT=$(SCAN_TRACE) RUN_LOG_NAME_STEM=scan_trace \
	  SCAN_TRACE_ODB=$(PART_TRACE_ODB) SCAN_TRACE_VERILOG=$(PART_TRACE_VERILOG)

top-scan-trace:
	$(ORFS_TOP) run RUN_SCRIPT=$(SCAN_TRACE) RUN_LOG_NAME_STEM=scan_trace \
	  SCAN_TRACE_ODB=$(TOP_TRACE_ODB) SCAN_TRACE_PART_CHAINS=$(PART_CHAINS) \
	  SCAN_TRACE_EDIT="$(TOP_TRACE_EDIT)" SCAN_TRACE_VERILOG=$(TOP_TRACE_VERILOG)

# The partition database with one scan input opened in memory must fail.
part-scan-trace-broken:
	mkdir -p $(SCAN_CASES_WORK)
	if $(ORFS_PART) run RUN_SCRIPT=$(SCAN_TRACE) RUN_LOG_NAME_STEM=scan_trace_broken \
	    SCAN_TRACE_ODB=$(PART_TRACE_ODB) SCAN_TRACE_EDIT=$(LSU_ROOT)/tests/cases/scan_trace/unhook_si.tcl \
	    SCAN_TRACE_REPORT=$(SCAN_CASES_WORK)/broken_chains.txt > $(SCAN_CASES_WORK)/broken.log 2>&1; then \
	  echo "part-scan-trace-broken: the trace passed a broken chain"; exit 1; \
	fi
	grep -E 'scan_trace: chain [0-9]+ is broken: .*/SI is unconnected' $(SCAN_CASES_WORK)/broken.log
	@echo "part-scan-trace-broken: failed as expected"

# The top database with one partition scan output also driving a top
# flip-flop's D input, in memory, must fail: the top's constraints give
# those outputs two core periods on the strength of this check.
top-scan-trace-fanout:
	mkdir -p $(SCAN_CASES_WORK)
	if $(ORFS_TOP) run RUN_SCRIPT=$(SCAN_TRACE) RUN_LOG_NAME_STEM=scan_trace_fanout \
	    SCAN_TRACE_ODB=$(TOP_TRACE_ODB) SCAN_TRACE_PART_CHAINS=$(PART_CHAINS) \
	    SCAN_TRACE_EDIT="$(TOP_TRACE_EDIT) $(LSU_ROOT)/tests/cases/scan_trace/part_out_to_d.tcl" \
	    SCAN_TRACE_REPORT=$(SCAN_CASES_WORK)/fanout_chains.txt > $(SCAN_CASES_WORK)/fanout.log 2>&1; then \
	  echo "top-scan-trace-fanout: the trace passed a partition scan output with a functional load"; exit 1; \
	fi
	grep -E 'scan_trace: chain [0-9]+ passes u_part0/scan_out\[0\], which also reaches .*/D ' $(SCAN_CASES_WORK)/fanout.log
	@echo "top-scan-trace-fanout: failed as expected"

# Case netlists: two must give the chain descriptions that the shift test
# passes with, and the others must fail with the reason named here.
SCAN_CASE_RUN   = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(SCAN_CASES_WORK) NUM_CORES=1 \
                  DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_part/config.mk run RUN_SCRIPT=$(SCAN_TRACE)

scan-trace-cases:
	mkdir -p $(SCAN_CASES_WORK)
	for case in good:scan_case:scan_shift/good_netlist.v:scan_shift/chains.txt \
	            edges:scan_edges:scan_shift/edges_netlist.v:scan_shift/edges_chains.txt \
	            gated:scan_case:scan_trace/gated_netlist.v:scan_shift/chains.txt; do \
	  IFS=: read name top netlist chains <<< "$$case"; \
	  $(SCAN_CASE_RUN) RUN_LOG_NAME_STEM=case_$$name SCAN_TRACE_TOP=$$top \
	    SCAN_TRACE_ODB=$(LSU_ROOT)/tests/cases/$$netlist SCAN_TRACE_REPORT=$(SCAN_CASES_WORK)/$$name.txt \
	    > $(SCAN_CASES_WORK)/$$name.log 2>&1 || { cat $(SCAN_CASES_WORK)/$$name.log; exit 1; }; \
	  diff <(grep -v '^#' tests/cases/$$chains) <(grep -v '^#' $(SCAN_CASES_WORK)/$$name.txt) || exit 1; \
	  echo "scan-trace-cases $$name: passed"; \
	done
	for case in broken:scan_case:scan_shift/broken_netlist.v:'chain 0 is broken: f2/SI is unconnected' \
	            loop:scan_case:scan_trace/loop_netlist.v:'chain 0 loops through f1' \
	            tied:scan_case:scan_trace/loop_netlist.v:'chain 1 does not reach scan_out[1], which u_out1 (TIELOx1_ASAP7_75t_R) drives' \
	            race:scan_edges:scan_trace/falling_after_lockup.v:'tdo (tck) captures at the edge at which clk_core changes' \
	            ungated:scan_case:scan_trace/ungated_netlist.v:'chain 1 is broken: u_out1 (AND2x2_ASAP7_75t_R) is not gated by scan_en'; do \
	  IFS=: read name top netlist reason <<< "$$case"; \
	  if $(SCAN_CASE_RUN) RUN_LOG_NAME_STEM=case_$$name SCAN_TRACE_TOP=$$top \
	      SCAN_TRACE_ODB=$(LSU_ROOT)/tests/cases/$$netlist SCAN_TRACE_REPORT=$(SCAN_CASES_WORK)/$$name.txt \
	      > $(SCAN_CASES_WORK)/$$name.log 2>&1; then \
	    cat $(SCAN_CASES_WORK)/$$name.log; echo "scan-trace-cases $$name: PASSED a bad input"; exit 1; \
	  fi; \
	  grep -qF "$$reason" $(SCAN_CASES_WORK)/$$name.log || { cat $(SCAN_CASES_WORK)/$$name.log; exit 1; }; \
	  echo "scan-trace-cases $$name: failed as expected"; \
	done

# ============================================================================
# ECO rounds on the routed databases
# ============================================================================
# Repair on the routed database with its extraction, in the flow variant
# 'eco' (flow/scripts/eco_route.tcl), then the flow's final report and GDS
# there. Its 6_final.* are what the views, the top and sign-off read.

.PHONY: part-eco part-eco-final

# The round on the routed base variant: setup mended by sizing and Vt swaps
# alone, with a 10 ps margin, and hold by buffers, with the flow's margin.
# Pin swaps, clones and buffer removal are left out, and no buffer is put on
# a setup path, so the nets that the repair read keep their drivers and
# loads. Every signal net is routed again from its guide. Routing only the
# changed cells' nets and their neighbours' (run part-eco-7) kept the
# extraction of every other net, but on make-signoff-3's fuller partition
# it first stopped the incremental global route with GRT-0116 and then, with
# the congestion left to the detailed router, stopped that on a pin without
# an access point (DRT-1231 on an untouched flip-flop's SI). Rounds that
# rerouted every net after adding buffers on setup paths (runs part-eco-5
# and 6) moved slack by up to 54 ps against their own reading, and the Vt
# round after this one reads the new extraction.
PART_ECO_SETTINGS = SETUP_SLACK_MARGIN=10 SKIP_PIN_SWAP=1 SKIP_GATE_CLONING=1 SKIP_BUFFER_REMOVAL=1 \
                    ECO_SETUP_ARGS=-skip_buffering ECO_GRT_ARGS=-allow_congestion ECO_REROUTE_ALL=1

part-eco: part-final
	$(STAGE_KEYS) stage lsu_part eco --run '$(ORFS_PART) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_FROM=$(PART_RESULTS)/6_1_fill.odb ECO_SPEF=$(PART_RESULTS)/6_final.spef $(PART_ECO_SETTINGS)'

part-eco-final: part-eco
	$(STAGE_KEYS) stage lsu_part final --run '$(ORFS_PART) FLOW_VARIANT=eco do-6_report do-gds'

# The second round, on the first's result and its extraction. Sign-off
# run 5 on the first round (part-eco-5) found the nets that the round had
# added or rebuffered worse than the round had read them (wire-free until
# extracted): req_ready's new 108-load net slewed 0.366 ns and its
# registers missed setup by 96.5 ps. This round repairs slew to 70% of the
# limit and mends setup only by sizing and Vt swaps, which keep every net
# and its extraction; every net is routed again.
PART_ECO2_SETTINGS = ECO_REROUTE_ALL=1 SETUP_SLACK_MARGIN=10 SLEW_MARGIN=30 \
                     SKIP_PIN_SWAP=1 SKIP_GATE_CLONING=1 SKIP_BUFFER_REMOVAL=1 ECO_SETUP_ARGS=-skip_buffering

.PHONY: part-eco2 part-eco2-final

part-eco2: part-eco-final
	$(STAGE_KEYS) stage lsu_part eco --run '$(ORFS_PART) FLOW_VARIANT=eco2 run \
	  RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	  ECO_FROM=$(FLOW_WORK)/results/asap7/lsu_part/eco/6_1_fill.odb \
	  ECO_SPEF=$(FLOW_WORK)/results/asap7/lsu_part/eco/6_final.spef $(PART_ECO2_SETTINGS)'

part-eco2-final: part-eco2
	$(STAGE_KEYS) stage lsu_part final --run '$(ORFS_PART) FLOW_VARIANT=eco2 do-6_report do-gds'

# The threshold-voltage round, on a routed variant and its extraction
# (PART_VT_FROM: the routed base variant, whose build carries what the
# first two rounds mended on part-route-3; eco2 gives run part-vt-1's
# chain): setup mended
# by threshold-voltage swaps alone (flow/scripts/eco_vt_swap.tcl), which keep
# every cell's footprint, wire and extraction, so no net is routed again and
# the round reads its result as sign-off will. A pick session lets
# repair_timing choose the swaps and lists them; an apply session makes them
# on the database as loaded, since the pick session's resizer destroys the
# wires of the nets that it touches. On part-eco-6's database the same swaps
# took setup from -75.0 to -51.6 ps in OpenROAD's reading; pin swaps would
# reach -14.3 ps but change wires, so they wait for a round that routes
# again.
.PHONY: part-vt part-vt-final part-vt-bad

PART_VT_FROM        ?= eco
PART_VT_FROM_TARGET  = $(if $(filter base,$(PART_VT_FROM)),part-final,part-$(PART_VT_FROM)-final)
PART_VT_FROM_DIR     = $(FLOW_WORK)/results/asap7/lsu_part/$(PART_VT_FROM)
PART_VT = $(ORFS_PART) FLOW_VARIANT=vt run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/eco_vt_swap.tcl \
          ECO_FROM=$(PART_VT_FROM_DIR)/6_1_fill.odb \
          ECO_SPEF=$(PART_VT_FROM_DIR)/6_final.spef SETUP_SLACK_MARGIN=5 ECO_VT_ENDPOINT_REGS=1

# A stale swap list or database never reaches the apply session, because a
# round that runs has its outputs removed first.
part-vt: $(PART_VT_FROM_TARGET)
	$(STAGE_KEYS) stage lsu_part vt --run '$(PART_VT) ECO_VT_PHASE=pick RUN_LOG_NAME_STEM=5_6_vt_pick' \
	  --run '$(PART_VT) ECO_VT_PHASE=apply RUN_LOG_NAME_STEM=5_6_vt_apply'

part-vt-final: part-vt
	$(STAGE_KEYS) stage lsu_part final --run '$(ORFS_PART) FLOW_VARIANT=vt do-6_report do-gds'

# The round's checks on bad inputs, in the flow variant vtbad: a pick with
# size-ups allowed (ECO_VT_SEQUENCE=sizeup) and an apply of part-vt's list
# that cuts one net's wire (ECO_VT_TEST_CUT_WIRE) must each stop on FLW-1060
# without writing a database.
PART_VT_BAD = $(ORFS_PART) FLOW_VARIANT=vtbad run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/eco_vt_swap.tcl \
              ECO_FROM=$(PART_VT_FROM_DIR)/6_1_fill.odb \
              ECO_SPEF=$(PART_VT_FROM_DIR)/6_final.spef SETUP_SLACK_MARGIN=5
PART_VT_BAD_DIR = $(FLOW_WORK)/results/asap7/lsu_part/vtbad
PART_VT_BAD_LOG = $(FLOW_WORK)/logs/asap7/lsu_part/vtbad

part-vt-bad:
	mkdir -p $(PART_VT_BAD_LOG) $(PART_VT_BAD_DIR)
	rm -f $(PART_VT_BAD_DIR)/6_1_fill.odb $(PART_VT_BAD_DIR)/vt_swaps.txt
	if $(PART_VT_BAD) ECO_VT_PHASE=pick ECO_VT_SEQUENCE=sizeup RUN_LOG_NAME_STEM=5_6_vt_bad_pick \
	     > $(PART_VT_BAD_LOG)/bad_pick.out 2>&1; then \
	  echo "part-vt-bad: the pick passed a size change"; exit 1; fi
	grep -q "FLW-1060" $(PART_VT_BAD_LOG)/bad_pick.out || { echo "part-vt-bad: the pick failed, but not on FLW-1060"; exit 1; }
	test ! -f $(PART_VT_BAD_DIR)/vt_swaps.txt
	cp $(FLOW_WORK)/results/asap7/lsu_part/vt/vt_swaps.txt $(PART_VT_BAD_DIR)/vt_swaps.txt
	if $(PART_VT_BAD) ECO_VT_PHASE=apply ECO_VT_TEST_CUT_WIRE=req_ready \
	     RUN_LOG_NAME_STEM=5_6_vt_bad_apply > $(PART_VT_BAD_LOG)/bad_apply.out 2>&1; then \
	  echo "part-vt-bad: the apply passed a lost wire"; exit 1; fi
	grep -q "FLW-1060" $(PART_VT_BAD_LOG)/bad_apply.out || { echo "part-vt-bad: the apply failed, but not on FLW-1060"; exit 1; }
	test ! -f $(PART_VT_BAD_DIR)/6_1_fill.odb
	@echo "part-vt-bad: both checks stopped the round, on a size change and on a lost wire, as they should"

# The same round on the routed top. It reads the extraction that sign-off
# makes of the routed top (signoff --only parasitics, written into the
# round's own results), since sign-off's extraction gives the vias their
# resistance and the flow's final report does not; the round then reads the
# paths as sign-off will, new nets aside. Every signal net is routed again,
# globally with the flow's settings and then in detail
# (top_eco_route.tcl): run top-eco-1's incremental route of 16,427 destroyed
# nets had not ended after two hours, and run top-eco-3's incremental global
# route of 1,780 changed cells was still in FastRoute's maze routing after
# 34 minutes. The port buffers give the scan outputs the buffer that
# sign-off's electrical check asks of every port. Slew is repaired to 70% of
# the limit, since nets that the round adds read as wire-free until
# extracted. Clock gates whose port registers stand more than 30 ps after
# the mean arrival take their clock one or more buffers up the tree
# (clock_gate_lift.tcl): sign-off of the routed base top (run signoff-top-3)
# found 22 of 1,985 port registers beyond the 44.6 ps port skew, worst
# u_ret/in_data[244] 50.6 ps late, behind the late leaves of u_ret's input
# gate copies that port_clock_balance.tcl reports and leaves. Gate cells
# stay as built, since a stronger gate would move its registers' clock too.
# On make-signoff-5b's top the round read -11.4 ps after its repair, and
# sign-off then read its result at -164.3 ps against the base's -145.5 ps
# (run top-eco-4, runs/top_eco3.rst), since every wire came out new, so
# its result is not the top's final variant.
TOP_ECO_VARIANT  = eco2
TOP_ECO_DIR      = $(FLOW_WORK)/results/asap7/lsu_top/$(TOP_ECO_VARIANT)
TOP_ECO_SETTINGS = ECO_MASTER_LEF=$(PART_VIEWS)/lsu_part.lef \
                   ECO_PORT_BUFFERS="scan_out*" ECO_PORT_BUFFER_CELL=BUFx2_ASAP7_75t_R \
                   SLEW_MARGIN=30 SETUP_SLACK_MARGIN=10 \
                   LIFT_CLOCK=clk_core LIFT_TOLERANCE_PS=30 LIFT_SKIP_PORTS="scan_en test_mode" \
                   ECO_GRT_ARGS=-allow_congestion ECO_REROUTE_ALL=1

.PHONY: top-eco top-eco-final

top-eco: top-final
	$(STAGE_KEYS) stage lsu_top eco \
	  --run 'FLOW_VARIANT=$(TOP_ECO_VARIANT) signoff run signoff/lsu_top.toml --only parasitics -D top_variant=base \
	    --out $(TOP_ECO_DIR)/signoff' \
	  --run '$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_FROM=$(TOP_RESULTS)/6_1_fill.odb ECO_SPEF=$(TOP_ECO_DIR)/signoff/parasitics/SS.spef $(TOP_ECO_SETTINGS)'

# The round's copy of the partition abstract leaves its results first:
# the GDS merge reads every LEF beside the DEF and stops on the second
# lsu_part macro, while the database already holds the master.
top-eco-final: top-eco
	$(STAGE_KEYS) stage lsu_top final --run 'FLOW_VARIANT=$(TOP_ECO_VARIANT) rm -f $(TOP_ECO_DIR)/lsu_part_eco.lef' \
	  --run '$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds'

# The threshold-voltage round on the routed top (flow/scripts/top_vt_swap.tcl,
# flow variant vt): eco_vt_swap.tcl's pick and apply sessions, with clock
# gate swaps for the port clock skew and hold swaps to slower flavours after
# the setup swaps. Every change keeps its cell's footprint, so no wire is
# touched and the round's reading of sign-off's extraction of the base top
# is what sign-off reads of the result.
TOP_VT_DIR = $(FLOW_WORK)/results/asap7/lsu_top/vt
TOP_VT     = $(ORFS_TOP) FLOW_VARIANT=vt run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/top_vt_swap.tcl \
             ECO_FROM=$(TOP_RESULTS)/6_1_fill.odb ECO_SPEF=$(TOP_VT_DIR)/signoff/parasitics/SS.spef \
             SETUP_SLACK_MARGIN=10 VT_CLOCK=clk_core VT_SKEW_TOLERANCE_PS=40 VT_SKEW_MAX_FANOUT=16 \
             VT_SKIP_PORTS="scan_en test_mode" VT_HOLD_MARGIN_PS=3 VT_HOLD_SETUP_FLOOR_PS=40 VT_HOLD_PASSES=8

.PHONY: top-vt top-vt-final

top-vt: top-final
	$(STAGE_KEYS) stage lsu_top vt \
	  --run 'FLOW_VARIANT=vt signoff run signoff/lsu_top.toml --only parasitics -D top_variant=base \
	    --out $(TOP_VT_DIR)/signoff' \
	  --run '$(TOP_VT) ECO_VT_PHASE=pick RUN_LOG_NAME_STEM=5_6_vt_pick' \
	  --run '$(TOP_VT) ECO_VT_PHASE=apply RUN_LOG_NAME_STEM=5_6_vt_apply'

top-vt-final: top-vt
	$(STAGE_KEYS) stage lsu_top final --run '$(ORFS_TOP) FLOW_VARIANT=vt do-6_report do-gds'

# ============================================================================
# Clock arrival at every sink
# ============================================================================
# Least, mean and greatest clock arrival of each level's registers (by
# clock), macros and partition pins at both corners (clock_latency.tcl), on
# the final databases with their extraction. The partition's mean register
# arrival is the insertion delay that the top's config names
# (PART_CLOCK_INSERTION).

.PHONY: part-clock top-clock

part-clock:
	$(ORFS_PART) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/clock_latency.tcl RUN_LOG_NAME_STEM=clock_latency \
	  CHECK_ODB=$(PART_FINAL)/6_final.odb CHECK_SPEF=$(PART_FINAL)/6_final.spef

top-clock:
	$(ORFS_TOP) run RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/clock_latency.tcl RUN_LOG_NAME_STEM=clock_latency \
	  CHECK_ODB=$(TOP_FINAL)/6_final.odb CHECK_SPEF=$(TOP_FINAL)/6_final.spef
