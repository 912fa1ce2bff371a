# Lane port budgets and the top's port registers in flat timing of both levels

.PHONY: budget-checks lane-budgets-fault flat-window-fault

# $(call budget_checks,OUT_DIR,LANE_RESULTS,TOP_RESULTS,BUDGET_SDC,CORE_PERIOD)
# An empty CORE_PERIOD leaves the SDC's own period. Every session runs, so that each prints its
# verdict, and the call fails at the end if one failed or its log does not end on a pass.
define budget_checks
	rm -rf $(1) && mkdir -p $(1)
	status=0; \
	for corner in slow fast; do \
	    for check in lane_budgets flat_window; do \
	        log=$(1)/$${check}_$$corner.log; \
	        FLAT_CORNER=$$corner FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(2) TOP_RESULTS=$(3) \
	        BUDGET_SDC=$(4) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(5),CORE_PERIOD=$(5),env -u CORE_PERIOD) \
	        sta -no_splash -exit scripts/check_$$check.tcl > $$log 2>&1 || status=1; \
	        grep -E '^(BUDGET|WINDOW|FLAT) FAIL|^(BUDGET|WINDOW) PASS' $$log; \
	        tail -n 1 $$log | grep -Eq '^(BUDGET|WINDOW) PASS '$$corner'$$' || status=1; \
	    done; \
	done; \
	exit $$status
endef

# Inputs of budget-checks
BUDGET_CHECKS       ?= $(BUILD)/budgets
BUDGET_LANE_RESULTS ?= $(LANE_RESULTS)
BUDGET_TOP_RESULTS  ?= $(TOP_RESULTS)
BUDGET_SDC          ?= constraints/cae_lane.func.sdc
BUDGET_PERIOD       ?=

budget-checks:
	$(call budget_checks,$(BUDGET_CHECKS),$(BUDGET_LANE_RESULTS),$(BUDGET_TOP_RESULTS),$(BUDGET_SDC),$(BUDGET_PERIOD))

# Fault inputs: release 1.2's top at 8.47 ns, at the slow corner
# The views are order-only prerequisites, so that the routed databases are read as they stand and
# a newer lane does not rebuild release 1.2's top.
BUDGET_FAULT       := $(BUILD)/budget_faults
BUDGET_FAULT_LANE  ?= $(CURDIR)/$(BUILD)/cae_lane/flow/results/ihp-sg13g2/cae_lane/base
BUDGET_FAULT_TOP   ?= $(CURDIR)/$(BUILD)/r12/flow/results/ihp-sg13g2/cae_top/base
BUDGET_FAULT_SDC   ?= constraints/cae_lane.func.sdc
BUDGET_FAULT_FILES := $(BUDGET_FAULT_LANE)/cae_lane_timing.v $(BUDGET_FAULT_TOP)/cae_top_timing.v \
    $(foreach corner,slow fast,$(BUDGET_FAULT_LANE)/cae_lane_$(corner).spef $(BUDGET_FAULT_TOP)/cae_top_$(corner).spef)

# $(call budget_fault,CHECK,LOG)
define budget_fault
	mkdir -p $(BUDGET_FAULT)
	! FLAT_CORNER=slow FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(BUDGET_FAULT_LANE) \
	    TOP_RESULTS=$(BUDGET_FAULT_TOP) BUDGET_SDC=$(BUDGET_FAULT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    env -u CORE_PERIOD sta -no_splash -exit scripts/check_$(1).tcl > $(2) 2>&1
	tail -n 1 $(2) | grep -Eq '^(BUDGET|WINDOW) FAIL slow$$'
endef

# Release 1.0's budgets: seq_idle over its max budget, pix_in_* and wr_* under their min
lane-budgets-fault: | $(BUDGET_FAULT_FILES)
	$(call budget_fault,lane_budgets,$(BUDGET_FAULT)/lane_budgets.log)
	grep '^BUDGET FAIL u_lane0 seq_idle max top side 2\.297[0-9] ns, budget 1\.80 ns' $(BUDGET_FAULT)/lane_budgets.log
	grep '^BUDGET FAIL u_lane3 pix_in_\* min top side -0\.190[0-9] ns, budget 0\.00 ns' $(BUDGET_FAULT)/lane_budgets.log
	grep '^BUDGET FAIL u_lane1 wr_\* min top side -0\.199[0-9] ns, budget 0\.00 ns' $(BUDGET_FAULT)/lane_budgets.log

# West station 1's data registers 0.550 ns before flat timing's mean
flat-window-fault: | $(BUDGET_FAULT_FILES)
	$(call budget_fault,flat_window,$(BUDGET_FAULT)/flat_window.log)
	grep -m1 '^WINDOW FAIL u_west1\.out_data\[[0-9]*\]\$$_DFF_P_ -0\.5504$$' $(BUDGET_FAULT)/flat_window.log
	test $$(grep -c '^WINDOW FAIL u_west1\.out_data\[' $(BUDGET_FAULT)/flat_window.log) -eq 96

check-own-faults: lane-budgets-fault flat-window-fault
