# ----------------------------------------------------------------------------
# views.mk : hand-off views of both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and outputs
# ============================================================================

# The final databases and sign-off's folder default to this checkout's own
# build. Point VIEWS_FLOW and VIEWS_SIGNOFF at another build's folders to
# take its views instead.
VIEWS_FLOW      ?= $(FLOW_WORK)
VIEWS_SIGNOFF   ?= $(LSU_ROOT)/build/signoff
VIEWS_PART_DB   ?= $(VIEWS_FLOW)/results/asap7/lsu_part/$(PART_FINAL_VARIANT)
VIEWS_TOP_DB    ?= $(VIEWS_FLOW)/results/asap7/lsu_top/$(TOP_FINAL_VARIANT)
# the partition views that the top was built and signed off with
VIEWS_PART_USED ?= $(VIEWS_FLOW)/results/asap7/lsu_part/$(PART_VIEW_VARIANT)

VIEWS_OUT       ?= $(LSU_ROOT)/build/views
VIEWS_WORK      ?= $(LSU_ROOT)/build/views-work
VIEWS_CORES     ?= 3

# The commit is read from the checkout that holds VIEWS_FLOW unless given
# here. VIEWS_RUN names the build run, such as make-signoff-2.
VIEWS_COMMIT    ?=
VIEWS_RUN       ?=

VIEWS_MODES      = func shift capture bist
VIEWS_CORNERS    = SS TT FF
VIEWS_PYTHON    ?= $(PYTHON_EXE)

# The models are written in the flow's own mode, in which scan_en and
# test_mode are free, so that they hold the arcs of every sign-off mode.
VIEWS_VIEW_MODE  = flow
VIEWS_ORFS       = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(VIEWS_WORK)/flow FLOW_VARIANT=views \
                   NUM_CORES=$(VIEWS_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SIGNOFF_MODE=$(VIEWS_VIEW_MODE)
VIEWS_RESULTS    = $(VIEWS_WORK)/flow/results/asap7
VIEWS_SOURCES    = $(VIEWS_WORK)/sources.tsv

# one line of the source list: view, source, how it was made
views_source = printf '%s\t%s\t%s\n' $(1) $(2) $(3) >> $(VIEWS_SOURCES)

.PHONY: views views-clean views-part views-top views-copy views-sram-arcs views-manifest views-readback \
        views-readback-cases

# The steps run in this order, each on the folders that the last one wrote.
views:
	$(MAKE) --no-print-directory views-clean
	$(MAKE) --no-print-directory views-part
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory views-copy
	$(MAKE) --no-print-directory views-sram-arcs
	$(MAKE) --no-print-directory views-manifest
	$(MAKE) --no-print-directory views-readback

views-clean:
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT)/lsu_part $(VIEWS_OUT)/lsu_top $(VIEWS_WORK)
	: > $(VIEWS_SOURCES)

# ============================================================================
# Abstracts and timing models
# ============================================================================

# One OpenROAD session a corner, as for the views that the top reads. The
# top reads the partition views that views-part has just written.
views_db_lsu_part     = $(VIEWS_PART_DB)
views_db_lsu_top      = $(VIEWS_TOP_DB)
views_script_lsu_part = part_abstract.tcl
views_script_lsu_top  = top_abstract.tcl
views_args_lsu_part   = ABSTRACT_TREE=1
views_args_lsu_top    = PART_VIEWS=$(VIEWS_OUT)/lsu_part

views-part: views-abstract-lsu_part
views-top:  views-abstract-lsu_top

views-abstract-%:
	for corner in slow typical fast; do \
	  $(VIEWS_ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/$*/config.mk $(views_args_$*) run \
	    RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/$(views_script_$*) RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=$(views_db_$*)/6_final.odb ABSTRACT_SPEF=$(views_db_$*)/6_final.spef \
	    ABSTRACT_CORNER=$$corner || exit 1; \
	  grep -q "^ABSTRACT: $*.lef and $*_$$corner.lib" $(VIEWS_WORK)/flow/logs/asap7/$*/views/abstract_$$corner.log || exit 1; \
	  cp $(VIEWS_RESULTS)/$*/views/$*_$$corner.lib $(VIEWS_OUT)/$*/; \
	  $(call views_source,$*/$*_$$corner.lib,$(views_db_$*)/6_final.odb,"write_timing_model at $$corner ($(views_script_$*))"); \
	done
	cp $(VIEWS_RESULTS)/$*/views/$*.lef $(VIEWS_OUT)/$*/
	$(call views_source,$*/$*.lef,$(views_db_$*)/6_final.odb,"write_abstract_lef ($(views_script_$*))")

# ============================================================================
# Layout, netlist, parasitics and constraints
# ============================================================================

# SPEF and SDC are taken as sign-off read them: its extraction of each
# corner, and each mode's constraints at each corner as written back by the
# timer, since the port budgets follow that corner's clock arrival.
views-copy:
	for level in lsu_part lsu_top; do \
	  database=$$([ $$level = lsu_part ] && echo $(views_db_lsu_part) || echo $(views_db_lsu_top)); \
	  cp $$database/6_final.gds $(VIEWS_OUT)/$$level/$$level.gds || exit 1; \
	  $(call views_source,$$level/$$level.gds,$$database/6_final.gds,"flow GDS"); \
	  cp $$database/6_final.v $(VIEWS_OUT)/$$level/$$level.v || exit 1; \
	  $(call views_source,$$level/$$level.v,$$database/6_final.v,"flow final netlist"); \
	  for corner in $(VIEWS_CORNERS); do \
	    cp $(VIEWS_SIGNOFF)/$$level/parasitics/$$corner.spef $(VIEWS_OUT)/$$level/$${level}_$$corner.spef || exit 1; \
	    $(call views_source,$$level/$${level}_$$corner.spef,$(VIEWS_SIGNOFF)/$$level/parasitics/$$corner.spef,"sign-off extraction"); \
	    for mode in $(VIEWS_MODES); do \
	      cp $(VIEWS_SIGNOFF)/$$level/timing/$$mode/$$corner/effective.sdc $(VIEWS_OUT)/$$level/$${level}_$${mode}_$$corner.sdc || exit 1; \
	      $(call views_source,$$level/$${level}_$${mode}_$$corner.sdc,$(VIEWS_SIGNOFF)/$$level/timing/$$mode/$$corner/effective.sdc,"sign-off constraints as read"); \
	    done; \
	  done; \
	done

# ============================================================================
# Arcs that rest on typical-only SRAM views
# ============================================================================

# The partition is read first, since the top counts its flagged pins.
views-sram-arcs:
	$(VIEWS_ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_part/config.mk run \
	  RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/views_sram_arcs.tcl RUN_LOG_NAME_STEM=sram_arcs \
	  SRAM_ARCS_ODB=$(VIEWS_PART_DB)/6_final.odb SRAM_ARCS_REPORT=$(VIEWS_WORK)/lsu_part_sram_arcs.txt
	$(VIEWS_ORFS) DESIGN_CONFIG=$(LSU_ROOT)/flow/lsu_top/config.mk PART_VIEWS=$(VIEWS_OUT)/lsu_part run \
	  RUN_SCRIPT=$(LSU_ROOT)/flow/scripts/views_sram_arcs.tcl RUN_LOG_NAME_STEM=sram_arcs \
	  SRAM_ARCS_ODB=$(VIEWS_TOP_DB)/6_final.odb SRAM_ARCS_REPORT=$(VIEWS_WORK)/lsu_top_sram_arcs.txt \
	  SRAM_ARCS_PART=$(VIEWS_WORK)/lsu_part_sram_arcs.txt

# ============================================================================
# Manifest
# ============================================================================

views-manifest:
	$(VIEWS_PYTHON) $(LSU_ROOT)/scripts/views_manifest.py --views $(VIEWS_OUT) --sources $(VIEWS_SOURCES) \
	  --build $(VIEWS_FLOW) --commit "$(VIEWS_COMMIT)" --run "$(VIEWS_RUN)" \
	  --signoff $(VIEWS_SIGNOFF) --view-mode $(VIEWS_VIEW_MODE) --part-used $(VIEWS_PART_USED) \
	  --sram-arcs $(VIEWS_WORK)/lsu_part_sram_arcs.txt $(VIEWS_WORK)/lsu_top_sram_arcs.txt

# ============================================================================
# Read-back
# ============================================================================

# LEF and Liberty in OpenROAD, each Liberty model in OpenSTA timed against
# sign-off's port slack in functional mode, and each GDS against its LEF in
# KLayout. Every step runs, and the last line counts the failures.
#
# The bound on setup slack holds three known offsets. write_timing_model
# takes no set_timing_derate (the same model came out with derates of 1.05,
# none and 2.0), so its check arcs carry no OCV on the data path or the
# clock tree: on the top, with about 600 ps of clock latency at SS, setup
# read through the model was up to 52 ps better than sign-off's. Sign-off's
# port delays count from a register's late clock arrival, of which it
# records only the mean of late and early, here scaled by the late derate
# (643.1 ps against 632.3 ps on the top at SS). The clock port's driver
# also sees the model's pin instead of the tree's root. Hold is listed but
# not judged, since each model arc holds one delay, the late one.
VIEWS_READBACK        = $(VIEWS_WORK)/readback
VIEWS_TIMING_MARGIN  ?= 60

views_readback_lef    = VIEWS_DIR=$(1) openroad -no_splash -no_init -threads 1 -exit \
                        $(LSU_ROOT)/flow/scripts/views_readback.tcl
views_readback_model  = VIEWS_DIR=$(1) VIEWS_LEVEL=$(2) VIEWS_CORNER=$(3) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
                        VIEWS_TIMING_MARGIN=$(VIEWS_TIMING_MARGIN) VIEWS_TIMING_REPORT=$(4) \
                        sta -no_init -exit $(LSU_ROOT)/flow/scripts/views_model_timing.tcl
views_readback_gds    = $(VIEWS_PYTHON) $(LSU_ROOT)/scripts/views_gds_check.py --gds $(1)/$(2)/$(2).gds \
                        --lef $(1)/$(2)/$(2).lef

views-readback:
	@rm -rf $(VIEWS_READBACK); mkdir -p $(VIEWS_READBACK)
	@failed=0; \
	 step() { name=$$1; shift; \
	   if "$$@" > $(VIEWS_READBACK)/$$name.log 2>&1; then echo "views read-back $$name: passed"; \
	   else echo "views read-back $$name: FAILED (log $(VIEWS_READBACK)/$$name.log)"; tail -5 $(VIEWS_READBACK)/$$name.log; \
	     failed=$$((failed + 1)); fi; }; \
	 step openroad env $(call views_readback_lef,$(VIEWS_OUT)); \
	 for level in lsu_part lsu_top; do \
	   for corner in slow typical fast; do \
	     step $$level-$$corner-model env $(call views_readback_model,$(VIEWS_OUT),$$level,$$corner,$(VIEWS_READBACK)/$$level-$$corner.rpt); \
	   done; \
	   placed=$$([ $$level = lsu_top ] && echo "--instances lsu_part=4"); \
	   step $$level-gds $(call views_readback_gds,$(VIEWS_OUT),$$level) $$placed; \
	 done; \
	 echo "views read-back: $$failed failed"; [ $$failed -eq 0 ]

# Planted failures: a truncated LEF, a truncated Liberty file, a top model
# with its output arcs 100 ps later, and a partition GDS with one pin's
# shapes removed must each fail their read-back with the message named.
VIEWS_CASES = $(VIEWS_WORK)/cases

views-readback-cases:
	rm -rf $(VIEWS_CASES); mkdir -p $(VIEWS_CASES) $(SELFTEST)
	$(VIEWS_PYTHON) $(LSU_ROOT)/scripts/views_plant.py --views $(VIEWS_OUT) --out $(VIEWS_CASES)
	@$(call expect_fail,views_truncated_lef,env $(call views_readback_lef,$(VIEWS_CASES)/truncated_lef),VIEWS READBACK FAIL: lsu_top.lef)
	@$(call expect_fail,views_truncated_lib,env $(call views_readback_lef,$(VIEWS_CASES)/truncated_lib),VIEWS READBACK FAIL: lsu_part_fast.lib)
	@$(call expect_fail,views_late_model,env $(call views_readback_model,$(VIEWS_CASES)/late_model,lsu_top,slow,$(VIEWS_CASES)/late_model.rpt),VIEWS MODEL FAIL: lsu_top slow)
	@$(call expect_fail,views_missing_pin,$(call views_readback_gds,$(VIEWS_CASES)/missing_pin,lsu_part),VIEWS GDS FAIL: lsu_part.gds: pin)
