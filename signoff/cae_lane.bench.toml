# Testbench entries of the lane partition: coverage exclusions, kept modules and extra benches
