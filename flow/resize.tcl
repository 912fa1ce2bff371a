# Buffer trees on ports held by case analysis
# test_mode is constant in every mode, so repair passes over it, yet it reaches every clock gate
# and its fanout must still meet the library's limit.
repair_design -case_ports
