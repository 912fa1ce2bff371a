# The project's own checks, for what the sign-off command does not judge

include tools/checks.mk

CHECKS        ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),python3)
export CHECK_THREADS CHECK_TIMEOUT

# Inputs, each overridable from the command line
FLOW_HOME           ?= /opt/orfs/flow
PLATFORM_DIR        ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR
LANE_RESULTS        ?= $(CURDIR)/build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base
TOP_RESULTS         ?= $(CURDIR)/build/cae_top/flow/results/ihp-sg13g2/cae_top/base
CHECK_RTL           ?= $(sort $(LANE_RTL) $(TOP_RTL))
LANE_SYNTH_NETLIST  ?= build/cae_lane/synth/cae_lane.v
TOP_SYNTH_NETLIST   ?= build/cae_top/synth/cae_top.v
LANE_FINAL_NETLIST  ?= $(LANE_RESULTS)/6_final.v
TOP_FINAL_NETLIST   ?= $(TOP_RESULTS)/6_final.v
LANE_FINAL_DEF      ?= $(LANE_RESULTS)/6_final.def
TOP_FINAL_DEF       ?= $(TOP_RESULTS)/6_final.def
LANE_PLACED_DEF     ?= $(LANE_RESULTS)/3_place.def
TOP_PLACED_DEF      ?= $(TOP_RESULTS)/3_place.def
LANE_ABSTRACT       ?= $(LANE_RESULTS)/cae_lane.lef
TOP_GDS             ?= $(TOP_RESULTS)/6_final.gds
LANE_SIGNOFF_REPORT ?= build/signoff/cae_lane/report.json
TOP_SIGNOFF_REPORT  ?= build/signoff/cae_top/report.json
PIN_ORDER_DIR       ?= build/handoff/pins
FOUR_STATE_RUNS     ?= rtl synth final

.PHONY: own-checks check-own-faults scan-shift scan-shift-lane scan-shift-top scan-shift-bench \
        four-state four-state-rtl four-state-synth four-state-final tm2-spacing check-targets pin-orders

own-checks: scan-shift four-state tm2-spacing check-targets pin-orders

# Cell models
# Written from the kit's Liberty, with our own models of the clock gates, which the reader
# leaves out. The SRAMs are empty boxes for the layout netlists' scan shift and the kit's own
# models elsewhere.
CHECK_CELLS    := $(CHECKS)/cells
CELL_LIBERTY   ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_SRAM_MODELS = $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/verilog/$(sram).v) \
                    $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(CHECK_CELLS)/cells.v $(CHECK_CELLS)/netlist_cells.v &: tb/scan/clock_gate_cells.v $(CELL_LIBERTY)
	rm -rf $(CHECK_CELLS) && mkdir -p $(CHECK_CELLS)
	yosys -q -l $(CHECK_CELLS)/yosys.log -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); \
	    write_verilog -noattr $(CHECK_CELLS)/liberty.v"
	yosys -q -l $(CHECK_CELLS)/yosys_srams.log -p "read_liberty -lib \
	    $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib); \
	    write_verilog -noattr -blackboxes $(CHECK_CELLS)/srams.v"
	cat $(CHECK_CELLS)/liberty.v tb/scan/clock_gate_cells.v > $(CHECK_CELLS)/cells.v
	cat $(CHECK_CELLS)/cells.v $(CHECK_CELLS)/srams.v > $(CHECK_CELLS)/netlist_cells.v

# Scan shift through every chain of the final netlists
SCAN_CHAINS_LANE ?= 0:clk 1:clk
SCAN_CHAINS_TOP  ?= 0:u_lane0.0 1:u_lane0.1 2:u_lane1.0 3:u_lane1.1 4:u_lane2.0 5:u_lane2.1 \
                    6:u_lane3.0 7:u_lane3.1 8:clk 9:clk 10:clk 11:ring_clk
SCAN_SYNC_FIRST_STAGES ?= *stage1*

# $(call scan_bench,DIR,TABLE_DIR,NETLISTS)
define scan_bench
	printf '%s\n' +incdir+$(abspath $(2)) $(abspath $(CHECK_CELLS)/netlist_cells.v $(3) \
	    tb/scan/scan_shift_tb.sv) > $(1)/files.f
	$(call check_simulate,$(1)/files.f,scan_shift_tb,$(1)/shift.log)
	grep -E '^(chain|scan_shift|FAIL)' $(1)/shift.log
	grep -q '^scan_shift: every chain passed$$' $(1)/shift.log
endef

# $(call scan_shift,LEVEL,CHAINS,NETLISTS)
define scan_shift
	rm -rf $(CHECKS)/scan_$(1) && mkdir -p $(CHECKS)/scan_$(1)
	SCAN_SYNC_FIRST_STAGES='$(SCAN_SYNC_FIRST_STAGES)' scripts/scan_shift $(CHECKS)/scan_$(1) \
	    $(CHECK_CELLS)/netlist_cells.v "$(2)" $(3) > $(CHECKS)/scan_$(1)/chains.txt \
	    || { cat $(CHECKS)/scan_$(1)/chains.txt; exit 1; }
	cat $(CHECKS)/scan_$(1)/chains.txt
	$(call scan_bench,$(CHECKS)/scan_$(1),$(CHECKS)/scan_$(1),$(3))
endef

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(CHECK_CELLS)/cells.v
	$(call scan_shift,lane,$(SCAN_CHAINS_LANE),$(LANE_FINAL_NETLIST))

scan-shift-top: $(CHECK_CELLS)/cells.v
	$(call scan_shift,top,$(SCAN_CHAINS_TOP),$(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST))

# The testbench alone, on SCAN_NETLISTS with the chain table in SCAN_TABLE
scan-shift-bench: $(CHECK_CELLS)/cells.v
	rm -rf $(CHECKS)/scan_bench && mkdir -p $(CHECKS)/scan_bench
	$(call scan_bench,$(CHECKS)/scan_bench,$(SCAN_TABLE),$(SCAN_NETLISTS))

# Four-state run: control outputs of cae_top known after reset
# $(call four_state,RUN,SOURCES)
define four_state
	rm -rf $(CHECKS)/four_state_$(1) && mkdir -p $(CHECKS)/four_state_$(1)
	for file in $(2); do [ -f "$$file" ] || { echo "four-state $(1): $$file is missing"; exit 1; }; done
	printf '%s\n' $(abspath $(CHECK_CELLS)/cells.v $(CHECK_SRAM_MODELS) $(2) \
	    tb/four_state/four_state_tb.sv) > $(CHECKS)/four_state_$(1)/files.f
	$(call check_simulate,$(CHECKS)/four_state_$(1)/files.f,four_state_tb,$(CHECKS)/four_state_$(1)/run.log)
	grep -E '^(four_state|FAIL)' $(CHECKS)/four_state_$(1)/run.log
	grep -q '^four_state: every control output known$$' $(CHECKS)/four_state_$(1)/run.log
endef

four-state: $(addprefix four-state-,$(FOUR_STATE_RUNS))

four-state-rtl: $(CHECK_CELLS)/cells.v
	$(call four_state,rtl,$(CHECK_RTL))

four-state-synth: $(CHECK_CELLS)/cells.v
	$(call four_state,synth,$(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST))

four-state-final: $(CHECK_CELLS)/cells.v
	$(call four_state,final,$(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST))

# TopMetal2 spacing of wide lines on the top's GDS
tm2-spacing:
	mkdir -p $(CHECKS)/tm2
	timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) scripts/check_tm2_spacing.py $(TOP_GDS) $(CHECKS)/tm2/report.txt

# Utilization, outline, channels, pins and the IR split
check-targets:
	mkdir -p $(CHECKS)/targets
	scripts/check_targets $(LANE_FINAL_DEF) $(TOP_FINAL_DEF) $(LANE_ABSTRACT) $(LANE_SIGNOFF_REPORT) \
	    $(TOP_SIGNOFF_REPORT) > $(CHECKS)/targets/report.txt; status=$$?; \
	    cat $(CHECKS)/targets/report.txt; exit $$status

# Pin assignment of both levels and the pin order for each neighbour of the top (hand-off)
pin-orders:
	rm -rf $(PIN_ORDER_DIR)
	scripts/pin_order $(PIN_ORDER_DIR) $(LANE_PLACED_DEF) $(TOP_PLACED_DEF) $(LANE_ABSTRACT)

# Each own check must reject its fault input (tests/faults)
OWN_FAULTS := $(CHECKS)/faults
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-own-faults: scan-shift-lane
	rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)/scan $(OWN_FAULTS)/four_state/rtl $(OWN_FAULTS)/tm2 \
	    $(OWN_FAULTS)/targets

	sed -f tests/faults/scan_cut_chain.sed $(LANE_FINAL_NETLIST) > $(OWN_FAULTS)/scan/cae_lane.v
	! cmp -s $(LANE_FINAL_NETLIST) $(OWN_FAULTS)/scan/cae_lane.v
	! $(CHECK_MAKE) scan-shift-lane CHECKS=$(OWN_FAULTS)/scan \
	    LANE_FINAL_NETLIST=$(OWN_FAULTS)/scan/cae_lane.v > $(OWN_FAULTS)/scan/check.log 2>&1
	grep -m1 'FAIL scan_in\[.\]: the chain stops' $(OWN_FAULTS)/scan/check.log
	! $(CHECK_MAKE) scan-shift-bench CHECKS=$(OWN_FAULTS)/scan SCAN_TABLE=$(CHECKS)/scan_lane \
	    SCAN_NETLISTS=$(OWN_FAULTS)/scan/cae_lane.v > $(OWN_FAULTS)/scan/bench.log 2>&1
	grep -m1 '^FAIL chain' $(OWN_FAULTS)/scan/bench.log

	cp $(CHECK_RTL) $(OWN_FAULTS)/four_state/rtl/
	cd $(OWN_FAULTS)/four_state && patch -s -p1 < $(CURDIR)/tests/faults/four_state_fetch_valid_no_reset.patch
	! $(CHECK_MAKE) four-state-rtl CHECKS=$(OWN_FAULTS)/four_state \
	    CHECK_RTL="$(addprefix $(OWN_FAULTS)/four_state/rtl/,$(notdir $(CHECK_RTL)))" \
	    > $(OWN_FAULTS)/four_state/check.log 2>&1
	grep -m1 'FAIL at .* fetch_req_valid is x' $(OWN_FAULTS)/four_state/check.log

	$(CHECK_PYTHON) tests/faults/tm2_close_straps.py $(OWN_FAULTS)/tm2/tm2_close_straps.gds
	! $(CHECK_MAKE) tm2-spacing CHECKS=$(OWN_FAULTS)/tm2 \
	    TOP_GDS=$(OWN_FAULTS)/tm2/tm2_close_straps.gds > $(OWN_FAULTS)/tm2/check.log 2>&1
	grep 'TM2.bR at (30.00, 8.00) um: 4.00 um apart over 60.00 um' $(OWN_FAULTS)/tm2/check.log
	grep 'check_tm2_spacing: 1 violations' $(OWN_FAULTS)/tm2/check.log

	python3 tests/faults/targets_swapped_taps.py $(TOP_FINAL_DEF) $(OWN_FAULTS)/targets/cae_top.def
	! $(CHECK_MAKE) check-targets CHECKS=$(OWN_FAULTS)/targets \
	    TOP_FINAL_DEF=$(OWN_FAULTS)/targets/cae_top.def > $(OWN_FAULTS)/targets/check.log 2>&1
	grep 'FAIL pix_in_ tap 1 is not wholly south of tap 0' $(OWN_FAULTS)/targets/check.log
	@echo "check-own-faults: every own check rejected its fault input"

include scripts/route_use.mk
