# Mask layers that release 1.5 changes on release 1.4's top, and the check's fault input

# Release 1.5 is a metal-only ECO, so no layer below Metal1 (Cont included) may change.
# scripts/compare_gds_layers.py runs with $(PYTHON_EXE) (its klayout module). It compares the two
# top GDS files cell by cell, lanes included, names each changed layer by the kit's sg13g2.lyp and
# exits 1 when a front-end layer changed and 2 when it cannot run. Include after scripts/r15.mk.
MASKS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASKS_TIMEOUT ?= 900
R15_MASKS     := $(BUILD)/r15/masks

# $(call masks_compare,A_GDS,B_GDS,REPORT,A_LABEL,B_LABEL)
masks_compare = timeout $(MASKS_TIMEOUT) $(MASKS_PYTHON) scripts/compare_gds_layers.py \
    --label-a $(4) --label-b $(5) --out $(3) $(1) $(2)

.PHONY: r15-masks r15-masks-fault

# Phony, and the report of a run that does not pass is moved to changed_layers.failed.txt, so
# that the hand-off's rule on changed_layers.txt never finds a failed report up to date
r15-masks: $(R14_RESULTS)/6_final.gds $(R15_RESULTS)/6_final.gds
	mkdir -p $(R15_MASKS)
	rm -f $(R15_MASKS)/changed_layers.txt $(R15_MASKS)/changed_layers.failed.txt
	$(call masks_compare,$(R14_RESULTS)/6_final.gds,$(R15_RESULTS)/6_final.gds,$(R15_MASKS)/changed_layers.txt,r14,r15) \
	    || { status=$$?; mv -f $(R15_MASKS)/changed_layers.txt $(R15_MASKS)/changed_layers.failed.txt 2>/dev/null; \
	         echo "layer comparison exited with $$status, see $(R15_MASKS)/changed_layers.failed.txt"; exit 1; }

# Release 1.4's top with one sg13g2_inv_1 of the top cell moved a site east
# (tests/faults/gds_move_one_cell.py) must fail on exactly the inverter's front-end layers. A crash,
# a time-out or an error exits otherwise than 1 and fails the target.
R15_MASKS_FAULT := $(R15_MASKS)/fault

r15-masks-fault: | $(R14_RESULTS)/6_final.gds
	rm -rf $(R15_MASKS_FAULT) && mkdir -p $(R15_MASKS_FAULT)
	$(MASKS_PYTHON) tests/faults/gds_move_one_cell.py $(R14_RESULTS)/6_final.gds $(R15_MASKS_FAULT)/one_cell_moved.gds
	log=$(R15_MASKS_FAULT)/changed_layers.txt; status=0; \
	$(call masks_compare,$(R14_RESULTS)/6_final.gds,$(R15_MASKS_FAULT)/one_cell_moved.gds,$$log,r14,fault) \
	    > /dev/null 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "layer comparison exited with $$status, see $$log"; exit 1; }; \
	tail -n 1 $$log | grep -x 'VERDICT FAIL: layers below Metal1 changed: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0' \
	    || { echo "$$log does not end on the inverter's front-end layers"; exit 1; }
