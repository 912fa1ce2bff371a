# After global routing and every repair: slew repaired to 80% of its limits on the global routes'
# parasitics, and the lanes' busiest outputs buffered, then antennas. A few long nets of the ring
# node's logic were under the limit on the placement's estimate and came out of extraction up to
# 8% over it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
source [file dirname [info script]]/lane_outputs.tcl
detailed_placement
global_route -end_incremental
source [file dirname [info script]]/../antenna_repair.tcl
