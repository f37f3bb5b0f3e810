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
	@echo "make model              protocol models (outside CI)"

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
# The partition goes first, since the top reads its routed views and its
# sign-off verdict. Every step runs even when an earlier one fails; the last
# line counts them.
SIGNOFF_STEPS = signoff-part signoff-top power-runs scripts-check

.PHONY: signoff signoff-build $(SIGNOFF_STEPS)

signoff: signoff-build
	@status=0; \
	 for step in $(SIGNOFF_STEPS); do \
	   if $(MAKE) --no-print-directory $$step; then echo "signoff step $$step: passed"; \
	   else echo "signoff step $$step: FAILED"; status=1; fi; \
	 done; exit $$status

signoff-build:
	$(MAKE) part-abstract-final
	$(MAKE) $(TOP_FINAL_TARGET)
	$(MAKE) top-bumps TOP_BUMPS_ODB=$(CURDIR)/build/flow/results/asap7/lsu_top/base/6_final.odb

signoff-part:
	signoff run signoff/lsu_part.toml

signoff-top:
	signoff run signoff/lsu_top.toml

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
include scripts/scripts.mk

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
