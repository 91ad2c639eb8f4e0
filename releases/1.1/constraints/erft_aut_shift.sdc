# CLOCKS
# The tester drives both clock pins at 100 MHz in phase.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# MODE
# Scan shift holds both scan controls high, so the chains shift and the reset
# ports bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source releases/1.1/constraints/erft_aut_common.sdc
