# Global-route use per layer in the top's strips and channels, from the router's guides

# Release 1.2's target: every west and east layer under 90% of the capacity left after the
# router's adjustment. Releases 1.0 and 1.1 came before it, so ROUTE_USE_LIMIT= gives their
# figures without the check.
ROUTE_USE_LIMIT ?= 90
LANE_LEF        ?= $(LANE_ABSTRACT)
ROUTE_GUIDE     ?= $(TOP_RESULTS)/route.guide
ROUTE_USE_DIR   ?= $(CHECKS)/route_use

.PHONY: strip-route-use strip-route-use-fault

strip-route-use:
	mkdir -p $(ROUTE_USE_DIR)
	scripts/strip_route_use $(if $(ROUTE_USE_LIMIT),--limit $(ROUTE_USE_LIMIT)) \
	    --guide $(ROUTE_GUIDE) --def $(TOP_FINAL_DEF) $(TOP_RESULTS) $(LANE_LEF) \
	    > $(ROUTE_USE_DIR)/report.txt 2>&1; status=$$?; cat $(ROUTE_USE_DIR)/report.txt; exit $$status

# The west strip overfilled on Metal3 must fail there
ROUTE_USE_FAULT := $(CHECKS)/route_use_fault

strip-route-use-fault:
	rm -rf $(ROUTE_USE_FAULT) && mkdir -p $(ROUTE_USE_FAULT)
	$(CHECK_PYTHON) tests/faults/route_use_west_overfill.py $(ROUTE_GUIDE) $(ROUTE_USE_FAULT)/route.guide
	! $(CHECK_MAKE) strip-route-use ROUTE_USE_LIMIT=90 ROUTE_USE_DIR=$(ROUTE_USE_FAULT) \
	    ROUTE_GUIDE=$(ROUTE_USE_FAULT)/route.guide > $(ROUTE_USE_FAULT)/check.log 2>&1
	grep '^FAIL west Metal3 adjusted use [0-9.]*% is not under the limit of 90%$$' \
	    $(ROUTE_USE_FAULT)/check.log
	grep '^ROUTE_USE_WORST west Metal3 .* not under the limit of 90%$$' $(ROUTE_USE_FAULT)/check.log

check-own-faults: strip-route-use-fault
