# Program calls of the testbench's fault runs and the mutants' proofs (tests/verify.mk): Poppy's
# Verilator front end builds the testbench, gatesyn writes references and netlists of the proof
# copies, and eqcheck compares them.

VERIFY_SIM_EXE   := poppy
VERIFY_SYNTH_EXE := gatesyn
VERIFY_EQUIV_EXE := eqcheck
VERIFY_THREADS   ?= 8
PROOF_WALL_S     ?= 300

SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PROOF_LIBS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call bench_build,OUT_DIR,SOURCES[,INCLUDE_DIR])
# The testbench with the options of the sign-off's own build; OUT_DIR/obj/bench runs it.
# INCLUDE_DIR holds the testbench's runs, tb unless given (the ECO's copy for release 1.1).
define bench_build
	rm -rf $(1)/obj && mkdir -p $(1)
	$(VERIFY_SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -j $(VERIFY_THREADS) --Mdir $(1)/obj \
	    --top-module cae_top_tb -o bench -I$(or $(3),tb) $(2) > $(1)/build.log 2>&1 \
	    || { grep -v '^%Warning' $(1)/build.log | tail -20; echo "testbench build failed, see $(1)/build.log"; exit 1; }
endef

# $(call proof_reference,TOP,OUT_FILE,SOURCES)
define proof_reference
	mkdir -p $(dir $(2))
	$(VERIFY_SYNTH_EXE) ref --top $(1) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) -o $(2) \
	    --findings $(2).findings $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call proof_netlist,TOP,OUT_FILE,SOURCES)
# Flat and for area, registers in their own polarity.
define proof_netlist
	mkdir -p $(dir $(2))
	$(VERIFY_SYNTH_EXE) --top $(1) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity --threads $(VERIFY_THREADS) \
	    -o $(2) $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call proof_compare,DIR,TOP,MODE,CLOCKS,RESETS,EXPECT)
# DIR/in holds golden.v (a reference) and netlist.v. The reset is held for the specification's
# 200 ns (23 core cycles), scan and test mode are off. EXPECT is 0 for a proof that must pass and
# 1 for a bad input that must be found different; any other end (no answer, time-out, refusal)
# fails the target.
define proof_compare
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/netlist.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(PROOF_LIBS),'$(lib)'))]" \
	    "mode: $(3)" \
	    "reset: {$(subst @, ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(5),$(reset):@0)))}" \
	    "reset_cycles: 23" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "control_rule: off" \
	    "report_json: 'report.json'" \
	    "threads: $(VERIFY_THREADS)" \
	    "budget_wall_s: $(PROOF_WALL_S)" > $(1)/job.yaml
	cd -P $(1) && { $(VERIFY_EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	    grep -h 'Verdict' equivalence.log | sed 's/^.*\] //' | cut -c1-240; \
	    python3 -c "import json; why = json.load(open('report.json')).get('why'); why and print(why)" 2>/dev/null; \
	    if [ $$status -ne $(6) ]; then echo "$(1): exit $$status, wanted $(6)"; exit 1; fi; }
endef

comma := ,
