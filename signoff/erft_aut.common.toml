# clk_cfg is divided by two from clk_core's source outside the block, so the two keep a fixed
# phase and are timed together.
related_clocks = [["clk_cfg", "clk_core"]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in after synthesis"

# Drivers and loads are the SDC's.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# AXI4-Lite address bits 1:0 select no register, and only byte 0 of a write
# holds register bits, so these inputs reach nothing.
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]", "axil_wdata[3]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "address bits 1:0, byte strobes 3:1 and write data 31:3 carry no register bit"

# AXI4-Lite answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the unit answers only OKAY and SLVERR, whose bit 0 is 0"

# Each reset asserts asynchronously and is released through aut_reset_sync's two stages. In
# shift, scan_mode bypasses those stages, so the entries hold for func alone.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.first_stage", "u_rst_core.second_stage"]
modes = ["func"]
reason = "rst_core_n asserts asynchronously and is released through u_rst_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.first_stage", "u_rst_cfg.second_stage"]
modes = ["func"]
reason = "rst_cfg_n asserts asynchronously and is released through u_rst_cfg"
