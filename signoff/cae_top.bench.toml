# Testbench entries of the top level: coverage exclusions, kept modules and extra benches
