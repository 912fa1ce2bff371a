# Ring clock of the ECO's logic, for its synthesis alone
create_clock -name ring_clk -period 25 [get_ports ring_clk]
