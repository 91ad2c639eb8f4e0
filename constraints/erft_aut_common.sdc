# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# command
set inputs [get_ports -filter "direction == input" cmd_*]
set outputs [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core_outside -max 442 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 442 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# data in
set inputs [get_ports -filter "direction == input" din_*]
set outputs [get_ports -filter "direction == output" din_*]
set_input_delay {*}$core_outside -max 354 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 354 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# data out
set inputs [get_ports -filter "direction == input" dout_*]
set outputs [get_ports -filter "direction == output" dout_*]
set_input_delay {*}$core_outside -max 376 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 376 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# AXI4-Lite
set inputs [get_ports -filter "direction == input" axil_*]
set outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_outside -max 751 $inputs
set_input_delay {*}$cfg_outside -min 0 $inputs
set_output_delay {*}$cfg_outside -max 751 $outputs
set_output_delay {*}$cfg_outside -min 0 $outputs

# scan
# The scan ports carry data only in shift. They keep the data ports' budget
# against clk_core in every mode, whichever clock their chain runs on.
set_input_delay {*}$core_outside -max 354 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 354 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets assert asynchronously at the clears of the reset synchronizers
# and, through those, at the port readys and valids. Each is bounded by one
# period of its own domain's clock, and its hold is cut, since assertion keeps
# no relation to a clock edge.
# OpenSTA leaves the clear-to-output arcs of flops untimed by default, which
# would leave the way on to the ports unbounded, so those arcs are turned on.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency [get_property [get_clocks clk_core] period] -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency [get_property [get_clocks clk_cfg] period] -from [get_ports rst_cfg_n]
# The rst_cfg_n assertion reaches the enable synchronizer's first stage
# through the clear of the cfg reset synchronizer and the AND with
# CTRL.enable. One clk_core period on that path makes the first stage take the
# low enable on the first or second clk_core edge after the assertion, so no
# descriptor starts later than the third.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk_core] period] -from [get_ports rst_cfg_n] \
  -to [get_pins u_enable_sync.first_stage*/D]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
