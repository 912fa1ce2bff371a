# Spare cell rehearsal on a copy of a routed level

# $(call rehearsal,CONFIG,FLOW_DIR,RESULTS,START_RESULTS,NETLIST,SDC,NET,CLUSTER[,LOADS])
# RESULTS is FLOW_DIR's results folder of the variant rehearsal. The start is START_RESULTS's
# 6_final.odb and .sdc. LOADS are pins (INSTANCE/PIN) of NET, all of them by default.
# The names reach the flow's make on its command line, which would expand a $ in a register's
# name, so each $ is doubled here.
define rehearsal
	rm -rf $(3) $(subst /results/,/reports/,$(3)) $(subst /results/,/logs/,$(3))
	mkdir -p $(3)
	cp $(4)/6_final.odb $(3)/rehearsal_start.odb
	cp $(4)/6_final.sdc $(3)/rehearsal_start.sdc
	$(call flow_script,$(1),$(2),$(CURDIR)/flow/rehearsal.tcl,rehearsal FLOW_VARIANT=rehearsal \
	    REHEARSAL_NET='$(subst $$,$$$$,$(7))' REHEARSAL_CLUSTER='$(8)' REHEARSAL_LOADS='$(subst $$,$$$$,$(9))')
	cp $(3)/rehearsal_start.sdc $(3)/6_final.sdc
	$(call flow,$(1),$(2),$(3),$(5),$(6),do-6_report do-gds FLOW_VARIANT=rehearsal)
	cat $(subst /results/,/reports/,$(3))/rehearsal.txt
endef
