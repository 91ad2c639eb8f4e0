source releases/1.1/constraints/erft_aut_func.sdc

# Without its output delay, dout_valid ends its register paths unconstrained.
unset_output_delay -clock clk_core [get_ports dout_valid]
