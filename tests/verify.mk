# Testbench fault runs and proofs of the mutants that no testbench run can catch

include tools/verify.mk

BENCH_FAULTS ?= $(BUILD)/bench_faults
PROOFS       ?= $(BUILD)/mutant_proofs

.PHONY: bench-fault-cut-beat prove-mutants prove-hop-bit24 prove-held-valid prove-swath-end \
        prove-resume-die prove-held-run-load prove-next-record-load prove-issue-after-error \
        check-proof-fault check-decoder-proof-fault check-pair-faults

# Testbench fault inputs
BENCH_SRAM_MODELS := $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                     RM_IHPSG13_1P_core_behavioral_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
BENCH_RTL_FILES    = $(notdir $(sort $(LANE_RTL) $(TOP_RTL)))

# $(call rtl_copy,DIR,PATCHES)
define rtl_copy
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp rtl/*.v $(1)/rtl/
	for patch in $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
endef

# The beat cut short by a core reset: the bench must fail on the check of that beat, and first.
# The bench's own exit status is 0 either way, so only its last line and errors are read.
bench-fault-cut-beat:
	$(call rtl_copy,$(BENCH_FAULTS)/cut_beat,tests/faults/bench_cut_beat_dropped.patch)
	$(call bench_build,$(BENCH_FAULTS)/cut_beat,tb/scan/clock_gate_cells.v $(BENCH_SRAM_MODELS) \
	    $(addprefix $(BENCH_FAULTS)/cut_beat/rtl/,$(BENCH_RTL_FILES)) tb/cae_top_tb.sv)
	timeout 120 $(BENCH_FAULTS)/cut_beat/obj/bench +test=core_reset +period_ns=8.47 \
	    > $(BENCH_FAULTS)/cut_beat/run.log 2>&1 || true
	grep -m1 '^ERROR' $(BENCH_FAULTS)/cut_beat/run.log | grep 'cut by the core reset, differ'
	grep '^BENCH FAIL' $(BENCH_FAULTS)/cut_beat/run.log

check-own-faults: bench-fault-cut-beat bench-fault-mask

# Release 1.1's lane mask with lane 3 left ungated: the errors run must fail, and first on the
# W1C with every lane masked. The testbench of release 1.1 also exits non-zero when it fails.
.PHONY: bench-fault-mask
bench-fault-mask: eco-sources
	rm -rf $(BENCH_FAULTS)/mask && mkdir -p $(BENCH_FAULTS)/mask
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(BENCH_FAULTS)/mask/
	patch -s -d $(BENCH_FAULTS)/mask -p4 < tests/faults/eco_mask_ignored.patch
	$(call bench_build,$(BENCH_FAULTS)/mask,tb/scan/clock_gate_cells.v $(BENCH_SRAM_MODELS) \
	    $(addprefix $(BENCH_FAULTS)/mask/rtl/,$(BENCH_RTL_FILES)) $(BENCH_FAULTS)/mask/tb/cae_top_tb.sv,$(BENCH_FAULTS)/mask/tb)
	timeout 120 $(BENCH_FAULTS)/mask/obj/bench +test=errors +period_ns=8.47 > $(BENCH_FAULTS)/mask/run.log 2>&1; \
	    test $$? -ne 0 || { echo "the errors run passed with the mask fault"; exit 1; }
	grep -m1 '^ERROR' $(BENCH_FAULTS)/mask/run.log | grep 'W1C with every lane masked'
	grep '^BENCH FAIL' $(BENCH_FAULTS)/mask/run.log

# Mutant proofs
# Each proof compares the mutant's netlist with the original RTL, and then that netlist with the
# mutant's own RTL, so that synthesis is shown to have kept the mutant. ENV_PATCHES go into both
# copies. A lane is proved behind the top's core reset synchronizer, as it is placed.
LANE_PROOF_FILES = tests/mutants/lane_in_top.v $(addprefix $(1)/rtl/,cae_reset_sync.v $(notdir $(LANE_RTL)))
TOP_PROOF_FILES  = $(addprefix $(1)/rtl/,$(notdir $(sort $(TOP_RTL) $(LANE_RTL))))

# $(call prove_mutant,NAME,LEVEL,ENV_PATCHES,MUTANT_PATCHES,MODE,EXPECT)
define prove_mutant
	$(call rtl_copy,$(PROOFS)/$(1)/original,$(3))
	$(call rtl_copy,$(PROOFS)/$(1)/mutant,$(3) $(4))
	$(call proof_reference,$($(2)_PROOF_TOP),$(PROOFS)/$(1)/claim/in/golden.v,$(call $(2)_PROOF_FILES,$(PROOFS)/$(1)/original))
	$(call proof_netlist,$($(2)_PROOF_TOP),$(PROOFS)/$(1)/claim/in/netlist.v,$(call $(2)_PROOF_FILES,$(PROOFS)/$(1)/mutant))
	$(call proof_compare,$(PROOFS)/$(1)/claim,$($(2)_PROOF_TOP),$(5),$($(2)_PROOF_CLOCKS),$($(2)_PROOF_RESETS),$(6))
	$(call proof_reference,$($(2)_PROOF_TOP),$(PROOFS)/$(1)/netlist/in/golden.v,$(call $(2)_PROOF_FILES,$(PROOFS)/$(1)/mutant))
	cp $(PROOFS)/$(1)/claim/in/netlist.v $(PROOFS)/$(1)/netlist/in/netlist.v
	$(call proof_compare,$(PROOFS)/$(1)/netlist,$($(2)_PROOF_TOP),$(5),$($(2)_PROOF_CLOCKS),$($(2)_PROOF_RESETS),0)
endef

LANE_PROOF_TOP    := lane_in_top
LANE_PROOF_CLOCKS := clk
LANE_PROOF_RESETS := rst_n
TOP_PROOF_TOP     := cae_top
TOP_PROOF_CLOCKS  := clk ring_clk
TOP_PROOF_RESETS  := rst_n ring_rst_n

prove-mutants: prove-hop-bit24 prove-held-valid prove-swath-end prove-resume-die prove-held-run-load \
               prove-next-record-load prove-issue-after-error check-proof-fault check-pair-faults

# Bit 24 of the spine's hop register stuck at 1 reaches only bit 24 of lane 0's SRAM words, and
# the lane never uses that bit as read back. The first proof cuts the bit from the SRAMs' inputs
# and finds the mutant changes nothing else; the second finds the lane's ports and SRAM inputs
# unchanged when every SRAM reads the bit as 0. The kit's SRAM model keeps each bit of a word
# apart, so together they show the mutant is invisible at the ports.
prove-hop-bit24:
	$(call prove_mutant,hop_bit24_spine,TOP,tests/mutants/sram_bit24_unwritten.patch,tests/mutants/hop0_bit24_stuck1.patch,replace,0)
	$(call prove_mutant,hop_bit24_read,LANE,,tests/mutants/sram_bit24_unread.patch,reset,0)

prove-held-valid:
	$(call prove_mutant,held_valid,LANE,,tests/mutants/held_valid_no_reset.patch,reset,0)

prove-swath-end:
	$(call prove_mutant,swath_end,LANE,,tests/mutants/swath_end_no_reset.patch,reset,0)

# The proof must find a visible mutant different: the same register stuck at 1
check-proof-fault:
	$(call prove_mutant,swath_end_stuck,LANE,,tests/mutants/swath_end_stuck1.patch,reset,1)
	grep -q 'pix_out_swath_end' $(PROOFS)/swath_end_stuck/claim/report.json

# The decoder's resume_die stuck at 0 is invisible only because the active run-code bank holds
# still for a whole swath, so every die starts with the codes of the first one. The equivalence
# checker takes the SRAMs as boxes with free outputs, so it can't use that and reports a
# difference. This proof runs by k-induction on the decoder, its mutant and a model of both
# banks (tests/mutants/decoder_pair.sv). A result other than PASS fails the target.
DECODER_PROOF_DEPTH ?= 8
DECODER_PROOF_WALL_S ?= 900

# $(call unit_proof,NAME,UNIT,MUTANT_PATCH,MODE,PAIR,CLOCK,TOP,DEFINES,MORE_RTL)
# The unit rtl/UNIT.v and its mutant side by side in tests/mutants/PAIR.sv, clocked by the module
# TOP in tests/mutants/CLOCK.v. DEFINES are -D options of the reader, and MORE_RTL the other
# units that the pair instantiates.
define unit_proof
	rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1)
	cp rtl/$(2).v $(PROOFS)/$(1)/mutant_unit.v
	sed 's#^\(---\|+++\) [ab]/rtl/$(2).v#\1 mutant_unit.v#' $(3) | patch -s -d $(PROOFS)/$(1) -p0
	sed -i 's/^module $(2) /module $(2)_mutant /' $(PROOFS)/$(1)/mutant_unit.v
	grep -q '^module $(2)_mutant ' $(PROOFS)/$(1)/mutant_unit.v
	printf '%s\n' "[options]" "mode $(4)" "depth $(DECODER_PROOF_DEPTH)" "multiclock on" \
	    "timeout $(DECODER_PROOF_WALL_S)" "" "[engines]" "smtbmc yices" "" "[script]" \
	    "read_slang $(8) --top $(5) $(2).v mutant_unit.v $(notdir $(9)) cae_clock_gate.v clock_gate_cells.v $(5).sv" \
	    "read_verilog -formal -DDECODER_PAIR=$(5) $(6).v" "prep -top $(7)" "" "[files]" \
	    $(abspath rtl/$(2).v $(PROOFS)/$(1)/mutant_unit.v $(9) rtl/cae_clock_gate.v \
	    tb/scan/clock_gate_cells.v tests/mutants/$(5).sv tests/mutants/$(6).v) \
	    > $(PROOFS)/$(1)/unit.sby
	cd $(PROOFS)/$(1) && { sby -f unit.sby > sby.log 2>&1; status=$$?; \
	    grep -E 'summary: (engine|  failed)|DONE' sby.log; exit $$status; }
endef

# $(call decoder_proof,NAME,MUTANT_PATCH,MODE[,PAIR[,DEFINES]])
# PAIR is the module in tests/mutants/PAIR.sv that puts the two decoders side by side with the
# proof's assertions, decoder_pair unless given.
decoder_proof = $(call unit_proof,$(1),cae_run_decoder,$(2),$(3),$(or $(4),decoder_pair),decoder_clock,decoder_proof,$(5))

prove-resume-die:
	$(call decoder_proof,resume_die,tests/mutants/resume_die_stuck0.patch,prove)

# A read issued in the cycle of a code error, whose code the mutant then decodes, with nothing
# pushed before the next restart or stop. The equivalence checker compares the run-code bank's
# pins and found the mutant different at its read enable, so this proof also runs on a decoder
# pair with a model of the banks.
prove-issue-after-error:
	$(call decoder_proof,issue_after_error,tests/mutants/issue_after_code_error.patch,prove,decoder_issue_pair)

# The decoder's held run loaded in every cycle, not only from a good run. It is pushed only while
# the held flag is set, so only after such a load. The equivalence checker found no relation
# between the registers within 300 s.
prove-held-run-load:
	$(call decoder_proof,held_run_load,tests/mutants/held_run_load_always.patch,prove,decoder_held_pair)

# The join's next record loaded in every cycle, not only when a record arrives. The slot is
# read only once its record has arrived, and until the next take the bank's read register still
# holds it. This proof runs on the join and its mutant behind one expander
# (tests/mutants/join_pair.sv), since the equivalence checker found no relation between the
# registers within 300 s.
prove-next-record-load:
	$(call unit_proof,next_record_load,cae_threshold_join,tests/mutants/next_record_load_always.patch,prove,join_pair,join_clock,join_proof,,rtl/cae_expander.v)

# Each pair, with its claim alone, must find a trace from the reset on a visible fault near its
# mutant: a decoder that keeps reading after a code error, one that loads the held run only when
# no run is held, and a join that loads the next record a cycle before it arrives. The traces
# need about 20 steps of the solver.
# $(call pair_fault,NAME,UNIT,FAULT_PATCH,PAIR,CLOCK,TOP[,MORE_RTL])
define pair_fault
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pair-trace TRACE_NAME=$(1) \
	    TRACE_UNIT=$(2) TRACE_PATCH=$(3) TRACE_PAIR=$(4) TRACE_CLOCK=$(5) TRACE_TOP=$(6) \
	    TRACE_RTL=$(7) > $(PROOFS)/$(1).log 2>&1
	grep -E 'summary|DONE' $(PROOFS)/$(1).log
	grep -E 'failed assertion .*claim_' $(PROOFS)/$(1).log
	grep -E 'DONE \(FAIL' $(PROOFS)/$(1).log
endef

.PHONY: pair-trace
check-pair-faults:
	mkdir -p $(PROOFS)
	$(call pair_fault,issue_ignores_error,cae_run_decoder,tests/mutants/issue_ignores_error.patch,decoder_issue_pair,decoder_clock,decoder_proof)
	$(call pair_fault,held_run_load_skipped,cae_run_decoder,tests/mutants/held_run_load_skipped.patch,decoder_held_pair,decoder_clock,decoder_proof)
	$(call pair_fault,next_record_load_early,cae_threshold_join,tests/mutants/next_record_load_early.patch,join_pair,join_clock,join_proof,rtl/cae_expander.v)

pair-trace: DECODER_PROOF_DEPTH = 30
pair-trace:
	$(call unit_proof,$(TRACE_NAME),$(TRACE_UNIT),$(TRACE_PATCH),bmc,$(TRACE_PAIR),$(TRACE_CLOCK),$(TRACE_TOP),-D CLAIM_ONLY,$(TRACE_RTL))

# The proof must not pass on a visible mutant: resume_die stuck at 1. It takes several minutes,
# so it stays out of CI.
check-decoder-proof-fault:
	mkdir -p $(PROOFS)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) prove-resume-die-stuck1 \
	    > $(PROOFS)/resume_die_stuck1.log 2>&1
	cat $(PROOFS)/resume_die_stuck1.log | grep -E 'summary|DONE'
	grep -E 'DONE \((FAIL|UNKNOWN)' $(PROOFS)/resume_die_stuck1.log

.PHONY: prove-resume-die-stuck1
prove-resume-die-stuck1:
	$(call decoder_proof,resume_die_stuck1,tests/mutants/resume_die_stuck1.patch,prove)
