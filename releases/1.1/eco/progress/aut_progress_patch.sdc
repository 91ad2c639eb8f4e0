create_clock -name clk_core -period 943 [get_ports clk_core]
