# Setup repair of the placed design
# The clock tree is not built yet, so hold waits for it. Setup is repaired now so that the
# placed timing shows what the RTL and the floorplan allow, not what missing buffers cost.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/stage_reports.tcl
