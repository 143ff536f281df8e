# Loop filter pair

create_clock -name clk -period 6.667 [get_ports clk]
