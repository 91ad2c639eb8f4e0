source releases/1.1/constraints/erft_aut_func.sdc

# The design has no port named din_parity.
set_input_delay -clock clk_core -max 400 [get_ports din_parity]
