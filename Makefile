# ----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets for Ontario-LSU
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
export PYTHONDONTWRITEBYTECODE = 1
export TMPDIR ?= /tmp

LEVELS     := lsu_part lsu_top

.PHONY: all help
all: help

help:
	@echo "make ci                 the continuous-integration checks"
	@echo "make bench              lock, design and bench of both levels"
	@echo "make part-gp            partition through global placement"
	@echo "make part-place         partition through detailed placement"
	@echo "make top-place          top level through detailed placement"
	@echo "make early              signoff --early on both levels"
	@echo "make signoff            both levels to GDS, sign-off and project scripts"
	@echo "make power-runs         power and IR of the store stream and a BIST group, both levels"
	@echo "make floorplan-check    placed design against the floorplan targets"
	@echo "make stage-keys-check   hook scripts against the stage table (flow/stages.toml)"
	@echo "make model              protocol models (outside CI)"
	@echo "make views              hand-off views of both levels, with a manifest and read-back"
	@echo "make testdoc            scan chain list and TAP vector listing for the test team"

# ============================================================================
# Reference model and vectors
# ============================================================================

MODEL_BUILD ?= build/model
VECTORS     := load_convert.txt store_convert.txt address.txt

.PHONY: vectors model-test vectors-check model

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_vectors.py --out $(MODEL_BUILD)/cases
	for name in $(VECTORS); do \
	  diff -u tests/cases/$$name $(MODEL_BUILD)/cases/$$name || exit 1; \
	done

# Murphi models, about five minutes on two threads
model:
	model/murphi/run.sh $(MODEL_BUILD)/murphi

# ============================================================================
# Sign-off runs
# ============================================================================

SIGNOFF_OUT ?= build/signoff-only

.PHONY: bench

bench:
	signoff lock
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level-bench || exit 1; \
	done

# ============================================================================
# Full build and sign-off
# ============================================================================

# Both levels from a clean checkout to GDS, the sign-off command on each in
# every mode, the power runs of each window, then the project's own scripts.
# The partition is built first, since the top reads its routed views. Then
# two lanes run side by side: the partition's sign-off, power runs and
# scripts, and the top's build. Once the top is built, its sign-off, its
# power runs and its scripts run side by side. Every step runs even when an
# earlier one of its lane fails, each lane has its log under SIGNOFF_LOGS,
# and the last lines list every step's verdict. Thread counts are pinned so
# that a run repeats: 12 for the partition's build, 11 for the top's beside
# the partition's lane (4), 8 for the top's sign-off and 3 for its power
# runs and for flat timing.
# Flat timing (three OpenSTA sessions of about 5.5 GB) runs after the top's
# power runs in their lane, never beside them: in make-signoff-1 the top's
# sign-off (about 10 GB) was killed for memory with three flat timing
# sessions and two power runs beside it.
# Each level's scan chains are traced on its final database (part-scan-trace,
# top-scan-trace) ahead of the balance and shift checks that read them.
# Every flow stage and every lane step is keyed on the content of what it
# reads (scripts/stage_keys.py, flow/stages.toml, and the stage keys in
# flow/flow.mk). A stage or step whose stored key matches is reused, and a
# reused step's verdict line says so. A second run therefore rebuilds only
# what changed. A lane step is keyed on its level's final stage, the steps
# it reads from and every file of the repository outside doc and runs. The
# start and end of every stage and step, run or reused, go to
# stage-times.tsv under SIGNOFF_LOGS, and the run ends with that table.
SIGNOFF_LOGS        = build/signoff-logs
SIGNOFF_PART_CORES  = 12
SIGNOFF_TOP_CORES   = 14
SIGNOFF_PART_JOBS   = 4
SIGNOFF_TOP_JOBS    = 8
SIGNOFF_PART_LANE   = signoff-part power-part.store power-part.bist ir-budget-part part-scan-trace \
                      scan-balance-lsu_part slvt-share-lsu_part scan-shift-lsu_part xcheck xcheck-elaborated
SIGNOFF_TOP_SIGNOFF = signoff-top
SIGNOFF_TOP_POWER   = power-top.store power-top.bist ir-budget flat-timing
SIGNOFF_TOP_SCRIPTS = top-scan-trace scan-balance-lsu_top slvt-share-lsu_top scan-shift-lsu_top \
                      xcheck-netlist two-state-check bist-netlist
SIGNOFF_LANES       = part top-signoff top-power top-scripts

.PHONY: signoff signoff-build signoff-part signoff-top signoff-part-build signoff-top-build \
        $(addprefix signoff-lane-,$(SIGNOFF_LANES))

# Each named step in turn, keyed on the stage named third, going on after
# a failure. stage_keys.py prints the step's verdict line, which says when
# the step was reused.
signoff_steps = status=0; for step in $(1); do \
	  $(STAGE_KEYS) step $$step --after $(3) --run "$(MAKE) --no-print-directory $$step $(2)" || status=1; \
	done; exit $$status

# the stages that each level's lanes are keyed on
SIGNOFF_PART_STAGE = lsu_part/$(PART_FINAL_VARIANT)/views
SIGNOFF_TOP_STAGE  = lsu_top/base/bumps

signoff: export STAGE_LOG = $(CURDIR)/$(SIGNOFF_LOGS)/stage-times.tsv
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@date -u +"signoff: partition build from %F %T UTC"
	@if $(MAKE) --no-print-directory signoff-part-build >$(SIGNOFF_LOGS)/part-build.log 2>&1; \
	 then echo "signoff step part-build: passed" | tee $(SIGNOFF_LOGS)/part-build.steps; \
	 else echo "signoff step part-build: FAILED" | tee $(SIGNOFF_LOGS)/part-build.steps; exit 1; fi
	@date -u +"signoff: partition lane and top build from %F %T UTC"
	@$(MAKE) --no-print-directory signoff-lane-part >$(SIGNOFF_LOGS)/part.log 2>&1 & part=$$!; \
	 if $(MAKE) --no-print-directory signoff-top-build >$(SIGNOFF_LOGS)/top-build.log 2>&1; \
	 then echo "signoff step top-build: passed" | tee $(SIGNOFF_LOGS)/top-build.steps; \
	   date -u +"signoff: top lanes from %F %T UTC"; \
	   for lane in top-signoff top-power top-scripts; do \
	     $(MAKE) --no-print-directory signoff-lane-$$lane >$(SIGNOFF_LOGS)/$$lane.log 2>&1 & \
	   done; \
	 else echo "signoff step top-build: FAILED" | tee $(SIGNOFF_LOGS)/top-build.steps; fi; \
	 wait; date -u +"signoff: ended %F %T UTC"; \
	 $(STAGE_KEYS) times $(SIGNOFF_LOGS)/stage-times.tsv | tee $(SIGNOFF_LOGS)/stage-times.txt; \
	 grep -h '^signoff step' $(SIGNOFF_LOGS)/*.steps $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .log,$(SIGNOFF_LANES))) 2>/dev/null \
	   | tee $(SIGNOFF_LOGS)/verdicts.txt; \
	 n=$$(grep -c ': passed' $(SIGNOFF_LOGS)/verdicts.txt); f=$$(grep -c ': FAILED$$' $(SIGNOFF_LOGS)/verdicts.txt); \
	 echo "signoff: $$n steps passed, $$f failed"; \
	 expected=$$(( 2 + $(words $(SIGNOFF_PART_LANE) $(SIGNOFF_TOP_SIGNOFF) $(SIGNOFF_TOP_POWER) $(SIGNOFF_TOP_SCRIPTS)) )); \
	 if [ $$((n + f)) -ne $$expected ]; then echo "signoff: $$((n + f)) verdicts, $$expected expected"; exit 1; fi; \
	 [ $$f -eq 0 ]

signoff-part-build:
	$(MAKE) part-abstract-final FLOW_CORES=$(SIGNOFF_PART_CORES)

signoff-top-build:
	$(MAKE) $(TOP_FINAL_TARGET) FLOW_CORES=$(SIGNOFF_TOP_CORES)
	$(MAKE) top-bumps FLOW_CORES=1 TOP_BUMPS_ODB=$(CURDIR)/build/flow/results/asap7/lsu_top/$(TOP_FINAL_VARIANT)/6_final.odb

signoff-lane-part:
	@$(call signoff_steps,$(SIGNOFF_PART_LANE),SIGNOFF_JOBS=$(SIGNOFF_PART_JOBS) POWER_JOBS=$(SIGNOFF_PART_JOBS),$(SIGNOFF_PART_STAGE))

signoff-lane-top-signoff:
	@$(call signoff_steps,$(SIGNOFF_TOP_SIGNOFF),SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS),$(SIGNOFF_TOP_STAGE))

signoff-lane-top-power:
	@$(call signoff_steps,$(SIGNOFF_TOP_POWER),POWER_JOBS=3 FLAT_JOBS=3,$(SIGNOFF_TOP_STAGE))

signoff-lane-top-scripts:
	@$(call signoff_steps,$(SIGNOFF_TOP_SCRIPTS),,$(SIGNOFF_TOP_STAGE))

# both levels' builds in turn, without the sign-off steps
signoff-build: signoff-part-build signoff-top-build

SIGNOFF_JOBS ?= 4

signoff-part:
	signoff run signoff/lsu_part.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/lsu_top.toml -j $(SIGNOFF_JOBS)

# ============================================================================
# Early sign-off of constraints and taps
# ============================================================================

PART_GP_ODB    = build/flow/results/asap7/lsu_part/base/3_3_place_gp.odb
TOP_SYNTH_NET  = build/flow/results/asap7/lsu_top/base/1_2_yosys.v

.PHONY: early early-part early-top top-synth-early

early: early-part early-top

early-part:
	signoff run signoff/lsu_part.toml --early $(PART_GP_ODB) --out build/ci/lsu_part-early

# The top is synthesized against views of the globally placed partition.
top-synth-early:
	$(MAKE) part-abstract PART_ABSTRACT_ODB=$(CURDIR)/$(PART_GP_ODB) PART_VIEW_VARIANT=base
	$(MAKE) top-synth PART_VIEW_VARIANT=base

early-top: top-synth-early
	signoff run signoff/lsu_top.toml --early $(TOP_SYNTH_NET) --out build/ci/lsu_top-early \
	  -D part_views=build/flow/results/asap7/lsu_part/base

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs even when an earlier one failed; the last line counts them.
CI_FUNCTION = ci-lock ci-model ci-vectors ci-selftest ci-part-function ci-top-function
CI_FLOW     = ci-flow ci-early-part ci-early-top

.PHONY: ci ci-function ci-flow-steps $(CI_FUNCTION) $(CI_FLOW)

ci:
	@rm -rf build/ci; mkdir -p build/ci
	@# two groups side by side, as shell jobs so that no -j reaches the flow's make
	@$(MAKE) --no-print-directory ci-function & \
	 $(MAKE) --no-print-directory ci-flow-steps; \
	 wait
	@passed=$$(ls build/ci/*.pass 2>/dev/null | wc -l); \
	 failed=$$(ls build/ci/*.fail 2>/dev/null | wc -l); \
	 for f in build/ci/*.fail; do [ -e "$$f" ] && echo "ci: failed $$(basename $$f .fail)"; done; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0 -a $$passed -eq $(words $(CI_FUNCTION) $(CI_FLOW))

ci-function:
	@for step in $(CI_FUNCTION); do $(MAKE) --no-print-directory $$step; done

ci-flow-steps:
	@for step in $(CI_FLOW); do $(MAKE) --no-print-directory $$step; done

# one step: its log in build/ci, and a pass or fail mark
ci_step = echo "ci: $@"; if ( $(1) ) > build/ci/$@.log 2>&1; then touch build/ci/$@.pass; \
          echo "ci: $@ passed"; else touch build/ci/$@.fail; echo "ci: $@ FAILED"; tail -20 build/ci/$@.log; fi

ci-lock:
	@$(call ci_step,signoff lock)

ci-model:
	@$(call ci_step,$(MAKE) model-test)

ci-vectors:
	@$(call ci_step,$(MAKE) vectors-check)

ci-selftest:
	@$(call ci_step,$(MAKE) scripts-selftest && $(MAKE) scan-trace-cases)

# make splits call arguments at commas, so the check list is a variable
CI_CHECKS = lock,design,bench,mutants,coverage

ci-part-function:
	@$(call ci_step,signoff run signoff/lsu_part.toml --only $(CI_CHECKS) --out build/ci/lsu_part-function)

ci-top-function:
	@$(call ci_step,signoff run signoff/lsu_top.toml --only $(CI_CHECKS) --out build/ci/lsu_top-function)

ci-flow:
	@$(call ci_step,$(MAKE) flow-ci)

ci-early-part:
	@$(call ci_step,$(MAKE) early-part)

ci-early-top:
	@$(call ci_step,$(MAKE) early-top)

# ============================================================================
# Flow and project scripts
# ============================================================================

include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include scripts/testdoc.mk

# ============================================================================
# Layout pictures
# ============================================================================

# Cells are drawn only when they span a few pixels, so the picture is
# rendered at 1,000 pixels and reduced for the repository.
.PHONY: part-picture
part-picture:
	mkdir -p build/pictures
	cd build/pictures && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(PART_RESULTS)/3_place.odb \
	  IMAGE_FILE=$(CURDIR)/build/pictures/lsu_part_place.png IMAGE_WIDTH=1000 \
	  openroad -gui -no_splash $(CURDIR)/flow/scripts/layout_image.tcl
	convert build/pictures/lsu_part_place.png -resize 420x -colors 64 runs/pictures/lsu_part_place2.png

# the routed partition, from its final database unless PART_ROUTE_IMAGE_ODB
# names another
PART_ROUTE_IMAGE_ODB ?= $(PART_FINAL)/6_final.odb

.PHONY: part-route-picture
part-route-picture:
	mkdir -p build/pictures
	cd build/pictures && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(PART_ROUTE_IMAGE_ODB) \
	  IMAGE_FILE=$(CURDIR)/build/pictures/lsu_part_route.png IMAGE_WIDTH=1000 \
	  openroad -gui -no_splash $(CURDIR)/flow/scripts/layout_image.tcl
	convert build/pictures/lsu_part_route.png -resize 420x -colors 64 runs/pictures/lsu_part_route.png

# the top, from its final database unless TOP_IMAGE_ODB names another, such
# as a stage's database with TOP_IMAGE_NAME=lsu_top_cts
TOP_IMAGE_ODB  ?= $(TOP_FINAL)/6_final.odb
TOP_IMAGE_NAME ?= lsu_top_route

.PHONY: top-picture
top-picture:
	mkdir -p build/pictures
	cd build/pictures && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_IMAGE_ODB) \
	  IMAGE_FILE=$(CURDIR)/build/pictures/$(TOP_IMAGE_NAME).png IMAGE_WIDTH=4000 \
	  openroad -gui -no_splash $(CURDIR)/flow/scripts/layout_image.tcl
	convert build/pictures/$(TOP_IMAGE_NAME).png -resize 640x -colors 64 runs/pictures/$(TOP_IMAGE_NAME).png
