# Spare cells of a routed level and their fault input

SPARE_PYTHON       ?= $(or $(PYTHON_EXE),python3)
SPARE_TIMEOUT      ?= 600
SPARE_MIN_SHARE    ?= 2.0
SPARE_MAX_DISTANCE ?= 300

# $(call spare_check_run,DEF,LEVEL,CLUSTERS,LOG,EXTRA_OPTIONS)
spare_check_run = timeout $(SPARE_TIMEOUT) $(SPARE_PYTHON) scripts/check_spares.py $(1) --level $(2) \
    --clusters $(3) --min-share $(SPARE_MIN_SHARE) --max-distance $(SPARE_MAX_DISTANCE) $(5) > $(4) 2>&1

# $(call spare_check,OUT_DIR,LEVEL,DEF,CLUSTERS[,EXTRA_OPTIONS])
# The log keeps every miss; the console gets the summary and the first 20 misses.
define spare_check
	mkdir -p $(1)
	status=0; \
	$(call spare_check_run,$(3),$(2),$(4),$(1)/spares_$(2).log,--list $(1)/spares_$(2).csv $(5)) || status=1; \
	grep -E '^SPARES [a-z]+:' $(1)/spares_$(2).log; \
	grep -m 20 '^SPARES FAIL [a-z]* ' $(1)/spares_$(2).log; \
	tail -n 1 $(1)/spares_$(2).log; \
	tail -n 1 $(1)/spares_$(2).log | grep -qx 'SPARES PASS $(2)' || status=1; \
	exit $$status
endef

# $(call spare_fault,OUT_DIR,LEVEL,DEF,CLUSTERS,CLUSTER_TO_DROP,EXPECTED_LINE_REGEX)
# The regex is an extended one for grep -E. Write a comma in it as $(comma) and a dollar as $$,
# and leave out single quotes. The check must exit with 1 and end on its FAIL line: a crash, a
# time-out or a bad argument exits otherwise and fails the call.
define spare_fault
	mkdir -p $(1)
	$(SPARE_PYTHON) scripts/drop_spare_cluster.py --cluster $(5) $(3) $(1)/spares_$(2)_no_$(5).def
	log=$(1)/spares_$(2)_no_$(5).log; status=0; \
	$(call spare_check_run,$(1)/spares_$(2)_no_$(5).def,$(2),$(4),$$log,) || status=$$?; \
	test $$status -eq 1 || { echo "spare check exited with $$status, see $$log"; exit 1; }; \
	tail -n 1 $$log | grep -qx 'SPARES FAIL $(2)' || { echo "$$log does not end on SPARES FAIL $(2)"; exit 1; }; \
	grep -m 1 -E -- '$(6)' $$log || { echo "no line of $$log matches the expected miss"; exit 1; }
endef
