# deliberate test input: the shift constraints that follow the period file
create_clock -name clk -period 10000 [get_ports clk]
