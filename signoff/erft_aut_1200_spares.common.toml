# The seven-metal stack that flow/platform/setup_platform.py builds from the kit.
[platform]
lef = ["build/erft_aut_1200_spares/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/erft_aut_1200_spares/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/erft_aut_1200_spares/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/erft_aut_1200_spares/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/erft_aut_1200_spares/platform/asap7/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = "build/erft_aut_1200_spares/platform/asap7/lib/NLDM/fakeregfile_128x64.lib"

# In shift the tester holds the data ports still, and every port keeps at least
# the data ports' 354 ps budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

# In func the scan ports carry nothing, and the SDC keeps them at the data
# ports' budget so that no input or output is left without a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[mode]]
name = "func"
sdc = ["constraints/erft_aut_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_aut_shift.sdc"]

