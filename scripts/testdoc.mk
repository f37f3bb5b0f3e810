# ----------------------------------------------------------------------------
# testdoc.mk : scan cell lists and BIST vector listing for test
# ----------------------------------------------------------------------------
# Include from the top Makefile after flow/flow.mk and scripts/scripts.mk,
# whose final databases and BIST work folder these targets read.

TESTDOC_WORK ?= build/testdoc
OPENROAD     ?= openroad

# ============================================================================
# Scan chain cell lists
# ============================================================================
# Each level's chains traced again on its final database, every element
# listed in shift order (scan_cells.tcl). The top's list takes each
# partition chain from the partition's list. The chain lengths and
# inversions must equal the flow's own report, which the balance and shift
# checks read.

SCAN_CELLS_ODB_lsu_part    ?= $(PART_FINAL)/6_final.odb
SCAN_CELLS_ODB_lsu_top     ?= $(TOP_FINAL)/6_final.odb
SCAN_CELLS_REPORT_lsu_part ?= $(PART_REPORTS)/scan_chains.txt
SCAN_CELLS_REPORT_lsu_top  ?= $(TOP_REPORTS)/scan_chains.txt
SCAN_CELLS_PART_lsu_top     = $(TESTDOC_WORK)/scan_cells_lsu_part.txt

# one level's list: level, database, the flow's chain report, folder
scan_cells = test -f $(3) || { echo "scan-cells-$(1): no chain report $(3)"; exit 1; }; \
	mkdir -p $(4); \
	echo "scan-cells-$(1): tracing $(2)"; \
	SCAN_CELLS_ODB=$(2) SCAN_CELLS_PART=$(SCAN_CELLS_PART_$(1)) SCAN_CELLS_OUT=$(4)/scan_cells_$(1).txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/scan_cells.tcl > $(4)/scan_cells_$(1).log 2>&1 \
	  || { tail -5 $(4)/scan_cells_$(1).log; exit 1; }; \
	tail -2 $(4)/scan_cells_$(1).log; \
	diff <(grep -v '^\#' $(3)) <(grep -v '^\#' $(4)/scan_cells_$(1)_chains.txt) \
	  || { echo "scan-cells-$(1): the chains of $(2) differ from $(3)"; exit 1; }; \
	echo "scan-cells-$(1): chains agree with $(3)"

.PHONY: scan-cells bist-tap-listing testdoc testdoc-selftest

scan-cells: scan-cells-lsu_top

scan-cells-lsu_top: scan-cells-lsu_part

scan-cells-%:
	@$(call scan_cells,$*,$(SCAN_CELLS_ODB_$*),$(SCAN_CELLS_REPORT_$*),$(TESTDOC_WORK))

# ============================================================================
# BIST vector listing
# ============================================================================
# TMS, TDI and the expected TDO of every TCK cycle of the clean run of make
# bist-netlist, which must have passed (tap_listing.py).

BIST_LISTING_RUN ?= $(SCRIPTS_WORK)/bist_netlist

bist-tap-listing:
	$(SCRIPTS_PYTHON) scripts/tap_listing.py --run $(BIST_LISTING_RUN) --out $(TESTDOC_WORK)/bist_tap_vectors.txt

testdoc: scan-cells bist-tap-listing

# ============================================================================
# Bad inputs
# ============================================================================
# Each generator must fail on a missing or failing input, with the message
# named here: an absent run, a run that failed, a record cut short, an
# absent database, and a flow chain report that is not the database's (the
# top's, given for the partition). The bad runs are copies of the files of
# BIST_LISTING_RUN that the listing reads, with one of them changed.

TESTDOC_CASES = $(TESTDOC_WORK)/selftest
listing_case  = $(SCRIPTS_PYTHON) scripts/tap_listing.py --run $(TESTDOC_CASES)/$(1) --out $(TESTDOC_CASES)/$(1).txt

testdoc-selftest:
	@rm -rf $(TESTDOC_CASES); mkdir -p $(TESTDOC_CASES) $(SELFTEST)
	@for name in failed cut; do \
	  mkdir -p $(TESTDOC_CASES)/$$name; \
	  cp -p $(addprefix $(BIST_LISTING_RUN)/,verdict.txt clean.log clean_tap.txt) $(TESTDOC_CASES)/$$name || exit 1; \
	done
	@sed -i 's/^BIST NETLIST PASS$$/BIST NETLIST FAIL/' $(TESTDOC_CASES)/failed/verdict.txt
	@sed -i '/^END /d' $(TESTDOC_CASES)/cut/clean_tap.txt && touch -r $(BIST_LISTING_RUN)/clean_tap.txt $(TESTDOC_CASES)/cut/clean_tap.txt
	@$(call expect_fail,testdoc_listing_absent,$(call listing_case,absent),no verdict in)
	@$(call expect_fail,testdoc_listing_failed,$(call listing_case,failed),did not pass)
	@$(call expect_fail,testdoc_listing_cut,$(call listing_case,cut),has no END line)
	@$(call expect_fail,testdoc_cells_absent,\
	  ( $(call scan_cells,lsu_part,$(TESTDOC_CASES)/absent.odb,$(SCAN_CELLS_REPORT_lsu_part),$(TESTDOC_CASES)) ),no database $(TESTDOC_CASES)/absent.odb)
	@$(call expect_fail,testdoc_cells_report,\
	  ( $(call scan_cells,lsu_part,$(SCAN_CELLS_ODB_lsu_part),$(SCAN_CELLS_REPORT_lsu_top),$(TESTDOC_CASES)) ),differ from $(SCAN_CELLS_REPORT_lsu_top))
