# The seven-metal stack that releases/1.1/flow/platform/setup_platform.py builds from the kit.
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_128x64"
model = ["releases/1.1/rtl/models/fakeregfile_128x64.sv"]
lib = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib"

# In shift the tester holds the data ports still, and every port keeps at least
# the data ports' 400 ps budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# In func the scan ports carry nothing, and the SDC keeps them at the data
# ports' budget so that no input or output is left without a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[mode]]
name = "func"
sdc = ["releases/1.1/constraints/erft_aut_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/1.1/constraints/erft_aut_shift.sdc"]

