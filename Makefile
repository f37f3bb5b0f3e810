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
	@echo "make floorplan-check    placed design against the floorplan targets"
	@echo "make model              protocol models (outside CI)"
	@echo "make signoff            every level to GDS and the full sign-off"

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

.PHONY: bench early signoff-part signoff-top signoff

bench:
	signoff lock
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level-bench || exit 1; \
	done

# ============================================================================
# Flow and project scripts
# ============================================================================

include flow/flow.mk
include scripts/scripts.mk
