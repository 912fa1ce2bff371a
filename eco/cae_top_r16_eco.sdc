# Core clock of the ECO's logic, for its synthesis alone
create_clock -name clk -period 7.14 [get_ports clk]
