# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows: Metal1 rails under TopMetal1 straps, and TopMetal2 straps over everything, which
# are the top's supply pins at the west and east edges. The straps are 4.8 um wide, under the
# 5 um from which TopMetal2 needs the wider spacing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins meet the TopMetal2 straps by TopVia2
define_pdn_grid -name lanes -macro -cells {cae_lane} -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
