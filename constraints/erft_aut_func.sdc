# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_cfg -period 1666 -waveform {0 833} [get_ports clk_cfg]

# The divider outside the block makes clk_cfg reach its pin 0 to 30 ps after
# clk_core. Both clocks stay synchronous and are timed together.
set_clock_latency -source -early 0 [get_clocks clk_cfg]
set_clock_latency -source -late 30 [get_clocks clk_cfg]

# MODE
# Functional operation holds both scan controls low, so the scan muxes, the
# clock gate test enables and the reset bypass are not timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/erft_aut_common.sdc
