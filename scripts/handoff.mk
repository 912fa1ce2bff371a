# Hand-off views of one release, gathered into its own folder with a manifest

# Release
# Release 1.6, the ECOs on release 1.5's lane and top, is gathered unless HANDOFF_RELEASE names
# another. Releases 1.3 and 1.4 have a lane and a top of their own, and
# every session that reads the top's constraints runs at their period. Release 1.4 adds the spare
# list, and release 1.5 marks the spares that its ECO used and lists the mask layers it changed,
# as release 1.6 does for its lane.
# Release 1.1 is release 1.0's routed top with the ECO on it and release 1.2 the patched RTL laid
# out again, both on release 1.0's lane. Each release writes its views in a work folder of its own.
HANDOFF_RELEASE ?= 1.6

# Release 1.0's lane, constraints and core period, unless the release sets its own
HANDOFF_LANE_RESULTS   := $(LANE_RESULTS)
HANDOFF_LANE_CONFIG    := $(LANE_CONFIG)
HANDOFF_LANE_VIEWS     := $(LANE_VIEWS)
HANDOFF_LANE_SPEF      := $(LANE_SPEF)
HANDOFF_LANE_FUNC_SDC  := constraints/cae_lane.func.sdc
HANDOFF_LANE_FUNC_NOTE :=
HANDOFF_LANE_TARGETS   := lane
HANDOFF_LANE_GDS_WRITER = the flow's finish stage (make $(HANDOFF_LANE_TARGETS)-final)
HANDOFF_TOP_CONFIG     := $(TOP_CONFIG)
HANDOFF_PERIOD         :=
HANDOFF_BUDGET_CHECKS  :=
HANDOFF_SPARES         :=
HANDOFF_SPARE_EDITS    :=
HANDOFF_LANE_SPARE_EDITS :=
HANDOFF_MASKS          :=
HANDOFF_LANE_MASKS     :=

ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF                := $(BUILD)/handoff-1.0
HANDOFF_TOP_RESULTS    := $(TOP_RESULTS)
HANDOFF_TOP_VARIANT    := base
HANDOFF_TOP_RUN        := the routed top
HANDOFF_TOP_GDS_WRITER := the flow's finish stage (make top-final)
HANDOFF_TOP_PIN_SOURCE := the top's 6_final.def
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF                := $(BUILD)/handoff-1.1
HANDOFF_TOP_RESULTS    := $(ECO_RESULTS)
HANDOFF_TOP_VARIANT    := eco
HANDOFF_TOP_RUN        := the ECO'd top
HANDOFF_TOP_GDS_WRITER := the flow's report and GDS stages on the ECO'd top (make eco-final)
HANDOFF_TOP_PIN_SOURCE := the ECO's 6_final.def (every pin kept from release 1.0)
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF                := $(BUILD)/handoff-1.2
HANDOFF_TOP_RESULTS    := $(R12_RESULTS)
HANDOFF_TOP_VARIANT    := base
HANDOFF_TOP_RUN        := release 1.2's routed top
HANDOFF_TOP_GDS_WRITER := the flow's finish stage of release 1.2 (make r12-final)
HANDOFF_TOP_PIN_SOURCE := release 1.2's 6_final.def (every pin placed as in release 1.0)
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF                := $(BUILD)/handoff-1.3
HANDOFF_TOP_RESULTS    := $(R13_RESULTS)
HANDOFF_TOP_VARIANT    := base
HANDOFF_TOP_CONFIG     := $(R13_TOP_CONFIG)
HANDOFF_TOP_RUN        := release 1.3's routed top
HANDOFF_TOP_GDS_WRITER := the flow's finish stage of release 1.3 (make r13-final)
HANDOFF_TOP_PIN_SOURCE := release 1.3's 6_final.def (every pin placed as in release 1.0)
HANDOFF_LANE_RESULTS   := $(R13_LANE_RESULTS)
HANDOFF_LANE_CONFIG    := $(R13_LANE_CONFIG)
HANDOFF_LANE_VIEWS     := $(R13_LANE_VIEWS)
HANDOFF_LANE_SPEF      := $(R13_LANE_SPEF)
HANDOFF_LANE_FUNC_SDC  := $(R13_LANE_SDC)
HANDOFF_LANE_FUNC_NOTE := , each minimum budget given by corner taken at this corner (CORNERS)
HANDOFF_LANE_TARGETS   := r13-lane
HANDOFF_PERIOD         := $(R13_PERIOD)
HANDOFF_BUDGET_CHECKS  := yes
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF                := $(BUILD)/handoff-1.4
HANDOFF_TOP_RESULTS    := $(R14_RESULTS)
HANDOFF_TOP_VARIANT    := base
HANDOFF_TOP_CONFIG     := $(R14_TOP_CONFIG)
HANDOFF_TOP_RUN        := release 1.4's routed top
HANDOFF_TOP_GDS_WRITER := the flow's finish stage of release 1.4 (make r14-final)
HANDOFF_TOP_PIN_SOURCE := release 1.4's 6_final.def (every pin placed as in release 1.0)
HANDOFF_LANE_RESULTS   := $(R14_LANE_RESULTS)
HANDOFF_LANE_CONFIG    := $(R14_LANE_CONFIG)
HANDOFF_LANE_VIEWS     := $(R14_LANE_VIEWS)
HANDOFF_LANE_SPEF      := $(R14_LANE_SPEF)
HANDOFF_LANE_FUNC_SDC  := $(R14_LANE_SDC)
HANDOFF_LANE_FUNC_NOTE := , each minimum budget given by corner taken at this corner (CORNERS)
HANDOFF_LANE_TARGETS   := r14-lane
HANDOFF_PERIOD         := $(R13_PERIOD)
HANDOFF_BUDGET_CHECKS  := yes
HANDOFF_SPARES         := yes
else ifeq ($(HANDOFF_RELEASE),1.5)
HANDOFF                := $(BUILD)/handoff-1.5
HANDOFF_TOP_RESULTS    := $(R15_RESULTS)
HANDOFF_TOP_VARIANT    := eco
HANDOFF_TOP_CONFIG     := $(R14_TOP_CONFIG)
HANDOFF_TOP_RUN        := release 1.5's top, the ECO on release 1.4's routed top
HANDOFF_TOP_GDS_WRITER := the flow's report and GDS stages on the ECO'd top (make r15-final)
HANDOFF_TOP_PIN_SOURCE := release 1.5's 6_final.def (every pin kept from release 1.4)
HANDOFF_LANE_RESULTS   := $(R14_LANE_RESULTS)
HANDOFF_LANE_CONFIG    := $(R14_LANE_CONFIG)
HANDOFF_LANE_VIEWS     := $(R14_LANE_VIEWS)
HANDOFF_LANE_SPEF      := $(R14_LANE_SPEF)
HANDOFF_LANE_FUNC_SDC  := $(R14_LANE_SDC)
HANDOFF_LANE_FUNC_NOTE := , each minimum budget given by corner taken at this corner (CORNERS)
HANDOFF_LANE_TARGETS   := r14-lane
HANDOFF_PERIOD         := $(R13_PERIOD)
HANDOFF_BUDGET_CHECKS  := yes
HANDOFF_SPARES         := yes
HANDOFF_SPARE_EDITS    := flow/cae_top/eco_r15_edits.tcl
HANDOFF_MASKS          := yes
else ifeq ($(HANDOFF_RELEASE),1.6)
HANDOFF                := $(BUILD)/handoff
HANDOFF_TOP_RESULTS    := $(R16_RESULTS)
HANDOFF_TOP_VARIANT    := eco
HANDOFF_TOP_CONFIG     := $(R16_TOP_CONFIG)
HANDOFF_TOP_RUN        := release 1.6's top, the ECO on release 1.5's routed top
HANDOFF_TOP_GDS_WRITER := the flow's report and GDS stages on the ECO'd top (make r16-final)
HANDOFF_TOP_PIN_SOURCE := release 1.6's 6_final.def (every pin kept from release 1.5)
HANDOFF_LANE_RESULTS   := $(R16_LANE_RESULTS)
HANDOFF_LANE_CONFIG    := $(R14_LANE_CONFIG)
HANDOFF_LANE_VIEWS     := $(R16_LANE_VIEWS)
HANDOFF_LANE_SPEF      := $(R16_LANE_SPEF)
HANDOFF_LANE_FUNC_SDC  := $(R14_LANE_SDC)
HANDOFF_LANE_FUNC_NOTE := , each minimum budget given by corner taken at this corner (CORNERS)
HANDOFF_LANE_TARGETS   := r16-lane
HANDOFF_LANE_GDS_WRITER = the flow's report and GDS stages on the ECO'd lane (make r16-lane-final)
HANDOFF_PERIOD         := $(R13_PERIOD)
HANDOFF_BUDGET_CHECKS  := yes
HANDOFF_SPARES         := yes
HANDOFF_SPARE_EDITS    := flow/cae_top/eco_r15_edits.tcl
HANDOFF_LANE_SPARE_EDITS := flow/cae_lane/eco_r16_edits.tcl
HANDOFF_LANE_MASKS     := yes
else
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6, not $(HANDOFF_RELEASE))
endif

# Core period of the top's constraints
# The layout sessions take it from the top's configuration. The bare timer sessions that read
# constraints/cae_top.*.sdc get it in their environment.
HANDOFF_PERIOD_ENV  := $(if $(HANDOFF_PERIOD),CORE_PERIOD=$(HANDOFF_PERIOD) )
HANDOFF_PERIOD_NOTE := $(if $(HANDOFF_PERIOD), at CORE_PERIOD=$(HANDOFF_PERIOD))

HANDOFF_WORK   := $(CURDIR)/$(BUILD)/handoff-work-$(HANDOFF_RELEASE)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TOP    := $(HANDOFF_WORK)/cae_top
HANDOFF_LANE   := $(HANDOFF_WORK)/cae_lane
HANDOFF_TOP_SPEF := $(foreach corner,slow typ fast,$(HANDOFF_TOP_RESULTS)/cae_top_$(corner).spef)

.PHONY: handoff handoff-views check-handoff-fault

# Views that the layout rules write into the levels' results
ROUTED_VIEWS := $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE_SPEF) \
                $(HANDOFF_LANE_RESULTS)/cae_lane_timing.v \
                $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_RESULTS)/cae_top_timing.v

# make handoff builds the routed levels through their rules first. A checkout younger than the
# results it sits beside would rebuild them: HANDOFF_ROUTED=keep takes them as they are, by -o on
# each (make passes no -o to its own recursive calls, so every call below repeats them).
HANDOFF_KEEP := $(if $(filter keep,$(HANDOFF_ROUTED)),$(foreach view,$(ROUTED_VIEWS),-o $(view)))

handoff:
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) handoff-views

# Cell and SRAM Liberty of each corner, for the bare timer
HANDOFF_LIBS_slow := $(SLOW_LIBS)
HANDOFF_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                     $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Whole block as one macro: its abstract and a timing view for each corner, one session a corner
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/views/cae_top.lef $(foreach corner,slow typ fast,$(HANDOFF_TOP)/views/cae_top_$(corner).lib)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_VIEWS) flow/write_block_views.tcl
	rm -f $(HANDOFF_TOP_VIEWS) && mkdir -p $(HANDOFF_TOP)
	$(call flow_script,$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP),$(CURDIR)/flow/write_block_views.tcl,views_slow CORNERS=slow FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) ROUTED_DIR=$(HANDOFF_TOP_RESULTS) VIEW_DIR=$(HANDOFF_TOP)/views)
	$(call flow_script,$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP),$(CURDIR)/flow/write_block_views.tcl,views_typ CORNERS=typ FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) ROUTED_DIR=$(HANDOFF_TOP_RESULTS) VIEW_DIR=$(HANDOFF_TOP)/views)
	$(call flow_script,$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP),$(CURDIR)/flow/write_block_views.tcl,views_fast CORNERS=fast FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) ROUTED_DIR=$(HANDOFF_TOP_RESULTS) VIEW_DIR=$(HANDOFF_TOP)/views)
	test -s $(HANDOFF_TOP)/views/cae_top.lef
	for corner in slow typ fast; do test -s $(HANDOFF_TOP)/views/cae_top_$$corner.lib || exit 1; done

# Netlists of both levels as routed, without and with supply pins
HANDOFF_NETLISTS := $(foreach level,cae_top cae_lane,$(HANDOFF_WORK)/netlist/$(level).v $(HANDOFF_WORK)/netlist/$(level)_pg.v)

$(HANDOFF_WORK)/netlist/cae_top.v $(HANDOFF_WORK)/netlist/cae_top_pg.v &: $(HANDOFF_TOP_RESULTS)/6_final.gds flow/write_block_netlists.tcl
	mkdir -p $(HANDOFF_TOP)
	$(call flow_script,$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP),$(CURDIR)/flow/write_block_netlists.tcl,netlists FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) \
	    ROUTED_DIR=$(HANDOFF_TOP_RESULTS) VIEW_DIR=$(HANDOFF_WORK)/netlist)
	test -s $(HANDOFF_WORK)/netlist/cae_top.v && test -s $(HANDOFF_WORK)/netlist/cae_top_pg.v

$(HANDOFF_WORK)/netlist/cae_lane.v $(HANDOFF_WORK)/netlist/cae_lane_pg.v &: $(HANDOFF_LANE_RESULTS)/6_final.gds flow/write_block_netlists.tcl
	mkdir -p $(HANDOFF_LANE)
	$(call flow_script,$(HANDOFF_LANE_CONFIG),$(HANDOFF_LANE),$(CURDIR)/flow/write_block_netlists.tcl,netlists ROUTED_DIR=$(HANDOFF_LANE_RESULTS) VIEW_DIR=$(HANDOFF_WORK)/netlist)
	test -s $(HANDOFF_WORK)/netlist/cae_lane.v && test -s $(HANDOFF_WORK)/netlist/cae_lane_pg.v

# Plain SDC of each level, mode and corner, then read alone by a bare timer on the routed netlist
# $(call handoff_sdc,LEVEL,CONFIG,RESULTS,MODE,CORNER,NETLISTS,FLOW_VARIANT,SOURCE_SDC)
define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1).$(4).$(5).sdc: $(8) $(3)/6_final.gds $(3)/$(1)_$(5).spef $(6) \
        flow/write_plain_sdc.tcl scripts/handoff_check_sdc.tcl
	mkdir -p $(HANDOFF_WORK)/$(1) $(HANDOFF_WORK)/sdc
	$$(call flow_script,$(2),$(HANDOFF_WORK)/$(1),$(CURDIR)/flow/write_plain_sdc.tcl,sdc_$(4)_$(5) CORNERS=$(5) FLOW_VARIANT=$(7) ROUTED_DIR=$(3) PLAIN_SDC_SOURCE=$(8) PLAIN_SDC=$$@)
	grep -h '^plain_sdc:' $(HANDOFF_WORK)/$(1)/sdc_$(4)_$(5).log > $$@.note
	CHECK_SDC=$$@ CHECK_TOP=$(1) CHECK_NETLISTS="$(6)" CHECK_LIBERTY="$(HANDOFF_LIBS_$(5))" \
	    sta -no_splash -exit scripts/handoff_check_sdc.tcl > $$@.check 2>&1 || true
	grep '^sdc_check:' $$@.check >> $$@.note || true
	grep -q '^sdc_check: $(1).$(4).$(5).sdc read on $(1) with no warning or error$$$$' $$@.check \
	    || { cat $$@.check; rm -f $$@; exit 1; }
endef

# The lane's functional constraints are the release's own, the others are shared
handoff_sdc_source = $(if $(filter cae_lane.func,$(1).$(2)),$(HANDOFF_LANE_FUNC_SDC),constraints/$(1).$(2).sdc)

HANDOFF_LANE_NETLIST := $(HANDOFF_WORK)/netlist/cae_lane.v
HANDOFF_TOP_NETLISTS := $(HANDOFF_WORK)/netlist/cae_top.v $(HANDOFF_LANE_NETLIST)
HANDOFF_SDCS :=
$(foreach mode,func shift,$(foreach corner,slow fast, \
    $(eval $(call handoff_sdc,cae_lane,$(HANDOFF_LANE_CONFIG),$(HANDOFF_LANE_RESULTS),$(mode),$(corner),$(HANDOFF_LANE_NETLIST),base,$(call handoff_sdc_source,cae_lane,$(mode)))) \
    $(eval $(call handoff_sdc,cae_top,$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP_RESULTS),$(mode),$(corner),$(HANDOFF_TOP_NETLISTS),$(HANDOFF_TOP_VARIANT),$(call handoff_sdc_source,cae_top,$(mode)))) \
    $(eval HANDOFF_SDCS += $(foreach level,cae_top cae_lane,$(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).sdc))))

# Flat timing at each corner, with the worst paths into and out of each lane
HANDOFF_FLAT := $(HANDOFF_WORK)/flat
HANDOFF_FLAT_REPORTS := $(foreach corner,slow fast,$(foreach report,setup_$(corner).rpt hold_$(corner).rpt \
                lanes_$(corner).rpt summary_$(corner).txt,$(HANDOFF_FLAT)/$(report)))

$(HANDOFF_FLAT)/setup_%.rpt $(HANDOFF_FLAT)/hold_%.rpt $(HANDOFF_FLAT)/lanes_%.rpt $(HANDOFF_FLAT)/summary_%.txt: \
        $(HANDOFF_LANE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_RESULTS)/cae_lane_timing.v $(HANDOFF_TOP_RESULTS)/cae_top_timing.v \
        scripts/handoff_flat_timing.tcl scripts/flat_load.tcl constraints/cae_top.func.sdc
	mkdir -p $(HANDOFF_FLAT)
	$(HANDOFF_PERIOD_ENV)FLAT_CORNER=$* FLAT_OUT=$(HANDOFF_FLAT) FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(HANDOFF_LANE_RESULTS) \
	    TOP_RESULTS=$(HANDOFF_TOP_RESULTS) sta -no_splash -exit scripts/handoff_flat_timing.tcl > $(HANDOFF_FLAT)/$*.log 2>&1; \
	    status=$$?; grep '^FLAT' $(HANDOFF_FLAT)/$*.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^FLAT $* setup' $(HANDOFF_FLAT)/$*.log; then exit 1; fi

# Lane port budgets
# Releases 1.0 to 1.2 give the top's side of each lane port group at the slow corner, as make
# lane-budgets measures it but on the release's top. Release 1.3 holds its lane's own budgets to
# that side in all four lanes, and the top's port registers to flat timing's mean, at both corners.
HANDOFF_BUDGETS := $(HANDOFF_WORK)/budgets

ifeq ($(HANDOFF_BUDGET_CHECKS),)
HANDOFF_BUDGET_FILES := $(HANDOFF_BUDGETS)/lane_budgets.txt
HANDOFF_BUDGET_NOTES :=
HANDOFF_BUDGET_VIEWS  = $(call handoff_view,budgets/lane_budgets.txt,$(HANDOFF_BUDGETS)/lane_budgets.txt,the top's side of each lane port group from the mean clock arrival (ns),scripts/lane_budgets.tcl in flat timing of $(HANDOFF_TOP_RUN) at the slow corner)

$(HANDOFF_BUDGETS)/lane_budgets.txt: $(HANDOFF_LANE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_RESULTS)/cae_lane_timing.v \
        $(HANDOFF_TOP_RESULTS)/cae_top_timing.v scripts/lane_budgets.tcl scripts/flat_load.tcl constraints/cae_top.func.sdc
	mkdir -p $(HANDOFF_BUDGETS)
	FLAT_CORNER=slow FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(HANDOFF_LANE_RESULTS) TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	    sta -no_splash -exit scripts/lane_budgets.tcl > $(HANDOFF_BUDGETS)/lane_budgets.log 2>&1 \
	    || { grep -E '^(BUDGET|FLAT)' $(HANDOFF_BUDGETS)/lane_budgets.log; exit 1; }
	grep -A13 '^ports' $(HANDOFF_BUDGETS)/lane_budgets.log > $@ || { rm -f $@; exit 1; }
	cat $@
else
HANDOFF_BUDGET_FILES := $(HANDOFF_BUDGETS)/lane_budgets.txt $(HANDOFF_BUDGETS)/flat_window.txt
HANDOFF_BUDGET_NOTES := $(HANDOFF_BUDGETS)/checks.note
HANDOFF_BUDGET_VIEWS  = \
    $(call handoff_view,budgets/lane_budgets.txt,$(HANDOFF_BUDGETS)/lane_budgets.txt,the lane's port budgets against the top's side of every lane port in all four lanes at the slow and fast corners: each lane's mean clock arrival$(comma) every miss$(comma) the worst lane of each port group and side (ns) and the verdict,scripts/check_lane_budgets.tcl with $(HANDOFF_LANE_FUNC_SDC) in flat timing of $(HANDOFF_TOP_RUN) and lane$(HANDOFF_PERIOD_NOTE)$(comma) one session a corner) \
    $(call handoff_view,budgets/flat_window.txt,$(HANDOFF_BUDGETS)/flat_window.txt,the top's port registers against flat timing's mean clock arrival at the slow and fast corners: each clock's mean and window$(comma) the earliest and latest port register$(comma) every miss and the verdict,scripts/check_flat_window.tcl in flat timing of $(HANDOFF_TOP_RUN) and lane$(HANDOFF_PERIOD_NOTE)$(comma) one session a corner)

# A check that misses is recorded with its misses and its verdict. One whose log does not end on
# its verdict, or whose exit status disagrees with it, did not run to the end and fails here.
$(HANDOFF_BUDGET_FILES) $(HANDOFF_BUDGET_NOTES) &: $(HANDOFF_LANE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_RESULTS)/cae_lane_timing.v \
        $(HANDOFF_TOP_RESULTS)/cae_top_timing.v $(HANDOFF_LANE_FUNC_SDC) scripts/check_lane_budgets.tcl \
        scripts/check_flat_window.tcl scripts/flat_load.tcl constraints/cae_top.func.sdc
	rm -rf $(HANDOFF_BUDGETS) && mkdir -p $(HANDOFF_BUDGETS)
	for corner in slow fast; do \
	    for check in lane_budgets flat_window; do \
	        log=$(HANDOFF_BUDGETS)/$${check}_$$corner.log; \
	        $(HANDOFF_PERIOD_ENV)FLAT_CORNER=$$corner FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(HANDOFF_LANE_RESULTS) \
	        TOP_RESULTS=$(HANDOFF_TOP_RESULTS) BUDGET_SDC=$(HANDOFF_LANE_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	        sta -no_splash -exit scripts/check_$$check.tcl > $$log 2>&1; \
	        status=$$?; verdict=$$(tail -n 1 $$log); \
	        if ! echo "$$status $$verdict" | grep -Eq '^(0 (BUDGET|WINDOW) PASS|1 (BUDGET|WINDOW) FAIL) '$$corner'$$'; then \
	            tail -20 $$log; echo "handoff: $$log ends without its verdict (exit $$status)"; exit 1; \
	        fi; \
	        echo "check_$$check: $$verdict" >> $(HANDOFF_BUDGETS)/checks.note; \
	    done; \
	    grep -Eq '^group +dir +bits' $(HANDOFF_BUDGETS)/lane_budgets_$$corner.log \
	        || { echo "handoff: no budget table in $(HANDOFF_BUDGETS)/lane_budgets_$$corner.log"; exit 1; }; \
	    awk '/^BUDGET /{print; next} /^group +dir +bits/{print ""; table=1} table && /^$$/{print ""; table=0} table' \
	        $(HANDOFF_BUDGETS)/lane_budgets_$$corner.log >> $(HANDOFF_BUDGETS)/lane_budgets.txt; \
	    grep '^WINDOW ' $(HANDOFF_BUDGETS)/flat_window_$$corner.log >> $(HANDOFF_BUDGETS)/flat_window.txt; \
	    if [ $$corner = slow ]; then echo >> $(HANDOFF_BUDGETS)/lane_budgets.txt; echo >> $(HANDOFF_BUDGETS)/flat_window.txt; fi; \
	done
	cat $(HANDOFF_BUDGETS)/checks.note
endif

# Pin assignment and neighbour pin orders from the routed DEFs
HANDOFF_PIN_FILES := cae_lane_pins.csv cae_top_pins.csv cae_top_west_sensor_front_end.order cae_top_east_detector.order \
                     cae_top_north_frame_memory_controller.order cae_top_south_ring_and_test.order

$(addprefix $(HANDOFF_WORK)/pins/,$(HANDOFF_PIN_FILES)) &: $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_TOP_RESULTS)/6_final.gds \
        $(HANDOFF_LANE_VIEWS) scripts/pin_order scripts/pin_order.tcl
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) pin-orders PIN_ORDER_DIR=$(HANDOFF_WORK)/pins LANE_PLACED_DEF=$(HANDOFF_LANE_RESULTS)/6_final.def \
	    TOP_PLACED_DEF=$(HANDOFF_TOP_RESULTS)/6_final.def LANE_ABSTRACT=$(HANDOFF_LANE_RESULTS)/cae_lane.lef

# One top cell in each GDS, with the lanes and SRAMs placed in it
HANDOFF_GDS_CHECK := $(HANDOFF_WORK)/gds_check.txt

$(HANDOFF_GDS_CHECK): $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_LANE_RESULTS)/6_final.gds scripts/handoff_gds.py | $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_TOP_RESULTS)/6_final.gds cae_top cae_lane=4 \
	    RM_IHPSG13_1P_512x32_c2_bm_bist=8 RM_IHPSG13_1P_256x32_c2_bm_bist=8 > $@.top || { cat $@.top; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_LANE_RESULTS)/6_final.gds cae_lane \
	    RM_IHPSG13_1P_512x32_c2_bm_bist=2 RM_IHPSG13_1P_256x32_c2_bm_bist=2 > $@.lane || { cat $@.lane; exit 1; }
	cat $@.top $@.lane > $@

# Spare cells of both levels from release 1.4 on, the top's used ones marked after an ECO, and
# the mask layers that release 1.5's ECO changed
HANDOFF_SPARE_DIR   := $(HANDOFF_WORK)/spares
HANDOFF_SPARE_FILES := $(if $(HANDOFF_SPARES),$(HANDOFF_SPARE_DIR)/spares_lane.csv $(HANDOFF_SPARE_DIR)/spares_top.csv)
HANDOFF_SPARE_USED  := $(if $(HANDOFF_SPARE_EDITS),$(comma) and whether release 1.5's ECO used it)
HANDOFF_LANE_SPARE_USED := $(if $(HANDOFF_LANE_SPARE_EDITS),$(comma) and whether release 1.6's ECO used it)

$(HANDOFF_SPARE_DIR)/spares_lane.csv $(HANDOFF_SPARE_DIR)/spares_top.csv &: $(HANDOFF_LANE_RESULTS)/6_final.gds \
        $(HANDOFF_TOP_RESULTS)/6_final.gds scripts/check_spares.py $(HANDOFF_SPARE_EDITS) $(HANDOFF_LANE_SPARE_EDITS)
	$(call spare_check,$(HANDOFF_SPARE_DIR),lane,$(HANDOFF_LANE_RESULTS)/6_final.def,24,$(if $(HANDOFF_LANE_SPARE_EDITS),--eco-edits $(HANDOFF_LANE_SPARE_EDITS)))
	$(call spare_check,$(HANDOFF_SPARE_DIR),top,$(HANDOFF_TOP_RESULTS)/6_final.def,37,$(if $(HANDOFF_SPARE_EDITS),--eco-edits $(HANDOFF_SPARE_EDITS)))

HANDOFF_SPARE_VIEWS = $(if $(HANDOFF_SPARES), \
    $(call handoff_view,spares/cae_lane_spares.csv,$(HANDOFF_SPARE_DIR)/spares_lane.csv,every spare cell of the lane: instance$(comma) cell$(comma) level$(comma) x and y of its origin (um) and cluster$(HANDOFF_LANE_SPARE_USED),scripts/check_spares.py on the lane's 6_final.def) \
    $(call handoff_view,spares/cae_top_spares.csv,$(HANDOFF_SPARE_DIR)/spares_top.csv,every spare cell of the top: instance$(comma) cell$(comma) level$(comma) x and y of its origin (um) and cluster$(HANDOFF_SPARE_USED),scripts/check_spares.py on the top's 6_final.def))

HANDOFF_MASK_FILES := $(if $(HANDOFF_MASKS),$(R15)/masks/changed_layers.txt)

$(R15)/masks/changed_layers.txt: $(R14_RESULTS)/6_final.gds $(R15_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory r15-masks

HANDOFF_MASK_VIEWS = $(if $(HANDOFF_MASKS), \
    $(call handoff_view,masks/cae_top_changed_layers.txt,$(R15)/masks/changed_layers.txt,the GDS layers whose shapes differ between release 1.4's and release 1.5's top$(comma) lanes included,scripts/compare_gds_layers.py (make r15-masks))) \
    $(if $(HANDOFF_LANE_MASKS), \
    $(call handoff_view,masks/cae_lane_changed_layers.txt,$(R16)/masks/changed_layers_lane.txt,the GDS layers whose shapes differ between release 1.4's and release 1.6's lane,scripts/compare_gds_layers.py (make r16-masks)))

HANDOFF_MASK_FILES += $(if $(HANDOFF_LANE_MASKS),$(R16)/masks/changed_layers_lane.txt)

$(R16)/masks/changed_layers_lane.txt: $(R14_LANE_RESULTS)/6_final.gds $(R16_LANE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory r16-masks

# View list: file in the release's folder | source | what it holds | what wrote it
define handoff_newline


endef
handoff_view = $(1) | $(2) | $(3) | $(4)$(handoff_newline)
handoff_corner = $(if $(filter typ,$(1)),typical,$(1))

HANDOFF_VIEWS := \
    $(call handoff_view,gds/cae_top.gds,$(HANDOFF_TOP_RESULTS)/6_final.gds,the top with its four lanes and their SRAMs merged under one top cell,$(HANDOFF_TOP_GDS_WRITER)) \
    $(call handoff_view,gds/cae_lane.gds,$(HANDOFF_LANE_RESULTS)/6_final.gds,the lane with its four SRAMs merged,$(HANDOFF_LANE_GDS_WRITER)) \
    $(call handoff_view,lef/cae_top.lef,$(HANDOFF_TOP)/views/cae_top.lef,abstract of the whole block: signal pins and TopMetal2 supply pins with every used layer blocked,flow/write_block_views.tcl in the layout program from $(HANDOFF_TOP_RUN)) \
    $(call handoff_view,lef/cae_lane.lef,$(HANDOFF_LANE_RESULTS)/cae_lane.lef,abstract of the lane: signal pins and TopMetal1 supply pins with every used layer blocked,flow/write_views.tcl (make $(HANDOFF_LANE_TARGETS)-views)) \
    $(foreach corner,slow typ fast, \
        $(call handoff_view,lib/cae_top_$(corner).lib,$(HANDOFF_TOP)/views/cae_top_$(corner).lib,the whole block as one macro at the $(call handoff_corner,$(corner)) corner,flow/write_block_views.tcl in a layout session with only this corner loaded and the top's $(corner) SPEF) \
        $(call handoff_view,lib/cae_lane_$(corner).lib,$(HANDOFF_LANE_RESULTS)/cae_lane_$(corner).lib,the lane as one macro at the $(call handoff_corner,$(corner)) corner,flow/write_views.tcl in a layout session with only this corner loaded (make $(HANDOFF_LANE_TARGETS)-views))) \
    $(foreach level,cae_top cae_lane, \
        $(call handoff_view,netlist/$(level).v,$(HANDOFF_WORK)/netlist/$(level).v,$(level) as routed without supply pins (fill left out and antenna diodes kept),flow/write_block_netlists.tcl from 6_final.odb) \
        $(call handoff_view,netlist/$(level)_pg.v,$(HANDOFF_WORK)/netlist/$(level)_pg.v,$(level) as routed with VDD and VSS on every cell and lane,flow/write_block_netlists.tcl from 6_final.odb)) \
    $(foreach level,cae_top cae_lane,$(foreach corner,slow fast, \
        $(call handoff_view,spef/$(level)_$(corner).spef,$(if $(filter cae_top,$(level)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_LANE_RESULTS))/$(level)_$(corner).spef,parasitics of $(level) at the $(corner) corner$(if $(filter cae_top,$(level)), (the top's own nets: the lane's file applies under each lane instance)),flow/write_spef.tcl (one nominal extraction with the wire capacitance scaled by 1.12 at slow and 0.88 at fast)))) \
    $(foreach level,cae_top cae_lane,$(foreach mode,func shift,$(foreach corner,slow fast, \
        $(call handoff_view,sdc/$(level).$(mode).$(corner).sdc,$(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).sdc,$(call handoff_sdc_source,$(level),$(mode))$(if $(filter cae_top,$(level)),$(HANDOFF_PERIOD_NOTE)) with plain port delays for the $(corner) corner$(if $(filter cae_lane.func,$(level).$(mode)),$(HANDOFF_LANE_FUNC_NOTE)),flow/write_plain_sdc.tcl: the helper evaluated on the routed $(level) with its $(corner) SPEF in a layout session with one corner loaded and the clock arrival at its reference register added into each port delay (late for -max and early for -min))))) \
    $(HANDOFF_BUDGET_VIEWS) \
    $(HANDOFF_SPARE_VIEWS) \
    $(HANDOFF_MASK_VIEWS) \
    $(foreach corner,slow fast, \
        $(call handoff_view,timing/flat_summary_$(corner).txt,$(HANDOFF_FLAT)/summary_$(corner).txt,worst setup and hold slack of the block and into and out of each lane at the $(corner) corner,scripts/handoff_flat_timing.tcl in sta on both routed netlists and their $(corner) SPEF$(HANDOFF_PERIOD_NOTE)) \
        $(call handoff_view,timing/flat_setup_$(corner).rpt,$(HANDOFF_FLAT)/setup_$(corner).rpt,ten worst setup paths of each path group at the $(corner) corner,scripts/handoff_flat_timing.tcl) \
        $(call handoff_view,timing/flat_hold_$(corner).rpt,$(HANDOFF_FLAT)/hold_$(corner).rpt,ten worst hold paths of each path group at the $(corner) corner,scripts/handoff_flat_timing.tcl) \
        $(call handoff_view,timing/flat_lanes_$(corner).rpt,$(HANDOFF_FLAT)/lanes_$(corner).rpt,three worst setup and hold paths of each path group into and out of each lane at the $(corner) corner,scripts/handoff_flat_timing.tcl)) \
    $(call handoff_view,pins/cae_lane_pins.csv,$(HANDOFF_WORK)/pins/cae_lane_pins.csv,every signal pin of the lane with its direction$(comma) edge$(comma) layer and centre,make pin-orders (scripts/pin_order.tcl) on the lane's 6_final.def) \
    $(call handoff_view,pins/cae_top_pins.csv,$(HANDOFF_WORK)/pins/cae_top_pins.csv,every signal pin of the block with its direction$(comma) edge$(comma) layer and centre,make pin-orders (scripts/pin_order.tcl) on $(HANDOFF_TOP_PIN_SOURCE)) \
    $(call handoff_view,pins/cae_top_west_sensor_front_end.order,$(HANDOFF_WORK)/pins/cae_top_west_sensor_front_end.order,pin order on the west edge for the sensor front end (north to south),make pin-orders) \
    $(call handoff_view,pins/cae_top_east_detector.order,$(HANDOFF_WORK)/pins/cae_top_east_detector.order,pin order on the east edge for the detector (north to south),make pin-orders) \
    $(call handoff_view,pins/cae_top_north_frame_memory_controller.order,$(HANDOFF_WORK)/pins/cae_top_north_frame_memory_controller.order,pin order on the north edge for the frame-memory controller (west to east),make pin-orders) \
    $(call handoff_view,pins/cae_top_south_ring_and_test.order,$(HANDOFF_WORK)/pins/cae_top_south_ring_and_test.order,pin order on the south edge for the register ring and test (west to east),make pin-orders)

HANDOFF_SOURCES := $(ROUTED_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_FLAT_REPORTS) \
                   $(HANDOFF_BUDGET_FILES) $(HANDOFF_SPARE_FILES) $(HANDOFF_MASK_FILES) $(addprefix $(HANDOFF_WORK)/pins/,$(HANDOFF_PIN_FILES)) $(HANDOFF_GDS_CHECK)
HANDOFF_NOTES := $(strip $(HANDOFF_GDS_CHECK) $(addsuffix .note,$(HANDOFF_SDCS)) $(HANDOFF_BUDGET_NOTES))

# Gathering
$(HANDOFF_WORK):
	mkdir -p $@

# make expands a recipe before it runs it, so under make -n the folder may not exist yet
handoff-views: $(HANDOFF_SOURCES) scripts/handoff_gather | $(HANDOFF_WORK)
	$(if $(wildcard $(HANDOFF_WORK)),$(file >$(HANDOFF_WORK)/views.txt,$(HANDOFF_VIEWS)))
	scripts/handoff_gather $(HANDOFF_RELEASE) $(HANDOFF_WORK)/views.txt $(HANDOFF) $(HANDOFF_NOTES)

# The gathering must fail, naming the view, when one view is missing: here the whole block's
# abstract, taken out of a copy of the block's views
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

check-handoff-fault: handoff
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	cp -r $(HANDOFF_TOP)/views $(HANDOFF_FAULT)/views
	rm $(HANDOFF_FAULT)/views/cae_top.lef
	sed 's|$(HANDOFF_TOP)/views/|$(HANDOFF_FAULT)/views/|' $(HANDOFF_WORK)/views.txt > $(HANDOFF_FAULT)/views.txt
	! cmp -s $(HANDOFF_WORK)/views.txt $(HANDOFF_FAULT)/views.txt
	! scripts/handoff_gather $(HANDOFF_RELEASE) $(HANDOFF_FAULT)/views.txt $(HANDOFF_FAULT)/handoff $(HANDOFF_NOTES) \
	    > $(HANDOFF_FAULT)/gather.log 2>&1
	cat $(HANDOFF_FAULT)/gather.log
	grep -q '^handoff: view lef/cae_top.lef is missing: no file $(HANDOFF_FAULT)/views/cae_top.lef$$' $(HANDOFF_FAULT)/gather.log
	test ! -e $(HANDOFF_FAULT)/handoff
	@echo "check-handoff-fault: the gathering failed on the missing abstract, as it must"
