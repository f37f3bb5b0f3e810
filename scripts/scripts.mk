# ----------------------------------------------------------------------------
# scripts.mk : targets for the project's own check scripts
# ----------------------------------------------------------------------------
# Include from the top Makefile. Every target runs from the repository's root.

SCRIPTS_WORK   ?= build/scripts
SCRIPTS_PYTHON ?= python3
FLOW_WORK      ?= build/flow
FLOW_HOME      ?= /opt/orfs/flow

# the cell models of the simulations are read from the platform
export FLOW_HOME

level_results = $(FLOW_WORK)/results/asap7/$(1)/base
level_reports = $(FLOW_WORK)/reports/asap7/$(1)/base
# the final databases are the variants that PART_FINAL_VARIANT and
# TOP_FINAL_VARIANT name in flow/flow.mk
part_final    = $(FLOW_WORK)/results/asap7/lsu_part/$(or $(PART_FINAL_VARIANT),base)
top_final     = $(FLOW_WORK)/results/asap7/lsu_top/$(or $(TOP_FINAL_VARIANT),base)

# flow outputs read by the checks
NETLIST_lsu_part        ?= $(part_final)/6_final.v
NETLIST_lsu_top         ?= $(top_final)/6_final.v
SPEF_lsu_part           ?= $(part_final)/6_final.spef
SPEF_lsu_top            ?= $(top_final)/6_final.spef
SCAN_CHAINS_lsu_part    ?= $(call level_reports,lsu_part)/scan_chains.txt
SCAN_CHAINS_lsu_top     ?= $(call level_reports,lsu_top)/scan_chains.txt
SHIFT_NETLISTS_lsu_part  = $(NETLIST_lsu_part)
SHIFT_NETLISTS_lsu_top   = $(NETLIST_lsu_top) $(NETLIST_lsu_part)
MACRO_MODELS             = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv

LEVELS = lsu_part lsu_top

# ============================================================================
# Checks
# ============================================================================

.PHONY: scripts-check ir-budget ir-budget-part xcheck xcheck-elaborated xcheck-netlist bist-netlist two-state-check scan-balance slvt-share scan-shift flat-timing flat-timing-part

scripts-check: ir-budget xcheck xcheck-elaborated scan-balance slvt-share scan-shift flat-timing xcheck-netlist bist-netlist

ir-budget:
	$(SCRIPTS_PYTHON) scripts/ir_budget.py scripts/ir_windows.toml --runs $(POWER_WORK)

ir-budget-part:
	$(SCRIPTS_PYTHON) scripts/ir_budget.py scripts/ir_windows.toml --runs $(POWER_WORK) --level lsu_part

xcheck:
	$(SCRIPTS_PYTHON) scripts/xcheck.py --work $(SCRIPTS_WORK)/xcheck

# the same bench on the RTL as Yosys elaborates it
xcheck-elaborated:
	$(SCRIPTS_PYTHON) scripts/xcheck.py --elaborate --work $(SCRIPTS_WORK)/xcheck_elaborated

# the same bench on the top's final netlist with four partition instances
xcheck-netlist:
	$(SCRIPTS_PYTHON) scripts/xcheck.py --netlists $(NETLIST_lsu_top) $(NETLIST_lsu_part) \
	  --work $(SCRIPTS_WORK)/xcheck_netlist

# every BIST group through the TAP in Verilator, clean and with one fault,
# once the cells' two-state forms agree with the kit's models
bist-netlist: two-state-check
	$(SCRIPTS_PYTHON) scripts/bist_netlist.py --top $(NETLIST_lsu_top) --part $(NETLIST_lsu_part) \
	  --work $(SCRIPTS_WORK)/bist_netlist

two-state-check:
	$(SCRIPTS_PYTHON) scripts/two_state_check.py --work $(SCRIPTS_WORK)/two_state_check

scan-balance: $(addprefix scan-balance-,$(LEVELS))
slvt-share:   $(addprefix slvt-share-,$(LEVELS))
scan-shift:   $(addprefix scan-shift-,$(LEVELS))

scan-balance-%:
	$(SCRIPTS_PYTHON) scripts/scan_balance.py $* $(SCAN_CHAINS_$*)

slvt-share-%:
	$(SCRIPTS_PYTHON) scripts/slvt_share.py $(NETLIST_$*)

scan-shift-%:
	SCAN_SHIFT_WORK=$(SCRIPTS_WORK)/scan_shift/$* \
	  bash scripts/scan_shift_sim.sh $* $(SCAN_CHAINS_$*) $(SHIFT_NETLISTS_$*) $(addprefix --stub ,$(MACRO_MODELS))

# Flat timing: the top with every partition instance read from the
# partition's netlist and extraction, one OpenSTA session per mode and corner
FLAT_WORK ?= $(SCRIPTS_WORK)/flat_timing
FLAT_JOBS ?= 4

flat-timing:
	FLAT_WORK=$(FLAT_WORK)/lsu_top FLAT_JOBS=$(FLAT_JOBS) \
	  FLAT_NETLIST=$(NETLIST_lsu_top) FLAT_SPEF=$(SPEF_lsu_top) FLAT_SDC=flow/sdc/lsu_top.sdc \
	  FLAT_PART_NETLIST=$(NETLIST_lsu_part) FLAT_PART_SPEF=$(SPEF_lsu_part) \
	  bash scripts/flat_timing.sh

# the partition timed alone by the same script, for comparison with flat
flat-timing-part:
	FLAT_WORK=$(FLAT_WORK)/lsu_part FLAT_JOBS=$(FLAT_JOBS) FLAT_DESIGN=lsu_part FLAT_INSTANCES= \
	  FLAT_NETLIST=$(NETLIST_lsu_part) FLAT_SPEF=$(SPEF_lsu_part) FLAT_SDC=flow/sdc/lsu_part.sdc \
	  bash scripts/flat_timing.sh

# ============================================================================
# Power and IR runs
# ============================================================================
# A window is a bench run and the two FIGURE lines that bound it. Each run
# has its own folder, LEVEL-WINDOW, which ir-budget reads. The top counts
# every partition copy at the power of the partition's store-stream run,
# which the sign-off command takes only from a run that judged the
# partition's GDS (its levels check): the partition's full sign-off run,
# whose window is the store stream. The top's runs therefore take the
# levels check along; a power run of the top without it counted no
# partition (29.8 of 111.4 mW on top-route-7).

POWER_WORK        ?= build/power
POWER_WINDOW      ?= store
POWER_JOBS        ?= 3
POWER_PART_REPORT ?= build/signoff/lsu_part/report.json

POWER_VARS_store          = -D power_mode=func -D power_workload=test=workload \
                            -D power_from=store_window_start_ns -D power_to=store_window_end_ns
POWER_VARS_lsu_part_store = $(POWER_VARS_store)
POWER_VARS_lsu_top_store  = $(POWER_VARS_store)
POWER_VARS_lsu_part_bist  = -D power_mode=bist -D power_workload=test=bist_power \
                            -D power_from=bist_group1_start_ns -D power_to=bist_group1_end_ns
POWER_VARS_lsu_top_bist   = -D power_mode=bist -D power_workload=test=bist_power \
                            -D power_from=bist_group0_start_ns -D power_to=bist_group0_end_ns

power_vars = $(or $(POWER_VARS_$(1)_$(POWER_WINDOW)),$(error no power window $(POWER_WINDOW) for $(1)))

.PHONY: power-part power-top power-runs

power-part:
	signoff run signoff/lsu_part.toml --only power,ir -j $(POWER_JOBS) $(call power_vars,lsu_part) \
	  --out $(POWER_WORK)/lsu_part-$(POWER_WINDOW)

power-top:
	signoff run signoff/lsu_top.toml --only levels,power,ir -j $(POWER_JOBS) $(call power_vars,lsu_top) \
	  -D part_report=$(POWER_PART_REPORT) --out $(POWER_WORK)/lsu_top-$(POWER_WINDOW)

# one level's run of one window, as power-part.store or power-top.bist
power-part.%:
	$(MAKE) --no-print-directory power-part POWER_WINDOW=$*

power-top.%:
	$(MAKE) --no-print-directory power-top POWER_WINDOW=$*

# every level and window, the partition first; each run goes on after a failure
POWER_RUNS = power-part.store power-part.bist power-top.store power-top.bist

power-runs:
	@status=0; \
	 for run in $(POWER_RUNS); do \
	   if $(MAKE) --no-print-directory $${run%.*} POWER_WINDOW=$${run#*.}; then echo "power run $$run: passed"; \
	   else echo "power run $$run: FAILED"; status=1; fi; \
	 done; exit $$status

# ============================================================================
# Self-test on good and bad cases
# ============================================================================
# A bad case must fail with the message named here, so that a crash of the
# script does not count as a caught input.

SELFTEST  = $(SCRIPTS_WORK)/selftest
CASES     = tests/cases
IR_CASES  = $(CASES)/ir_budget
ir_case   = $(SCRIPTS_PYTHON) scripts/ir_budget.py scripts/ir_windows.toml --runs $(IR_CASES)/runs
BIST_CASES = $(CASES)/bist_netlist
FLAT_CASES = $(CASES)/flat_timing
BUMPS_CASES = $(CASES)/top_bumps
comma    := ,

# two case partitions under a case top, func mode at the slow corner; the
# second argument overrides one input
flat_case = FLAT_WORK=$(SELFTEST)/$(1) FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=1 \
            FLAT_DESIGN=case_top FLAT_PART=case_part FLAT_INSTANCES="u_part0 u_part1" \
            FLAT_NETLIST=$(FLAT_CASES)/case_top.v FLAT_SPEF=$(FLAT_CASES)/case_top.spef \
            FLAT_SDC=$(FLAT_CASES)/case_top.sdc FLAT_PART_NETLIST=$(FLAT_CASES)/case_part.v \
            FLAT_PART_SPEF=$(FLAT_CASES)/case_part.spef $(2) bash scripts/flat_timing.sh

# a case grid (case_grid.tcl, spoiled as its BUMPS_CASE says) and the bump
# script on it
bumps_case = BUMPS_CASE=$(1) BUMPS_CASE_ODB=$(SELFTEST)/top_bumps_$(1).odb openroad -exit -no_init \
               $(BUMPS_CASES)/case_grid.tcl > $(SELFTEST)/top_bumps_$(1)_grid.log 2>&1 && \
             BUMPS_ODB=$(SELFTEST)/top_bumps_$(1).odb BUMPS_TOML=$(SELFTEST)/top_bumps_$(1).toml openroad -exit -no_init \
               flow/scripts/top_bumps.tcl

expect_pass = if $(2) > $(SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): passed"; \
              else cat $(SELFTEST)/$(1).log; echo "selftest $(1): FAILED on a good input"; exit 1; fi
expect_fail = if $(2) > $(SELFTEST)/$(1).log 2>&1; then cat $(SELFTEST)/$(1).log; \
              echo "selftest $(1): PASSED a bad input"; exit 1; \
              elif grep -qF '$(3)' $(SELFTEST)/$(1).log; then echo "selftest $(1): failed as expected"; \
              else cat $(SELFTEST)/$(1).log; echo "selftest $(1): failed without '$(3)'"; exit 1; fi

.PHONY: scripts-selftest
scripts-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_pass,ir_budget_good,$(ir_case))
	@$(call expect_fail,ir_budget_high_drop,$(ir_case) \
	  --report lsu_part-bist=$(IR_CASES)/part_bist_high_drop.json,IR BUDGET FAIL: lsu_part.bist)
	@$(call expect_fail,ir_budget_no_figure,$(ir_case) \
	  --report lsu_part-store=$(IR_CASES)/part_store_no_macro_power.json,lacks macro_power_mw)
	@$(call expect_fail,ir_budget_ir_not_run,$(ir_case) \
	  --report lsu_part-bist=$(IR_CASES)/part_bist_ir_error.json,check ir did not run)
	@$(call expect_fail,ir_budget_blocks_uncounted,$(ir_case) \
	  --report lsu_top-bist=$(IR_CASES)/top_bist_blocks_uncounted.json,does not count the blocks)
	@$(call expect_fail,ir_budget_wrong_level,$(ir_case) \
	  --report lsu_top-store=$(IR_CASES)/runs/lsu_part-store/report.json,is not a report of lsu_top)
	@$(call expect_fail,ir_budget_missing,$(ir_case) \
	  --report lsu_top-bist=$(IR_CASES)/absent.json,no sign-off report $(IR_CASES)/absent.json)
	@$(call expect_pass,xcheck_good,$(SCRIPTS_PYTHON) scripts/xcheck.py --work $(SELFTEST)/xcheck_good \
	  --sources $(CASES)/xcheck/good_top.sv)
	@$(call expect_fail,xcheck_bad,$(SCRIPTS_PYTHON) scripts/xcheck.py --work $(SELFTEST)/xcheck_bad \
	  --sources $(CASES)/xcheck/bad_top.sv,XCHECK opi_ready[0] is x)
	@$(call expect_pass,xcheck_elaborated_good,$(SCRIPTS_PYTHON) scripts/xcheck.py --elaborate \
	  --work $(SELFTEST)/xcheck_elaborated_good --sources $(CASES)/xcheck/good_top.sv)
	@$(call expect_fail,xcheck_elaborated_bad,$(SCRIPTS_PYTHON) scripts/xcheck.py --elaborate \
	  --work $(SELFTEST)/xcheck_elaborated_bad --sources $(CASES)/xcheck/bad_top.sv,XCHECK opi_ready[0] is x)
	@$(call expect_pass,xcheck_netlist_good,$(SCRIPTS_PYTHON) scripts/xcheck.py --work $(SELFTEST)/xcheck_netlist_good \
	  --netlists $(CASES)/xcheck/good_netlist.v $(CASES)/xcheck/case_part.v)
	@$(call expect_fail,xcheck_netlist_bad,$(SCRIPTS_PYTHON) scripts/xcheck.py --work $(SELFTEST)/xcheck_netlist_bad \
	  --netlists $(CASES)/xcheck/bad_netlist.v $(CASES)/xcheck/case_part.v,XCHECK opi_ready[0] is x)
	@$(call expect_pass,two_state_good,$(SCRIPTS_PYTHON) scripts/two_state_check.py --work $(SELFTEST)/two_state_good)
	@$(call expect_fail,two_state_set_wins,$(SCRIPTS_PYTHON) scripts/two_state_check.py --work $(SELFTEST)/two_state_set_wins \
	  --state-modules $(CASES)/two_state/set_wins.v,TWO STATE DFFASRHQNx1_ASAP7_75t_R QN is 1 where the kit model gives 0)
	@$(call expect_fail,bist_netlist_missing,$(SCRIPTS_PYTHON) scripts/bist_netlist.py --work $(SELFTEST)/bist_netlist \
	  --top $(BIST_CASES)/absent.v --part $(BIST_CASES)/part_no_pending.v,missing file $(BIST_CASES)/absent.v)
	@$(call expect_fail,bist_netlist_no_macro,$(SCRIPTS_PYTHON) scripts/bist_netlist.py --work $(SELFTEST)/bist_netlist \
	  --top $(BIST_CASES)/macro_top.v --part $(BIST_CASES)/part_no_pending.v,no macro instance for group 1 macro 4)
	@$(call expect_pass,bist_netlist_judge_good,$(SCRIPTS_PYTHON) scripts/bist_netlist.py --judge $(BIST_CASES)/fault_found.txt)
	@$(call expect_fail,bist_netlist_judge_missed,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/fault_missed.txt,group 2 macro 1 (u_part1 staging 1): FAIL$(comma) passed over its fault)
	@$(call expect_fail,bist_netlist_judge_address,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/wrong_address.txt,fault reported at address 36$(comma) expected 37)
	@$(call expect_fail,bist_netlist_judge_unfinished,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/unfinished.txt,group 4 macro 3 (u_part3 staging 3): FAIL$(comma) not done)
	@$(call expect_fail,bist_netlist_judge_unknown,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/unknown_bits.txt,group 3 status has unknown or missing bits)
	@$(call expect_fail,bist_netlist_judge_timeout,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/timeout.txt,time-out: BIST TIMEOUT after 60 us)
	@$(call expect_fail,bist_netlist_judge_unparsed,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/unparsed.txt,line not understood: BIST STATUS group two)
	@$(call expect_fail,bist_netlist_judge_spread,$(SCRIPTS_PYTHON) scripts/bist_netlist.py \
	  --judge $(BIST_CASES)/spread_missing.txt --fault 0$(comma)0$(comma)200$(comma)100$(comma)1 \
	  --fault 1$(comma)4$(comma)63$(comma)0$(comma)1 --fault 2$(comma)1$(comma)37$(comma)3$(comma)0 \
	  --fault 3$(comma)3$(comma)0$(comma)63$(comma)0 --fault 4$(comma)2$(comma)18$(comma)31$(comma)1,4 faults injected$(comma) 5 asked for)
	@$(call expect_pass,scan_balance_top,$(SCRIPTS_PYTHON) scripts/scan_balance.py lsu_top $(CASES)/scan_balance/top_good.txt)
	@$(call expect_pass,scan_balance_part,$(SCRIPTS_PYTHON) scripts/scan_balance.py lsu_part $(CASES)/scan_balance/part_good.txt)
	@$(call expect_fail,scan_balance_long,$(SCRIPTS_PYTHON) scripts/scan_balance.py lsu_top \
	  $(CASES)/scan_balance/top_long_chain.txt,SCAN BALANCE FAIL: chain 17)
	@$(call expect_fail,scan_balance_missing,$(SCRIPTS_PYTHON) scripts/scan_balance.py lsu_part \
	  $(CASES)/scan_balance/part_missing_chain.txt,missing chains 5)
	@$(call expect_pass,slvt_share_good,$(SCRIPTS_PYTHON) scripts/slvt_share.py $(CASES)/slvt_share/good_netlist.v)
	@$(call expect_fail,slvt_share_list,$(SCRIPTS_PYTHON) scripts/slvt_share.py $(CASES)/slvt_share/bad_list.txt,SLVT SHARE FAIL: 30.00%)
	@$(call expect_fail,slvt_share_usage,$(SCRIPTS_PYTHON) scripts/slvt_share.py $(CASES)/slvt_share/bad_cell_usage.rpt,SLVT SHARE FAIL: 33.33%)
	@$(call expect_fail,slvt_share_unread,$(SCRIPTS_PYTHON) scripts/slvt_share.py $(CASES)/slvt_share/bad_unread.txt,line not understood)
	@$(call expect_pass,scan_shift_good,SCAN_SHIFT_WORK=$(SELFTEST)/scan_shift_good bash scripts/scan_shift_sim.sh scan_case \
	  $(CASES)/scan_shift/chains.txt $(CASES)/scan_shift/good_netlist.v)
	@$(call expect_pass,scan_shift_edges,SCAN_SHIFT_WORK=$(SELFTEST)/scan_shift_edges bash scripts/scan_shift_sim.sh scan_edges \
	  $(CASES)/scan_shift/edges_chains.txt $(CASES)/scan_shift/edges_netlist.v)
	@$(call expect_fail,scan_shift_broken,SCAN_SHIFT_WORK=$(SELFTEST)/scan_shift_broken bash scripts/scan_shift_sim.sh scan_case \
	  $(CASES)/scan_shift/chains.txt $(CASES)/scan_shift/broken_netlist.v,SCAN chain 0: length 3$(comma) inversion 1$(comma) 96 of 96 bits wrong)
	@$(call expect_pass,flat_timing_good,$(call flat_case,flat_timing_good))
	@$(call expect_fail,flat_timing_missing_spef,$(call flat_case,flat_timing_missing_spef,\
	  FLAT_PART_SPEF=$(FLAT_CASES)/absent.spef),FLAT func slow FAIL: missing file $(FLAT_CASES)/absent.spef)
	@$(call expect_fail,flat_timing_unlinked,$(call flat_case,flat_timing_unlinked,\
	  FLAT_NETLIST=$(FLAT_CASES)/unlinked_top.v),u_part1 (case_part_old) has no Liberty view or module)
	@$(call expect_fail,flat_timing_port_mismatch,$(call flat_case,flat_timing_port_mismatch,\
	  FLAT_NETLIST=$(FLAT_CASES)/port_mismatch_top.v),instance u_part1 port scan_in not found)
	@$(call expect_fail,flat_timing_unannotated,$(call flat_case,flat_timing_unannotated,\
	  FLAT_PART_SPEF=$(FLAT_CASES)/unannotated_part.spef),FLAT func slow FAIL: 2 unannotated and 0 partially annotated drivers)
	@$(call expect_fail,flat_timing_bad_sdc,$(call flat_case,flat_timing_bad_sdc,\
	  FLAT_SDC=$(FLAT_CASES)/bad_port.sdc),bad_port.sdc line 18$(comma) port)
	@$(call expect_pass,top_bumps_good,( $(call bumps_case,good) && \
	  test "$$(grep -c '^  \["M9"' $(SELFTEST)/top_bumps_good.toml)" = 720 ))
	@$(call expect_fail,top_bumps_no_straps,$(call bumps_case,no_straps),BUMPS ERROR: VDD has no M9 strap)
	@$(call expect_fail,top_bumps_gap,$(call bumps_case,gap),BUMPS ERROR: site 0$(comma)0 at (19.570$(comma) 22.420) has no VDD strap under its pad)
	@$(call expect_fail,top_bumps_short,$(call bumps_case,short),holds 60 of 72 lattice sites)
	@$(call expect_fail,top_bumps_no_ground,$(call bumps_case,no_ground),BUMPS ERROR: no net VSS)
	@$(call expect_fail,top_bumps_flat,$(call bumps_case,flat),BUMPS ERROR: VDD has an M9 strap wider than it is long)
	@$(call expect_fail,top_bumps_no_output,BUMPS_TOML= BUMPS_ODB=$(SELFTEST)/top_bumps_good.odb \
	  openroad -exit -no_init flow/scripts/top_bumps.tcl,BUMPS ERROR: BUMPS_TOML is not set)
	@$(call expect_fail,top_bumps_small,$(call bumps_case,small),BUMPS ERROR: die 40.000 x 40.000 um holds fewer than two sites)
	@echo "SCRIPTS SELFTEST PASS"
