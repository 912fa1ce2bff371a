# Programs of the flow: gatesyn synthesizes, laypnr runs every layout stage of the
# OpenROAD-flow-scripts make flow, eqcheck proves netlists against the RTL.

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
THREADS   := 8

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES)
# The netlist is written flat, with registers under their RTL names; OUT_DIR/stages guides
# the equivalence proof.
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	$(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(foreach box,$(5),-blackbox $(box)) \
	    > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	grep -E '^(Warning|Error)' $(2)/synth.log || true
endef

# The stock make flow on the layout program. The netlist and SDC of our own synthesis are
# copied in as the flow's synthesis results, and -o keeps make from running its own.
# $(call flow,DESIGN_CONFIG,WORK_HOME,RESULTS_DIR,NETLIST,SDC,TARGETS)
define flow
	mkdir -p $(3)
	cp $(4) $(3)/1_2_yosys.v
	cp $(5) $(3)/1_2_yosys.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(1) WORK_HOME=$(2) PROJECT_DIR=$(CURDIR) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	    -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc $(6) > $(2)/$(firstword $(6)).log 2>&1 \
	    || { grep -E "ERROR|Error" $(2)/$(firstword $(6)).log | head; tail -20 $(2)/$(firstword $(6)).log; exit 1; }
	grep -hE '^\[(WARNING|ERROR)|FLW-09' $(2)/$(firstword $(6)).log | sort | uniq -c || true
endef

# A script of our own in the flow's setting, on a saved stage
# $(call flow_script,DESIGN_CONFIG,WORK_HOME,SCRIPT,LOG_NAME [VARIABLE=VALUE..])
define flow_script
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(1) WORK_HOME=$(2) PROJECT_DIR=$(CURDIR) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) run \
	    > $(2)/$(firstword $(4)).log 2>&1
	grep -hE '^\[(WARNING|ERROR)' $(2)/$(firstword $(4)).log | sort | uniq -c || true
	! grep -qE '^\[ERROR|^Error' $(2)/$(firstword $(4)).log
endef

# Equivalence of a layout netlist with the RTL, scan held off. eqcheck refuses paths through
# links and inputs in its working folder, so it runs in the real folder with inputs below it.
# An x of the reference (the findings file lists each, such as a read past the end of an array)
# may take any value in the netlist, and the proof starts from the reset on rst_n.
# $(call equivalence,TOP,OUT_DIR,NETLIST,SOURCES,STAGES,LIBERTY)
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out \
	    -o $(2)/in/reference.v --findings $(2)/in/reference.findings $(4) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(3) > $(2)/in/netlist.v
	cp -r $(5) $(2)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(6),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 2" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "report_json: 'report.json'" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(2)/job.yaml
	cd -P $(2) && { $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	    tail -15 equivalence.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi; }
endef

comma := ,
